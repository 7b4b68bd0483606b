source $env(FLOW_DIR)/platform.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $env(ODB_FILE)

# Taps and fill hold no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST_FILE)
