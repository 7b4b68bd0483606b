source $env(FLOW_DIR)/platform.tcl

# INPUT
# The latest placed stage, or FLOORPLAN_CHECK_INPUT (an .odb or a .def).
set input [env_or FLOORPLAN_CHECK_INPUT ""]
if {$input eq ""} {
  foreach stage {5_dplace 4_gplace 3_pdn 2_floorplan} {
    if {[file exists $results_dir/$stage.odb]} {
      set input $results_dir/$stage.odb
      break
    }
  }
}
if {$input eq "" || ![file exists $input]} {
  puts "check: FAIL no layout to check in $results_dir"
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
puts "check: $input"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# LIMITS
set utilization_range {44 56}
set aspect_range {1.45 1.55}
set frozen_core {207.36 308.88}
set frozen_die {211.68 313.20}
set pin_clearance 25.0
set keep_out 2.0
set edge_reach 10.0
set projected_instances 80000
set growth 1.23
set spare_fraction 0.025
set spare_reach 25.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set tap_distance 30.0

# UTILIZATION AND SHAPE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "check: core %.2f x %.2f um, aspect %.3f, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $core_width $core_height $aspect $utilization $cell_area $macro_area]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check: die %.2f x %.2f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
foreach {what built frozen} [list core [list $core_width $core_height] $frozen_core die [list $die_width $die_height] $frozen_die] {
  if {abs([lindex $built 0] - [lindex $frozen 0]) > 0.001 || abs([lindex $built 1] - [lindex $frozen 1]) > 0.001} {
    fail [format "%s %.2f x %.2f um differs from the frozen %.2f x %.2f um" $what {*}$built {*}$frozen]
  }
}
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $low $high]
}
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.3f (height over width) outside %s to %s" $aspect $low $high]
}

# MACROS
set macros {}
set names {}
foreach inst [fakeram_instances] {
  set box [$inst getBBox]
  lappend macros [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {[regexp {(?:^|[./])u_sram_([a-z0-9]+)[./]u_macro$} [$inst getName] -> key]} {
    lappend names $key
  }
}
set required {cand0 cand1 path0 path1 llr0 llr1 psum dec0 dec1 map crc desc}
foreach key $required {
  if {$key ni $names} {
    fail "u_sram_$key is missing"
  }
}
if {("llr2" in $names) != ("llr3" in $names)} {
  fail "u_sram_llr2 and u_sram_llr3 must come together"
}
puts "check: [llength $macros] macros"

set track [expr {round(0.048 * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set reach [expr {round($pin_clearance * $dbu)}]
foreach item $macros {
  lassign $item inst box
  lassign $box x1 y1 x2 y2
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient; only R0 and MY keep its M4 supply pins across the M5 stripes"
    continue
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {($y1 - [$die yMin]) % $track || ($x1 - [$core xMin]) % $site} {
    fail "$name at ([um $x1], [um $y1]) is off the M4 track or site grid"
  }

  # Side of the signal pins, from the pins themselves
  set sum 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
        incr count
      }
    }
  }
  set master_west [expr {$sum / $count < [[$inst getMaster] getWidth] / 2.0}]
  set faces_west [expr {$orient eq "R0" ? $master_west : !$master_west}]
  # Pins face the datapaths, which lie toward the middle of the block.
  set centre_x [expr {($x1 + $x2) / 2}]
  set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$faces_west != ($centre_x > $die_mid_x)} {
    fail "$name ($orient) turns its pins away from the middle of the block"
  }
  if {$faces_west} {
    set front [list [expr {$x1 - $reach}] $y1 $x1 $y2]
  } else {
    set front [list $x2 $y1 [expr {$x2 + $reach}] $y2]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    fail "$name faces the die edge within $pin_clearance um"
  }
  foreach other $macros {
    lassign $other other_inst other_box
    if {$other_inst ne $inst && [overlaps $front $other_box]} {
      fail "$name faces [$other_inst getName] within $pin_clearance um"
    }
  }
}

# KEEP-OUTS
set halo [expr {round($keep_out * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach item $macros {
    lassign [lindex $item 1] x1 y1 x2 y2
    if {[overlaps $cell [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
      if {[incr crowded] <= 5} {
        fail "[$inst getName] lies within $keep_out um of [[lindex $item 0] getName]"
      }
    }
  }
}
if {$crowded > 5} {
  fail "[expr {$crowded - 5}] more cells lie in macro keep-outs"
}

# TAPS
# Every cell needs a tap within the kit's distance in its own row, which
# covers both of its wells. Short rows beside macros are where this fails.
set tap_reach [expr {round($tap_distance * $dbu)}]
set taps [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match TAPCELL* [$master getName]]} {
    dict lappend taps $y [expr {$x + [$master getWidth] / 2}]
  } else {
    lappend cells [list [$inst getName] [expr {$x + [$master getWidth] / 2}] $y]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
set untapped 0
foreach cell $cells {
  lassign $cell name x y
  set near 0
  if {[dict exists $taps $y]} {
    set xs [dict get $taps $y]
    set i [lsearch -sorted -integer -bisect $xs $x]
    foreach j [list $i [expr {$i + 1}]] {
      if {$j >= 0 && $j < [llength $xs] && abs([lindex $xs $j] - $x) <= $tap_reach} {
        set near 1
      }
    }
  }
  if {!$near && [incr untapped] <= 5} {
    fail "$name has no tap within $tap_distance um in its row"
  }
}
if {$untapped > 5} {
  fail "[expr {$untapped - 5}] more cells have no tap within $tap_distance um"
}

# PINS
# Each port group has its edge, and the two north groups their half.
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set edge_band [expr {round($edge_reach * $dbu)}]
set pin_rules {
  {llr_*} left any
  {desc_*} top west
  {reg_* clk_reg rst_reg_n} top east
  {res_*} right any
  {clk_core rst_core_n} bottom any
  {scan_en test_mode scan_in* scan_out*} bottom any
}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if {$layer ni $signal_layers} {
    fail "port $name is on $layer"
  }
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    left [expr {$cx - [$die xMin]}] right [expr {[$die xMax] - $cx}] \
    bottom [expr {$cy - [$die yMin]}] top [expr {[$die yMax] - $cy}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set half [expr {$cx < $die_mid_x ? "west" : "east"}]
  set expected ""
  foreach {patterns edge want_half} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $edge $want_half]
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  lassign $expected edge want_half
  if {$side ne $edge || ($want_half ne "any" && $half ne $want_half)} {
    if {[incr wrong_side] <= 5} {
      fail "port $name is on the $side edge ($half half), planned $edge"
    }
  }

  # A pin in front of a macro that stands near the edge cannot be reached on the low layers.
  foreach item $macros {
    lassign [lindex $item 1] x1 y1 x2 y2
    switch $side {
      left { set blocked [expr {$x1 - [$die xMin] < $edge_band && $cy > $y1 && $cy < $y2}] }
      right { set blocked [expr {[$die xMax] - $x2 < $edge_band && $cy > $y1 && $cy < $y2}] }
      bottom { set blocked [expr {$y1 - [$die yMin] < $edge_band && $cx > $x1 && $cx < $x2}] }
      top { set blocked [expr {[$die yMax] - $y2 < $edge_band && $cx > $x1 && $cx < $x2}] }
    }
    if {$blocked && $layer in {M2 M3 M4}} {
      fail "port $name on $layer stands behind [[lindex $item 0] getName]"
    }
  }
}
if {$wrong_side > 5} {
  fail "[expr {$wrong_side - 5}] more ports on the wrong edge"
}

# POWER GRID
# Supply pins on M9, no supply strap on M7, and an M4 to M5 via on every
# supply stripe of every macro.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    fail "$net_name pins are on [lsort -unique $pin_layers], planned M9"
  }
  set via_x [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4"} {
          dict lappend via_x [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M7"
                && max([$wire getDX], [$wire getDY]) > [$block getDbUnitsPerMicron]} {
        # the M6 to M8 stacks stand on M7 bars of 70 nm, which are no strap
        fail "$net_name has a strap on M7, which is kept for signals"
        break
      }
    }
  }
  foreach item $macros {
    lassign $item inst box
    lassign $box x1 y1 x2 y2
    set width [[$inst getMaster] getWidth]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set stripes 0
    set open 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          incr stripes
          set left [expr {$mirrored ? $x1 + $width - [$geometry xMax] : $x1 + [$geometry xMin]}]
          set right [expr {$mirrored ? $x1 + $width - [$geometry xMin] : $x1 + [$geometry xMax]}]
          set y [expr {$y1 + ([$geometry yMin] + [$geometry yMax]) / 2}]
          set joined 0
          if {[dict exists $via_x $y]} {
            foreach x [dict get $via_x $y] {
              if {$x > $left && $x < $right} {
                set joined 1
                break
              }
            }
          }
          if {!$joined} {
            incr open
          }
        }
      }
    }
    if {$stripes == 0 || $open > 0} {
      fail "[$inst getName]: $open of $stripes $net_name stripes have no via to M5"
    }
  }
}

# SPARES
set spare_cells 0
set modules [dict create]
set functional 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr functional
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> module kind]} {
    if {$kind ne "tie"} {
      incr spare_cells
    }
    lassign [$inst getLocation] x y
    dict lappend modules $module [list $x $y]
  } else {
    lassign [$inst getLocation] x y
    lappend others [list $name $x $y]
  }
}
set expected_instances [expr {max($projected_instances, round([llength $others] * $growth))}]
set needed [expr {int(ceil($expected_instances * $spare_fraction))}]
puts [format "check: %d spare modules, %d spare cells, %.2f%% of %d expected and %.2f%% of %d present instances" \
  [dict size $modules] $spare_cells [expr {100.0 * $spare_cells / $expected_instances}] $expected_instances \
  [expr {100.0 * $spare_cells / max(1, $functional)}] $functional]
if {$spare_cells < $needed} {
  fail "$spare_cells spare cells, below $needed"
}

# Every cell within reach of a module, by buckets of the reach
set bucket [expr {round($spare_reach * $dbu)}]
set centres [dict create]
dict for {module cells} $modules {
  set sx 0
  set sy 0
  foreach cell $cells {
    lassign $cell x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $cells]}]
  set cy [expr {$sy / [llength $cells]}]
  dict lappend centres [list [expr {$cx / $bucket}] [expr {$cy / $bucket}]] [list $cx $cy]
}
set far 0
set limit [expr {double($bucket) * $bucket}]
foreach item $others {
  lassign $item name x y
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $centres $key]} {
        continue
      }
      foreach centre [dict get $centres $key] {
        lassign $centre cx cy
        if {($cx - $x) * double($cx - $x) + ($cy - $y) * double($cy - $y) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} break
  }
  if {!$near && [incr far] <= 5} {
    fail "$name has no spare module within $spare_reach um"
  }
}
if {$far > 5} {
  fail "[expr {$far - 5}] more cells have no spare module within $spare_reach um"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan clean"
