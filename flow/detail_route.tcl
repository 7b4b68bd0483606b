source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage_corners $results_dir/6_2_groute.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

detailed_route -bottom_routing_layer $min_route -top_routing_layer $max_route \
  -output_drc $reports_dir/6_3_droute_drc.rpt -verbose 1

write_stage 6_3_droute
