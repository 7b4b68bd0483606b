# HAND-OFF
# Both revisions' views with their sign-off reports, and B1's spare map, XOR
# and changed masks, each revision read back as the chip would read it, and a
# manifest.
# The folder gets its final name only when every part is there and both
# read-backs pass. Otherwise it stays as handoff.incomplete, whose manifest
# names what is missing.
HANDOFF_DIR := build/handoff
HANDOFF_STAGING := build/handoff.incomplete
HANDOFF_WORK := build/handoff_work
BASE_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
B1_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)_b1/report.json

# The chip's port driver of the budgets, at each corner of the timing models.
READ_DRIVER_LIBS := slow=$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz,typical=$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz,fast=$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

# $(1) the revision, $(2) its sign-off configuration.
read_views = python3 scripts/read_views.py $(HANDOFF_STAGING)/$(1) --revision $(1) --design $(DESIGN) \
  --signoff-config $(2) --flow-dir $(FLOW_DIR) --work $(HANDOFF_WORK)/$(1) --driver-libs $(READ_DRIVER_LIBS) \
  > $(HANDOFF_STAGING)/$(1)/read_views.log 2>&1

.PHONY: handoff
handoff: views b1-views b1
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_STAGING) $(HANDOFF_WORK); mkdir -p $(HANDOFF_STAGING)/base $(HANDOFF_STAGING)/b1
	@failed=; \
	python3 scripts/handoff.py collect base --results $(RESULTS) --report $(BASE_SIGNOFF_REPORT) \
	  --config $(SIGNOFF_CONFIG) --into $(HANDOFF_STAGING)/base || failed="$$failed base-collect"; \
	python3 scripts/handoff.py collect b1 --results $(B1_RESULTS) --report $(B1_SIGNOFF_REPORT) \
	  --config $(B1_CONFIG) --into $(HANDOFF_STAGING)/b1 \
	  --extra $(B1_RESULTS)/spare_map.txt --extra $(B1_RESULTS)/logs/check_xor.log \
	  --xor-log $(B1_RESULTS)/logs/check_xor.log || failed="$$failed b1-collect"; \
	python3 scripts/handoff.py masks $(HANDOFF_STAGING)/base/6_final.def $(HANDOFF_STAGING)/b1/6_final.def \
	  --out $(HANDOFF_STAGING)/b1/mask_changes.txt || failed="$$failed b1-masks"; \
	$(call read_views,base,$(SIGNOFF_CONFIG)) || failed="$$failed base-read-back"; cat $(HANDOFF_STAGING)/base/read_views.log; \
	$(call read_views,b1,$(B1_CONFIG)) || failed="$$failed b1-read-back"; cat $(HANDOFF_STAGING)/b1/read_views.log; \
	python3 scripts/handoff.py manifest $(HANDOFF_STAGING) --design $(DESIGN) --failed $$failed || exit 1; \
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR); echo "handoff: $(HANDOFF_DIR)"
