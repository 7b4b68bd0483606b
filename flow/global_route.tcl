source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage_corners $results_dir/6_1_cts.odb
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

# ROUTE
global_route -verbose -congestion_report_file $reports_dir/6_2_congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage 6_2_groute_first
# Hold after extraction came out up to 7 ps short of the routed estimate, so
# the margin here is twice that of the tree stage.
set hold_margin [env_or HOLD_MARGIN 20]
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on long wires ended just over the slew limit in sign-off's
# extraction, so slew is repaired with some margin behind them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_2_congestion.rpt
check_placement -verbose
global_connect

# ANTENNAS
# ASAP7 has no antenna rules and no diode cell, so the check is all there is.
check_antennas -report_file $reports_dir/6_2_antenna.rpt

estimate_parasitics -global_routing
report_stage 6_2_groute
write_stage 6_2_groute
