source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage_corners $results_dir/6_4_hold_eco.odb
set_propagated_clock [all_clocks]

# FILL
# Rows take the implant of their cells, so each threshold needs its own filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL VIEWS
# Extraction drops the router's patches, so the database and DEF come first.
write_stage 6_final
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef -corner slow $results_dir/6_final.spef
read_spef -corner fast $results_dir/6_final.spef
report_stage 6_final
