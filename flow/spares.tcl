# SPARE MODULES
# Hold repair may add many buffers late, and a metal-only change can add no
# instance, so the count is taken from the instance count expected at the
# end: the projection, or the present count with the growth expected from
# the tree and hold repair, whichever is larger.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set projected_instances [env_or SPARE_PROJECTED_INSTANCES 80000]
set growth [env_or SPARE_GROWTH 1.23]
set spare_fraction [env_or SPARE_FRACTION 0.025]
set module_cells {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 XOR2x1 AOI21x1 SDFHx1 SDFHx1
}
set present 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr present
  }
}
set expected [expr {max($projected_instances, round($present * $growth))}]
set module_total [expr {int(ceil($expected * $spare_fraction / [llength $module_cells]))}]
puts "spares: $present instances now, $expected expected at the end"

# Extra modules where the late changes land: the pre-decoder's stop
# decision and metric register, the scheduler and the registers. Each hot
# spot takes the first of its patterns that names any cell.
set hotspot_patterns {
  {*u_predecoder?*stop* *u_predecoder?metric* *u_predecoder?*}
  {*u_sched?*}
  {*u_regs?*}
}
set modules_per_hotspot 8

proc spare_site_free {x y} {
  foreach inst [fakeram_instances] {
    set box [$inst getBBox]
    set halo [expr {round(4.0 * $::dbu)}]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

proc centroid {pattern} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {$n == 0} {
    return {}
  }
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# SITES
set core [$block getCoreArea]
set hotspots {}
foreach patterns $hotspot_patterns {
  foreach pattern $patterns {
    set centre [centroid $pattern]
    if {$centre ne ""} {
      lappend hotspots $centre
      break
    }
  }
}
set grid_modules [expr {$module_total - [llength $hotspots] * $modules_per_hotspot}]

# The pitch starts wide and shrinks until the grid holds the count.
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [fakeram_instances] {
  set box [$inst getBBox]
  set free_area [expr {$free_area - double([$box dx]) * [$box dy]}]
}
set pitch [expr {1.3 * sqrt($free_area / $grid_modules)}]
while 1 {
  set sites {}
  set step [expr {round($pitch)}]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[spare_site_free $x $y]} {
        lappend sites [list $x $y]
      }
    }
  }
  if {[llength $sites] >= $grid_modules} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
}
puts [format "spares: %d modules, grid pitch %.1f um, %d grid sites, %d hot spots" \
  $module_total [expr {$pitch / $dbu}] [llength $sites] [llength $hotspots]]

set ring [expr {round(6.0 * $dbu)}]
foreach centre $hotspots {
  lassign $centre cx cy
  for {set i 0} {$i < $modules_per_hotspot} {incr i} {
    set angle [expr {6.2831853 * $i / $modules_per_hotspot}]
    lappend sites [list [expr {$cx + round($ring * cos($angle))}] [expr {$cy + round($ring * sin($angle))}]]
  }
}

# CELLS
set clock_net [$block findNet clk_core]
set scan_enable [$block findNet scan_en]
set vt [env_or SPARE_VT R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set spare_gates {}
set spare_flops {}
set row_height_dbu [expr {round($row_height * $dbu)}]
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spare_gates [$tie getName]

  set offset 0
  set cell_index 0
  foreach cell $module_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$cell_index]
    incr cell_index
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $low }
      }
    }
    # Modules stand in two rows around the site and are legalized with the rest.
    set row [expr {$cell_index % 2}]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height_dbu}]
    $inst setPlacementStatus PLACED
    if {$row == 1} {
      incr offset [$master getWidth]
    }
    if {[string match SDF* $cell]} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spare_gates [$inst getName]
    }
  }
  incr index
}

# Gates are kept from removal and resizing. Flops stay free, since the clock
# tree must be able to drive them.
set_dont_touch [get_cells $spare_gates]
puts "spares: [llength $sites] modules, [llength $spare_gates] gates and ties, [llength $spare_flops] flops"
