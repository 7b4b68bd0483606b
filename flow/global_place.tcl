source [file dirname [info script]]/platform.tcl

load_stage $results_dir/3_pdn.odb
set_dont_use [env_or DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

# FIRST PLACEMENT
global_placement -timing_driven -density [env_or PLACE_DENSITY 0.55] \
  -pad_left [env_or CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 0] \
  -pad_right [env_or CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 0]

# SPARES AND SCAN CHAINS
# Both go by location, so they follow the first placement. Spare flops are
# made before stitching so that they join the core chains.
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# The legality check takes a density cap for a hard blockage over the taps,
# so the caps go once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ELECTRICAL REPAIR
# The functional constraints hold scan_en and test_mode by case analysis, and
# repair leaves such nets unbuffered. test_mode fans out to the synchronizers,
# so it is released for the repair and held again after it. scan_en stays held
# and gets a tree of its own.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
source [file dirname [info script]]/scan_enable_tree.tcl
global_connect
report_design_area

write_stage 4_gplace
write_def $results_dir/4_gplace.def
