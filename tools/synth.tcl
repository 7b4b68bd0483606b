set results $env(RESULTS_DIR)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# A cell's leakiest twin counts as larger by this share, which holds down the SLVT count.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as groups of cells, optimized across their borders, so that
# made-up names begin with the unit's path and cells can be counted by unit.
set_keep_hierarchy -all -across
read_rtl -top $env(DESIGN_TOP) -parameter DEC_PES=$env(DEC_PES) {*}$env(SYNTH_RTL)
link_design $env(DESIGN_TOP)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $results/synth_stages

# RESULTS
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist -flat -paths $results/1_synth.v
