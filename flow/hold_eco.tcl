source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage_corners $results_dir/6_3_droute.odb
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route
set block [ord::get_db_block]

# EXTRACTED WIRES
# Hold after routing came out 16 ps under the global-route estimate, and
# sign-off read some port-to-SRAM paths 7 ps under the flow's own extraction,
# so the last hold misses are repaired here on extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $results_dir/6_4_hold_eco_routed.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 6_4_hold_eco_before

# CONNECTIONS BEFORE
proc net_connections {} {
  set connections [dict create]
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}
set before [net_connections]
set cells_before [llength [$block getInsts]]

# Only the new buffers may move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
set hold_margin [env_or ECO_HOLD_MARGIN 12]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE THE CHANGED NETS
set after [net_connections]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "hold_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets rerouted"
global_route -end_incremental -congestion_report_file $reports_dir/6_4_congestion.rpt
detailed_route -bottom_routing_layer $min_route -top_routing_layer $max_route \
  -output_drc $reports_dir/6_4_hold_eco_drc.rpt -verbose 1
check_placement -verbose
global_connect

write_stage 6_4_hold_eco
