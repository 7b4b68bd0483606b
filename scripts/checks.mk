include tools/checks.mk

# STAGE UNDER CHECK
# Stage databases sort in flow order (6_1_cts before 6_final), and the last
# one is checked unless CHECK_STAGE names another.
CHECK_DIR := $(RESULTS)/checks
stage_databases = $(shell ls $(RESULTS)/[0-9]_*.odb 2>/dev/null | sort -V)
CHECK_STAGE ?= $(basename $(notdir $(lastword $(stage_databases))))
CHECK_DB = $(RESULTS)/$(CHECK_STAGE).odb

# $(1) the check's name, $(2) its command. The verdict is the script's own
# line, and a run that ends without one, or with a bad exit, fails.
define own_check
	@mkdir -p $(CHECK_DIR)
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^$(1):' $(CHECK_DIR)/$(1).log | grep -vx '$(1): \(PASS\|FAIL\)'; \
	if [ $$status -eq 0 ] && grep -qx '$(1): PASS' $(CHECK_DIR)/$(1).log; then \
	  echo '$(1): PASS'; \
	else \
	  echo "$(1): FAIL (exit $$status, see $(CHECK_DIR)/$(1).log)"; exit 1; \
	fi
endef

# Sub-makes read the same files as this one.
check_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-vt check-util check-util-stage check-spares check-clocks check-scan check-xreset own-checks

# LAYOUT
check-vt:
	$(call own_check,check-vt,$(call run_layout_check,scripts/check_vt.tcl,$(CHECK_DB)))

check-spares:
	$(call own_check,check-spares,$(call run_layout_check,scripts/check_spares.tcl,$(CHECK_DB)))

check-clocks:
	$(call own_check,check-clocks,$(call run_layout_check,scripts/check_clocks.tcl,$(CHECK_DB)))

# Every stage up to the one under check, in order. The floorplan stage comes
# first and leaves its figure for the later ones.
CHECK_UTIL_STAGES ?= $(basename $(notdir $(shell printf '%s\n' $(stage_databases) | \
  sed -n '1,/\/$(CHECK_STAGE)\.odb$$/p')))

check-util:
	@[ -n "$(filter $(CHECK_STAGE),$(CHECK_UTIL_STAGES))" ] || \
	  { echo "check-util: FAIL (no $(CHECK_STAGE) among the stages in $(RESULTS))"; exit 1; }
	@rm -f $(CHECK_DIR)/util_floorplan.txt
	@failed=0; for stage in $(CHECK_UTIL_STAGES); do \
	  $(check_make) check-util-stage UTIL_STAGE=$$stage || failed=1; \
	done; [ $$failed -eq 0 ]

check-util-stage:
	$(call own_check,check-util,$(call run_layout_check,scripts/check_util.tcl,$(RESULTS)/$(UTIL_STAGE).odb,\
	  CHECK_UTIL_REFERENCE=$(CHECK_DIR)/util_floorplan.txt))

# SIMULATION
SIM_MODELS := $(wildcard sim/*.sv)
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

check-scan:
	@mkdir -p $(CHECK_DIR)/scan
	$(call own_check,check-scan,{ $(call run_check_netlist,$(CHECK_DB),$(CHECK_DIR)/scan/$(CHECK_STAGE).v,$(CHECK_DIR)/scan/netlist.log) || \
	  { echo "check-scan: no netlist of $(CHECK_DB) (see $(CHECK_DIR)/scan/netlist.log)"; false; }; } && \
	  python3 scripts/check_scan.py $(CHECK_DIR)/scan/$(CHECK_STAGE).v --work $(CHECK_DIR)/scan \
	  --kit-models $(KIT_CELL_MODELS) --models $(SIM_MODELS) --simulator "$(CHECK_GATE_SIM)")

check-xreset:
	$(call own_check,check-xreset,python3 scripts/check_xreset.py --design design.json --models $(SIM_MODELS) \
	  --work $(CHECK_DIR)/xreset --simulator "$(CHECK_RTL_SIM)")

# ALL
# Every check runs, so that one failure does not hide another.
own-checks:
	@echo "own checks on $(CHECK_STAGE)"; passed=0; failed=0; \
	for check in check-vt check-util check-spares check-clocks check-scan check-xreset; do \
	  if $(check_make) $$check CHECK_STAGE=$(CHECK_STAGE); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
