source [file dirname [info script]]/platform.tcl

load_stage $results_dir/4_gplace.odb
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_stage 5_dplace
write_def $results_dir/5_dplace.def

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing_report $reports_dir/5_dplace_timing.rpt
with_output_to_variable setup_text { check_setup -verbose }
set setup_file [open $timing_report w]
puts $setup_file "check_setup: [expr {[string trim $setup_text] eq "" ? "clean" : $setup_text}]"
close $setup_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 2 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_tns
report_wns

# CONGESTION
# A global route only to judge the placement; it is not saved.
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/5_dplace_congestion.rpt
