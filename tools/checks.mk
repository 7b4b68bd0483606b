# OWN CHECKS
SIM_TOOL := poppy
SIM_VERSION = $(shell $(SIM_TOOL) --version 2>&1 | head -1)
CHECK_TIMEOUT := 120

# A layout check: $(1) the script, $(2) the database, then more variables.
run_layout_check = $(FLOW_ENV) CHECK_INPUT=$(2) $(3) timeout $(CHECK_TIMEOUT) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(1)

# Netlist of a database: $(1) the database, $(2) the netlist, $(3) the log.
run_check_netlist = $(FLOW_ENV) ODB_FILE=$(1) NETLIST_FILE=$(2) timeout $(CHECK_TIMEOUT) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -exit tools/write_netlist.tcl > $(3) 2>&1

# Simulator command lines that the check scripts complete with sources and top.
# The netlist runs without specify blocks, so without the kit's timing checks.
CHECK_RTL_SIM = $(SIM_TOOL) sim
CHECK_GATE_SIM = $(SIM_TOOL) sim -nospecify --threads $(THREADS)
