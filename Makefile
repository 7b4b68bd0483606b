DESIGN := rathlin_pdec
DEC_PES := 8

RESULTS := build/$(DESIGN)
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The included files define targets of their own, so the default is named.
.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/checks.mk

# LAYOUT STAGES
FLOW_DIR := flow
STAGE_SCRIPTS := $(addprefix $(FLOW_DIR)/,floorplan.tcl pdn.tcl global_place.tcl detail_place.tcl \
  cts.tcl global_route.tcl detail_route.tcl hold_eco.tcl finish.tcl views.tcl)
FLOW_HELPERS = $(filter-out $(STAGE_SCRIPTS),$(sort $(wildcard $(FLOW_DIR)/*.tcl)))

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN_NAME=$(DESIGN) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) \
  SYNTH_NETLIST_FILES=$(RESULTS)/1_synth.v

# A stage runs only when the hash of its inputs and settings differs from the
# one stored by its last good run. Dates play no part, so a fresh checkout, a
# touched file or a copied build folder decide nothing by themselves.
# $(1) stage name, $(2) input files, $(3) settings, $(4) outputs, $(5) commands
define stage
	@mkdir -p $(LOGS) $(STAMPS)
	@key=$$( { printf '%s\n' $(3); sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1) $(4); \
	  ( set -e; $(5) ); status=$$?; \
	  if [ $$status -ne 0 ]; then echo "$(1): failed, see $(LOGS)"; exit $$status; fi; \
	  echo $$key > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan pdn gplace dplace place cts groute droute heco finish gds route picture views equiv early bench function-checks signoff checks check-floorplan ci clean

all: place equiv

synth:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,'$(DEC_PES) $(SYNTH_SETTINGS) $(SYNTH_VERSION)',\
	  $(RESULTS)/1_synth.v,\
	  $(run_synth); python3 tools/unit_cells.py $(RESULTS) > $(RESULTS)/synth_units.txt; cat $(RESULTS)/synth_units.txt)

floorplan: synth
	$(call stage,floorplan,$(RESULTS)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/2_floorplan.odb,\
	  $(call run_layout,$(FLOW_DIR)/floorplan.tcl,2_floorplan))

pdn: floorplan
	$(call stage,pdn,$(RESULTS)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/3_pdn.odb,\
	  $(call run_layout,$(FLOW_DIR)/pdn.tcl,3_pdn))

gplace: pdn
	$(call stage,gplace,$(RESULTS)/3_pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/4_gplace.odb $(RESULTS)/4_gplace.def,\
	  $(call run_layout,$(FLOW_DIR)/global_place.tcl,4_gplace); \
	  [ -f $(RESULTS)/4_gplace.def ] || $(call run_write_def,$(RESULTS)/4_gplace.odb,$(RESULTS)/4_gplace.def))

dplace: gplace
	$(call stage,dplace,$(RESULTS)/4_gplace.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/5_dplace.odb $(RESULTS)/5_dplace.def,\
	  $(call run_layout,$(FLOW_DIR)/detail_place.tcl,5_dplace); \
	  [ -f $(RESULTS)/5_dplace.def ] || $(call run_write_def,$(RESULTS)/5_dplace.odb,$(RESULTS)/5_dplace.def))

place: dplace

cts: dplace
	$(call stage,cts,$(RESULTS)/5_dplace.odb $(FLOW_DIR)/cts.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/6_1_cts.odb,\
	  $(call run_layout,$(FLOW_DIR)/cts.tcl,6_1_cts))

groute: cts
	$(call stage,groute,$(RESULTS)/6_1_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/6_2_groute.odb,\
	  $(call run_layout,$(FLOW_DIR)/global_route.tcl,6_2_groute))

droute: groute
	$(call stage,droute,$(RESULTS)/6_2_groute.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION) $(ROUTE_THREADS)',$(RESULTS)/6_3_droute.odb,\
	  $(call run_route,$(FLOW_DIR)/detail_route.tcl,6_3_droute))

# The last hold misses are repaired on extracted wires of the routed block.
heco: droute
	$(call stage,heco,$(RESULTS)/6_3_droute.odb $(FLOW_DIR)/hold_eco.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION) $(ROUTE_THREADS)',$(RESULTS)/6_4_hold_eco.odb,\
	  $(call run_route,$(FLOW_DIR)/hold_eco.tcl,6_4_hold_eco))

finish: heco
	$(call stage,finish,$(RESULTS)/6_4_hold_eco.odb $(FLOW_DIR)/finish.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v,\
	  $(call run_layout,$(FLOW_DIR)/finish.tcl,6_final))

# GDS
# The cells' GDS is merged under the routed DEF as the stock flow does it. Its
# technology file names the LEFs relative to the DEF's folder, so it is written
# there. The kit has no GDS for the SRAMs, which stay empty cells.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: finish
	$(call stage,gds,$(RESULTS)/6_final.def,'$(shell klayout -v)',$(RESULTS)/6_final.gds,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(RESULTS)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(RESULTS); \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULTS)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(RESULTS)/6_final.gds \
	    -rd tech_file=$(RESULTS)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_final_gds.log 2>&1)

route: gds

# HAND-OFF VIEWS
# The routed database and its DEF, the netlist, the SPEF and the GDS, the
# abstract, a timing model a corner (each in a session of its own), each
# mode's constraints as the timer read them and the constraint sources, in
# the views folder of a routed block.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_LAYOUT := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
VIEW_FILES = $(addprefix $(RESULTS)/views/,$(VIEW_LAYOUT) $(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
  $(addprefix constraints/,$(notdir $(SDC_FILES))))

define make_views
	$(call stage,views,$(addprefix $(RESULTS)/,$(VIEW_LAYOUT)) $(FLOW_DIR)/views.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION) $(VIEW_CORNERS) $(VIEW_MODES)',$(VIEW_FILES),\
	  rm -rf $(RESULTS)/views; mkdir -p $(RESULTS)/views/constraints; \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(call run_layout,$(FLOW_DIR)/views.tcl,views_$(corner)); ) \
	  $(foreach mode,$(VIEW_MODES),VIEW_SDC=constraints/$(DESIGN)_$(mode).sdc \
	    $(call run_layout,$(FLOW_DIR)/views.tcl,views_$(mode)); ) \
	  cp $(addprefix $(RESULTS)/,$(VIEW_LAYOUT)) $(RESULTS)/views/; \
	  cp $(SDC_FILES) $(RESULTS)/views/constraints/)
endef

views: gds
	$(make_views)

include scripts/handoff.mk

# A picture of the routed block, for the run records.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture: gds
	$(KLAYOUT_PYTHON) scripts/draw_layout.py $(RESULTS)/6_final.gds $(RESULTS)/reports/routed.png 900

# CHECKS
# Both modes' constraints against the globally placed layout: no unconstrained
# endpoint, no query that matches nothing, macros legal, every supply pin tied.
checks: gplace
	$(call stage,checks,$(RESULTS)/4_gplace.odb tools/check_stage.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION)',$(LOGS)/check_func.log $(LOGS)/check_shift.log,\
	  $(call run_check,$(RESULTS)/4_gplace.odb,$(FUNC_SDC),check_func); \
	  $(call run_check,$(RESULTS)/4_gplace.odb,$(SHIFT_SDC),check_shift))

# EQUIVALENCE
EQUIV_DIR := $(RESULTS)/equiv

equiv: dplace
	$(call stage,equiv,$(RESULTS)/5_dplace.odb $(RTL_FILES) tools/tools.mk tools/drop_port.py,\
	  '$(DEC_PES) $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)',$(EQUIV_DIR)/report.json,\
	  rm -rf $(EQUIV_DIR); mkdir -p $(EQUIV_DIR)/in/lib; \
	  cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/lib/; cp -r $(RESULTS)/synth_stages $(EQUIV_DIR)/in/stages; \
	  $(call run_equiv_netlist,$(RESULTS)/5_dplace.odb,$(EQUIV_DIR)/in/placed.v); \
	  python3 tools/drop_port.py scan_out $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v; \
	  $(call run_equiv_ref,$(EQUIV_DIR)/in/ref.v); \
	  $(call write_equiv_job,$(EQUIV_DIR)); \
	  $(call run_equiv,$$(realpath $(EQUIV_DIR))))

# SIGN-OFF
early: gplace
	$(run_signoff) --early $(RESULTS)/4_gplace.def

bench:
	$(run_signoff) --only lock,design,bench

# The bench, its coverage and its mutants need only the sources, so CI runs
# them beside the layout in a folder of their own.
# B1's bench runs on its own RTL and bench, the base's with eco/b1.patch applied.
B1_CONFIG := signoff/$(DESIGN)_b1.toml
function-checks:
	$(run_signoff) --only lock,design,bench,coverage,mutants --out build/signoff/function; status=$$?; \
	$(MAKE) --no-print-directory b1-src || status=1; \
	signoff run $(B1_CONFIG) --only design,bench --out build/signoff/function_b1 || status=1; \
	exit $$status

# The whole sign-off of the routed block and the project's own checks on it,
# then the B1 stepping (whose build ends with the XOR) and its whole sign-off.
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs.
SIGNOFF_FLAGS ?=
signoff: route b1
	$(run_signoff) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final; own=$$?; \
	signoff run $(B1_CONFIG) $(SIGNOFF_FLAGS); b1=$$?; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ] && [ $$b1 -eq 0 ]

# CI
# Every step runs, so that one failure does not hide another, and the closing
# line counts them. The early sign-off runs beside the equivalence check, since
# both take minutes and share nothing but the finished placement.
check-floorplan: dplace
	$(call run_floorplan_check,$(or $(firstword $(wildcard scripts/check_floorplan.*)),scripts/check_floorplan.tcl))

ci:
	@mkdir -p $(LOGS); passed=0; failed=0; \
	tally() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else echo "ci: $$2 failed"; failed=$$((failed + 1)); fi; }; \
	$(MAKE) --no-print-directory function-checks > $(LOGS)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory place; placed=$$?; tally $$placed place; \
	if [ $$placed -eq 0 ]; then \
	  $(MAKE) --no-print-directory checks; tally $$? checks; \
	  $(MAKE) --no-print-directory early > $(LOGS)/ci_early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory equiv; tally $$? equiv; \
	  $(MAKE) --no-print-directory check-floorplan; tally $$? check-floorplan; \
	  $(MAKE) --no-print-directory check-scan CHECK_STAGE=5_dplace; tally $$? check-scan; \
	  wait $$early; status=$$?; cat $(LOGS)/ci_early.log; tally $$status early; \
	else \
	  echo "ci: checks, equiv, check-floorplan, check-scan and early need the placement"; failed=$$((failed + 5)); \
	fi; \
	wait $$function; status=$$?; cat $(LOGS)/ci_function.log; tally $$status function-checks; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(RESULTS)

# B1 STEPPING
include eco/b1.mk

# PROOFS OF MUTANTS FROM RESET (a record run, not in CI)
include tools/mutant_equiv.mk
