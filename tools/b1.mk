# B1 STEPPING
# The reference of the B1 netlist is the patched copy of the RTL.
run_equiv_ref_b1 = $(SYNTH_TOOL) ref --top $(DESIGN) -G DEC_PES=$(DEC_PES) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --threads $(THREADS) --findings $(1).findings -o $(1) $(B1_RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1

# Synthesis of the B1 RTL into $(1), kept for its stages, which guide the
# equivalence check of the B1 netlist, and for the names of the new registers.
run_synth_b1 = mkdir -p $(1) && RESULTS_DIR=$(1) DESIGN_TOP=$(DESIGN) DEC_PES=$(DEC_PES) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(B1_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  $(SYNTH_TOOL) tools/synth.tcl > $(LOGS)/1_synth_b1.log 2>&1
