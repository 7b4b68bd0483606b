# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

THREADS := 4
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version | head -1)
PNR_VERSION = $(shell $(PNR_TOOL) --version | head -1)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version | head -1)

# SYNTHESIS
# Flops that have no scan twin (DFFHQx4, the falling-edge and set/reset flops)
# and latches are barred, so that the layout can swap every register. The
# platform's own bars on the smallest cells are kept.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx* DLLx* SDF*
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_VTS := LVT RVT SLVT

SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call slow_libs,$(vt))) $(MACRO_LIBS)
slow_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)

SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_VTS) $(THREADS)

run_synth = RESULTS_DIR=$(RESULTS) DESIGN_TOP=$(DESIGN) DEC_PES=$(DEC_PES) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  $(SYNTH_TOOL) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1

# PLACE AND ROUTE
# $(1) is the stage script, $(2) the log's name.
run_layout = $(FLOW_ENV) $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1

# Detailed routing takes most of the run and gets more threads.
ROUTE_THREADS := 8
run_route = $(FLOW_ENV) $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1

# Placed stages are also kept as DEF, which the open tools and sign-off read.
run_write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_TOOL) -threads $(THREADS) -no_init -exit tools/write_def.tcl \
  > $(LOGS)/$(notdir $(2)).log 2>&1

# Stage checks: $(1) the database, $(2) the SDC, $(3) the log's name.
run_check = $(FLOW_ENV) ODB_FILE=$(1) SDC_FILE=$(2) $(PNR_TOOL) -threads $(THREADS) -no_init -exit tools/check_stage.tcl \
  > $(LOGS)/$(3).log 2>&1

# EQUIVALENCE
# The placed netlist has scan flops and stitched chains, which the RTL lacks:
# scan_en is held at 0 and scan_out comes off both sides. With two clocks the
# glitch and crossing rule has to be off; the crossings are judged by sign-off.
EQUIV_WALL_S := 1800
EQUIV_LIBS = $(foreach vt,$(SYNTH_VTS),$(call slow_libs,$(vt))) $(MACRO_LIBS)

run_equiv_netlist = $(FLOW_ENV) ODB_FILE=$(1) NETLIST_FILE=$(2) $(PNR_TOOL) -threads $(THREADS) -no_init -exit tools/write_netlist.tcl \
  > $(LOGS)/eqcheck_netlist.log 2>&1

run_equiv_ref = $(SYNTH_TOOL) ref --top $(DESIGN) -G DEC_PES=$(DEC_PES) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --threads $(THREADS) --findings $(1).findings -o $(1) $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1

# Where the RTL leaves values open (reads past the end of an array), any value
# of the netlist must pass there, so x in the reference becomes dont_care.
write_equiv_job = golden_x=free; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.findings; then golden_x=dont_care; fi; \
  echo "$$equiv_job" | sed "s/@GOLDEN_X@/$$golden_x/" > $(1)/job.yaml

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(addprefix in/lib/,$(notdir $(EQUIV_LIBS))))]
mode: replace
golden_x: @GOLDEN_X@
coarse_cells: true
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export equiv_job

run_equiv = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1

# SIGN-OFF
run_signoff = signoff run $(SIGNOFF_CONFIG)

space := $(empty) $(empty)
comma := ,

# FLOORPLAN CHECK
run_floorplan_check = $(if $(filter %.tcl,$(1)),$(FLOW_ENV) $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(1),python3 $(1) $(RESULTS))
