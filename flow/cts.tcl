source [file dirname [info script]]/corners.tcl

load_stage_corners $results_dir/5_dplace.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and the
# placement puts none there.
buffer_ports
detailed_placement

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and hung on
# the register tree's leaves once it stands.
set sram_clocks {}
foreach inst [fakeram_instances] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# TREE
# M5 is priced for clock wire because the platform's default (51 ohm/um) is
# almost three times what the tree will see on M4 to M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# BUFx4 is kept to the leaves. In the trunk it took 56 ps a stage and pushed
# the insertion delay at the slow corner past 300 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_buffer BUFx4_ASAP7_75t_SL -max_skew 40 -no_inverters

# SRAM CLOCK PINS ON THE LEAVES
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the
# leaf buffer nearest its clock pin under the net that clocked it before, so a
# gated SRAM stays behind its own gate and is clocked at the leaves' level. Its
# clock pin (25 fF, some sixty register clock pins) hung on a register leaf
# took that leaf's slew past 60 ps at the typical corner.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[register_clock_pin $iterm]} {
        set is_leaf 1
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

set db [ord::get_db]
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_leaf_count 0
foreach item $sram_clocks {
  lassign $item pin root
  lassign [$pin getAvgXY] - px py
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    set driver [leaf_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$root getName] for [[$pin getInst] getName]"
  }
  set leaf_buffer [[leaf_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set macro [$pin getInst]
  set index [incr sram_leaf_count]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # The buffer stands 2 um out from the macro's edge, level with the pin;
  # detailed placement makes it legal.
  set box [$macro getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_sram_%d, fed from %s beside %s, %.1f um from the pin" [$macro getName] $index \
    [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the registers' mean arrival, which only exists
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 6_1_cts_tree

# TIMING REPAIR
set hold_margin [env_or HOLD_MARGIN 10]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_1_cts
write_stage 6_1_cts
