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

# SRAM GATES OFF
# Each SRAM is clocked through a gate of its own. The tree builder would give
# those gates a macro tree, clocked well ahead of the registers, so their
# clock pins are taken off here and hung on the register tree's leaves once it
# stands.
proc sram_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "cts: no clock gate drives the clock pin of [$macro getName]"
}

set sram_gates {}
foreach macro [fakeram_instances] {
  set gate [sram_gate $macro]
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates [list $macro $gate [$gate_clock getNet]]
  $gate_clock disconnect
}

# TREE
# M5 is priced for clock wire because the platform's default (51 ohm/um) is
# almost three times what the tree will see on M4 to M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Small buffers are kept out of the trunk, where a BUFx4 took 56 ps a stage.
# The leaves are BUFx6f: with BUFx4 there the tree of 16,184 sinks needed one
# level more and its latest pins came at 315 ps at the slow corner.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_SL -max_skew 40 -no_inverters

# SRAM GATES ON THE LEAVES
# Each SRAM gate takes the place of a leaf buffer: it is fed from the net that
# feeds the leaf buffer nearest the macro's clock pin under the net that
# clocked it before, so a gated SRAM stays behind its unit's gate and is
# clocked at the leaves' level. The gate stands by the clock pin. It becomes
# an ICGx8DC, which drives the pin's 25 fF in about 27 ps at the slow corner,
# close to a leaf buffer; an ICGx4 there put the macros up to 22 ps after the
# latest register.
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
set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set hung_gates {}
foreach item $sram_gates {
  lassign $item macro gate root
  set pin [$macro findITerm clk]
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
    error "cts: no register leaf under [$root getName] for [$macro getName]"
  }
  set leaf_buffer [[leaf_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $gate swapMaster $sram_gate_master
  [$gate findITerm CLK] connect $parent
  lappend hung_gates [list $macro $gate $parent]
  # The gate stands 2 um out from the macro's edge, level with the pin;
  # detailed placement makes it legal.
  set box [$macro getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    set gx [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
  } else {
    set gx [expr {[$box xMax] + $offset}]
  }
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED
  puts [format "cts: %s through %s, fed from %s beside %s, %.1f um from the pin" [$macro getName] [$gate getName] \
    [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the registers' mean arrival, which only exists
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# SRAM GATES BALANCED
# A gate is slower than the leaf buffer it stands in for, so a macro fed from
# the leaf buffer's parent can be clocked after every register. Such a gate
# moves up to the net that feeds the parent's buffer, where that brings its
# macro closer to the latest register. The placement estimate prices a long
# feed wire high: a macro 37 um from its nearest leaf, moved up because its
# estimate was closer to the registers' mean there, came out 7 ps ahead of
# the earliest register once routed, which set the skew.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set register_sum 0.0
set register_count 0
set register_latest 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    set register_sum [expr {$register_sum + $arrival}]
    set register_latest [expr {max($register_latest, $arrival)}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
puts [format "cts: registers of clk_core at %.1f ps on average, %.1f ps at the latest" $register_mean $register_latest]

foreach item $hung_gates {
  lassign $item macro gate parent
  set macro_pin [$macro getName]/clk
  set at_parent [clock_arrival $macro_pin]
  set driver [leaf_driver $parent]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "cts: %s at %.1f ps, fed from %s" [$macro getName] $at_parent [$parent getName]]
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $upper
  estimate_parasitics -placement
  set at_upper [clock_arrival $macro_pin]
  if {abs($at_upper - $register_latest) < abs($at_parent - $register_latest)} {
    puts [format "cts: %s at %.1f ps, fed from %s (%.1f ps from %s)" [$macro getName] $at_upper \
      [$upper getName] $at_parent [$parent getName]]
  } else {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
    estimate_parasitics -placement
    puts [format "cts: %s at %.1f ps, fed from %s (%.1f ps from %s)" [$macro getName] $at_parent \
      [$parent getName] $at_upper [$upper getName]]
  }
}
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
