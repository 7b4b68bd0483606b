source $env(FLOW_DIR)/platform.tcl

set input [env_or CHECK_INPUT ""]
if {$input eq "" || ![file exists $input]} {
  puts "check-spares: no database '$input'"
  puts "check-spares: FAIL"
  exit 1
}
if {[file extension $input] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set fraction_limit 2.0
set reach_um 25.0
set module_kinds {AOI21 INV INV NAND2 NAND2 NOR2 NOR2 SDFH SDFH XOR2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "check-spares: $text"
  incr ::failures
}

# A spare cell is free while every input but the clock and the scan pins
# stays on its module's tie net. A cell taken by a metal change no longer counts.
proc is_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
      return 0
    }
  }
  return 1
}

# INSTANCES AND MODULES
set functional 0
set modules [dict create]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  incr functional
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> module kind] && $kind ne "tie"} {
    dict lappend modules $module $inst
  } elseif {![regexp {^spare_\d+_tie$} $name] && ![$master isBlock]} {
    lappend others $inst
  }
}

set free_cells 0
set complete 0
set centres [dict create]
set bucket [expr {round($reach_um * $dbu)}]
dict for {module cells} $modules {
  set kinds {}
  set sx 0
  set sy 0
  foreach inst $cells {
    # Repair may resize a spare flop, so the drive and threshold are left out.
    lappend kinds [regsub {x[0-9p]+_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    if {[is_free $inst spare_${module}_low]} {
      incr free_cells
    }
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[lsort $kinds] ne $module_kinds} {
    fail "module $module holds [lsort $kinds]"
    continue
  }
  incr complete
  set cx [expr {$sx / [llength $cells]}]
  set cy [expr {$sy / [llength $cells]}]
  dict lappend centres [list [expr {$cx / $bucket}] [expr {$cy / $bucket}]] [list $cx $cy]
}
if {$functional == 0} {
  puts "check-spares: $input holds no cells"
  puts "check-spares: FAIL"
  exit 1
}
set share [expr {100.0 * $free_cells / $functional}]
puts [format "check-spares: %s, %d modules (%d complete), %d free spare cells, %.2f%% of %d instances" \
  [file tail $input] [dict size $modules] $complete $free_cells $share $functional]
if {$share < $fraction_limit} {
  fail [format "free spare cells are %.2f%% of the instances, under %.1f%%" $share $fraction_limit]
}

# REACH
# Distance from each cell's centre to the centre of the nearest complete module
set limit [expr {double($bucket) * $bucket}]
set far 0
set worst 0.0
foreach inst $others {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set nearest -1
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $centres $key]} {
        continue
      }
      foreach centre [dict get $centres $key] {
        lassign $centre cx cy
        set distance [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest >= 0 && $nearest <= $limit} {
    set worst [expr {max($worst, sqrt($nearest) / $dbu)}]
    continue
  }
  if {[incr far] <= 5} {
    fail [format "%s at (%.1f, %.1f) has no spare module within %.0f um" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reach_um]
  }
}
if {$far > 5} {
  fail "[expr {$far - 5}] more cells have no spare module within $reach_um um"
}
puts [format "check-spares: %d cells, %d beyond %.0f um of a module, the farthest within reach at %.1f um" \
  [llength $others] $far $reach_um $worst]

if {$failures} {
  puts "check-spares: FAIL"
  exit 1
}
puts "check-spares: PASS"
