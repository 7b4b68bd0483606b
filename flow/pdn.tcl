source [file dirname [info script]]/platform.tcl

load_stage $results_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries no supply. Each M8 strap lies over an M6 stripe of its own net,
# and single-cut stacks every 2.7 um join them. One array along the whole
# overlap would leave an M7 bar across the block under every strap. The wide
# power via rule is barred: its M7 landing is a 288 x 32 nm bar, which breaks
# the deck's 44 nm vertical width of M7. With the default rule each stack
# stands on a 32 x 70 nm M7 bar, which meets M7's width and minimum area. The
# M8 to M9 cut pitch keeps V8 within its spacing rule.
add_pdn_connect -grid core -layers {M6 M8} -split_cuts {M7 2.7} \
  -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every SRAM is R0 or MY, so its M4 supply pins run east-west and the M5
# stripes cross them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -orient {R0 MY} -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
