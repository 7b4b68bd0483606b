# SEQUENTIAL EQUIVALENCE OF A MUTANT
# make mutant-equiv UNIT=predecoder MUTANT=runs/mutants/NAME.patch
# The unit of the RTL named by UNIT, with the mutant patch applied (-p1 from
# the repository's root), is synthesized alone and proved against the
# unpatched unit's reference from a reset held for two clocks, with registers
# free and scan_en held at 0. Without MUTANT the unpatched unit is proved
# against its own synthesis: the control of the set-up. Only exit 0 of the
# equivalence tool passes: 1 is a difference, 2 no answer.
UNIT ?= predecoder
UNIT_CLOCK ?= clk
UNIT_RESET ?= rst_n
MUTANT ?=
MUTANT_WALL_S ?= 1800
MUTANT_NAME = $(if $(MUTANT),$(basename $(notdir $(MUTANT))),control_$(UNIT))
MUTANT_DIR = build/mutant_equiv/$(MUTANT_NAME)

define mutant_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(UNIT)'
verilog_design2_top: '$(UNIT)'
liberty_files: [$(subst $(space),$(comma) ,$(addprefix in/lib/,$(notdir $(EQUIV_LIBS))))]
mode: reset
reset: {$(UNIT_RESET): 0}
reset_cycles: 2
golden_x: @GOLDEN_X@
coarse_cells: true
clock: ['$(UNIT_CLOCK)']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(MUTANT_WALL_S)
report_json: report.json
trace_vcd: difference.vcd
log_file: eqcheck.log
endef
export mutant_job

.PHONY: mutant-equiv
mutant-equiv:
	rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR)/in/lib $(MUTANT_DIR)/in/net
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/
	$(if $(MUTANT),patch -s -d $(MUTANT_DIR) -p1 < $(MUTANT))
	cp $(EQUIV_LIBS) $(MUTANT_DIR)/in/lib/
	$(SYNTH_TOOL) ref --top $(UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(MUTANT_DIR)/in/ref.v.findings -o $(MUTANT_DIR)/in/ref.v $(RTL_FILES) > $(MUTANT_DIR)/ref.log 2>&1
	echo 'create_clock -name $(UNIT_CLOCK) -period 1250 [get_ports $(UNIT_CLOCK)]' > $(MUTANT_DIR)/unit.sdc
	cd $(MUTANT_DIR) && UNIT_THREADS=$(THREADS) UNIT_LIBS="$(EQUIV_LIBS)" UNIT_TOP=$(UNIT) UNIT_RTL="$(RTL_FILES)" \
	  UNIT_SDC=unit.sdc $(SYNTH_TOOL) $(CURDIR)/tools/unit_synth.tcl > synth.log 2>&1
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_DIR)/in/ref.v.findings; then golden_x=dont_care; fi; \
	echo "$$mutant_job" | sed "s/@GOLDEN_X@/$$golden_x/" > $(MUTANT_DIR)/job.yaml
	cd $$(realpath $(MUTANT_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log | tail -1 | sed 's/.*\] //'; exit $$status
