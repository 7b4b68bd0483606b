# Synthesis of one unit of the RTL, alone, for a sequential equivalence check
# of a mutant (tools/mutant_equiv.mk). Registers are kept as written, as in
# tools/synth.tcl, so that the check can pair them; the stages guide it.
set_thread_count $env(UNIT_THREADS)
foreach lib $env(UNIT_LIBS) {
  read_liberty $lib
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $env(UNIT_TOP) {*}$env(UNIT_RTL)
link_design $env(UNIT_TOP)
read_sdc $env(UNIT_SDC)
synthesize -effort medium -stages in/stages
write_netlist -flat in/net/net.v
