include tools/b1.mk

# B1 STEPPING
# The metal-only B1 stepping starts from the base's final database and keeps
# its stages in a folder of its own. By default the base is this build, whose
# own stages then run first.
BASE_RESULTS ?= build/$(DESIGN)
B1_RESULTS := build/$(DESIGN)_b1
B1_EQUIV_DIR := $(B1_RESULTS)/equiv
B1_BASE_STAGES := $(if $(filter $(RESULTS),$(patsubst %/,%,$(BASE_RESULTS))),gds)
XOR_CHECK ?= scripts/check_xor.py

# The base's logs, stamps and results become the B1 folder's inside these
# rules only. Private keeps the base stages that they wait for as they are.
B1_TARGETS := b1 b1-src b1-eco b1-gds b1-spares b1-hints b1-equiv b1-xor b1-views
$(B1_TARGETS): private RESULTS := $(B1_RESULTS)
$(B1_TARGETS): private LOGS := $(B1_RESULTS)/logs
$(B1_TARGETS): private STAMPS := $(B1_RESULTS)/stamps

.PHONY: $(B1_TARGETS)

b1: b1-gds b1-spares b1-equiv b1-xor

# SOURCES
# The B1 RTL and bench are the base's with eco/b1.patch applied, in a copy,
# so that the frozen files stay as they are.
B1_SRC := $(B1_RESULTS)/src
B1_PATCH := eco/b1.patch
B1_RTL_FILES := $(addprefix $(B1_SRC)/,$(RTL_FILES))

b1-src:
	$(call stage,src_b1,$(RTL_FILES) $(sort $(wildcard tb/*)) $(B1_PATCH),'',$(B1_RTL_FILES) $(B1_SRC)/tb/rathlin_pdec_tb.sv,\
	  rm -rf $(B1_SRC); mkdir -p $(B1_SRC); cp -r rtl tb $(B1_SRC)/; \
	  patch -s -p1 -d $(B1_SRC) --no-backup-if-mismatch < $(B1_PATCH))

b1-eco: $(B1_BASE_STAGES)
	$(call stage,eco_b1,$(BASE_RESULTS)/6_final.odb eco/b1.tcl eco/logic.tcl $(FLOW_HELPERS) $(SDC_FILES),\
	  '$(PNR_VERSION) $(ROUTE_THREADS)',$(addprefix $(B1_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef eco_registers.txt),\
	  BASE_RESULTS=$(BASE_RESULTS) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(call run_layout,eco/b1.tcl,6_final))

# GDS
# As the base's gds rule, with the technology file beside the B1 DEF.
b1-gds: b1-eco
	$(call stage,gds_b1,$(B1_RESULTS)/6_final.def,'$(shell klayout -v)',$(B1_RESULTS)/6_final.gds,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(B1_RESULTS)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(B1_RESULTS); \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B1_RESULTS)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(B1_RESULTS)/6_final.gds \
	    -rd tech_file=$(B1_RESULTS)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_final_gds.log 2>&1)

# HAND-OFF VIEWS
b1-views: b1-gds
	$(make_views)

# SPARE MAP
b1-spares: b1-eco
	$(call stage,spares_b1,$(B1_RESULTS)/6_final.odb scripts/spare_map.tcl,'$(PNR_VERSION)',$(B1_RESULTS)/spare_map.txt,\
	  $(call run_layout_check,scripts/spare_map.tcl,$(B1_RESULTS)/6_final.odb,SPARE_MAP=$(B1_RESULTS)/spare_map.txt) \
	    > $(LOGS)/spare_map.log 2>&1)

# EQUIVALENCE
# The routed B1 netlist against the B1 RTL. The base's synthesis stages do
# not guide the checker to the B1 RTL, so that RTL is synthesized once more
# for its own stages; its netlist serves only for names. The spare flops of
# the two new registers take those names in the checker's copy of the netlist.
B1_SYNTH_DIR := $(B1_RESULTS)/synth

b1-hints: b1-src
	$(call stage,hints_b1,$(B1_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/b1.mk,\
	  '$(DEC_PES) $(SYNTH_SETTINGS) $(SYNTH_VERSION)',$(B1_SYNTH_DIR)/1_synth.v $(B1_SYNTH_DIR)/synth_stages/hints.lec,\
	  rm -rf $(B1_SYNTH_DIR); $(call run_synth_b1,$(B1_SYNTH_DIR)))

b1-equiv: b1-eco b1-hints
	$(call stage,equiv_b1,$(addprefix $(B1_RESULTS)/,6_final.odb eco_registers.txt) $(B1_SYNTH_DIR)/1_synth.v \
	  $(B1_SYNTH_DIR)/synth_stages/hints.lec $(B1_RTL_FILES) tools/tools.mk tools/b1.mk tools/drop_port.py \
	  eco/register_names.py,\
	  '$(DEC_PES) $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)',$(B1_EQUIV_DIR)/report.json,\
	  rm -rf $(B1_EQUIV_DIR); mkdir -p $(B1_EQUIV_DIR)/in/lib; \
	  cp $(EQUIV_LIBS) $(B1_EQUIV_DIR)/in/lib/; cp -r $(B1_SYNTH_DIR)/synth_stages $(B1_EQUIV_DIR)/in/stages; \
	  $(call run_equiv_netlist,$(B1_RESULTS)/6_final.odb,$(B1_EQUIV_DIR)/in/placed.v); \
	  python3 tools/drop_port.py scan_out $(B1_EQUIV_DIR)/in/placed.v $(B1_EQUIV_DIR)/in/dropped.v; \
	  python3 eco/register_names.py $(B1_RESULTS)/eco_registers.txt $(B1_SYNTH_DIR)/1_synth.v \
	    $(B1_EQUIV_DIR)/in/dropped.v $(B1_EQUIV_DIR)/in/net.v > $(LOGS)/eco_register_names.log 2>&1; \
	  $(call run_equiv_ref_b1,$(B1_EQUIV_DIR)/in/ref.v); \
	  $(call write_equiv_job,$(B1_EQUIV_DIR)); \
	  $(call run_equiv,$$(realpath $(B1_EQUIV_DIR))))

# XOR
# Every layer through V0 must match the base's GDS exactly.
b1-xor: b1-gds $(B1_BASE_STAGES)
	$(call stage,xor_b1,$(BASE_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds $(XOR_CHECK),'$(THREADS)',\
	  $(LOGS)/check_xor.log,\
	  python3 $(XOR_CHECK) $(BASE_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds --threads $(THREADS) \
	    > $(LOGS)/check_xor.log 2>&1)
