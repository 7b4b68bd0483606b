# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Repair strings such a net as
# a chain of slew buffers well over a nanosecond deep, so it gets a balanced
# tree here instead: the loads are split in halves across their longer side
# until a group fits one buffer, and the buffers of each level are grouped the
# same way. Buffers stand at their group's centre until legalization.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

proc split_group {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

# Buffers that placement and repair hung on the net are taken out first, and
# their loads go back onto scan_en. An inverter pair counts as a buffer.
set loads {}
set removed {}
set pending [list [list $scan_enable 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      set next [[$inst findITerm Y] getNet]
      lappend pending [list $next [expr {$kind eq "INV" ? !$parity : $parity}]]
      lappend removed $inst
    } elseif {$parity} {
      error "scan enable: [$inst getName] takes scan_en inverted"
    } else {
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
foreach item $loads {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "scan enable: [llength $removed] buffers removed, [llength $loads] loads"

# Each level groups its loads under one buffer per group, at the group's
# centre, and hands the buffers' inputs to the next level.
proc build_levels {loads levels prefix} {
  global db block scan_enable tree_nets
  set level 0
  foreach step $levels {
    lassign $step limit cell
    if {[llength $loads] <= $limit} {
      break
    }
    set master [$db findMaster $cell]
    set drivers {}
    set index 0
    foreach group [split_group $loads $limit] {
      set buffer [odb::dbInst_create $block $master scan_en_buf_${prefix}${level}_$index]
      set net [odb::dbNet_create $block scan_en_net_${prefix}${level}_$index]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $cx $cy]
      lappend tree_nets [list $net $cx $cy]
      incr index
    }
    puts "scan enable: ${prefix}level $level, [llength $drivers] $cell"
    set loads $drivers
    incr level
  }
  return $loads
}

# The clk_reg flops sit in the far corner from the port, and in shift mode
# their enable is bounded like a crossing into clk_reg, so they get a short
# branch of their own, in SLVT, as are the root and the repeaters: in RVT
# that branch missed the 1.25 ns bound by 16 ps at the slow corner. The leaves of the core tree drive up to 32 pins, the
# next level 16 leaves, and the top level leaves a handful for the root.
# clock_root comes from scan_stitch.tcl.
set core_loads {}
set reg_loads {}
foreach item $loads {
  set flop [[lindex $item 0] getInst]
  if {[clock_root [$flop findITerm CLK]] eq "clk_reg"} {
    lappend reg_loads $item
  } else {
    lappend core_loads $item
  }
}
set tree_nets {}
set loads [concat \
  [build_levels $core_loads {{32 BUFx4_ASAP7_75t_R} {16 BUFx12f_ASAP7_75t_R} {8 BUFx12f_ASAP7_75t_R}} {}] \
  [build_levels $reg_loads {{12 BUFx8_ASAP7_75t_SL} {4 BUFx12f_ASAP7_75t_SL}} reg_]]

# The port's driver is weak and the top level stands far from the port, so a
# root buffer right at the port carries the long wires.
set port_box [[$block findBTerm scan_en] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] scan_en_buf_root]
set root_net [odb::dbNet_create $block scan_en_net_root]
foreach item $loads {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $scan_enable
$root setLocation [$port_box xCenter] [$port_box yCenter]
$root setPlacementStatus PLACED
lappend tree_nets [list $root_net [$port_box xCenter] [$port_box yCenter]]

# REPEATERS
# A load more than 80 um from its driver gets its own chain of repeaters
# along the way, since the wire's delay grows with the square of its length.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set reach [expr {round(80 * [$block getDbUnitsPerMicron])}]
set repeaters 0
foreach item $tree_nets {
  lassign $item net dx dy
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    set span [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set count [expr {int(ceil(double($span) / $reach)) - 1}]
    if {$count < 1} {
      continue
    }
    $iterm disconnect
    set upstream $net
    for {set step 1} {$step <= $count} {incr step} {
      # Walk along x first, then along y.
      set walked [expr {$span * $step / ($count + 1)}]
      set run_x [expr {min($walked, abs($lx - $dx))}]
      set x [expr {$dx + ($lx >= $dx ? $run_x : -$run_x)}]
      set run_y [expr {$walked - $run_x}]
      set y [expr {$dy + ($ly >= $dy ? $run_y : -$run_y)}]
      set repeater [odb::dbInst_create $block $repeater_master scan_en_buf_repeater_$repeaters]
      set repeated [odb::dbNet_create $block scan_en_net_repeater_$repeaters]
      [$repeater findITerm A] connect $upstream
      [$repeater findITerm Y] connect $repeated
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set upstream $repeated
      incr repeaters
    }
    $iterm connect $upstream
  }
}
puts "scan enable: $repeaters repeaters"

# Timing repair resizes and rebuffers even nets that case analysis holds, and
# turned the tree back into a chain, so the tree is kept from it.
set_dont_touch [get_nets {scan_en scan_en_net_*}]
set_dont_touch [get_cells scan_en_buf_*]
