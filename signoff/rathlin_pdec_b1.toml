include = "signoff/rathlin_pdec_b1.limits.toml"
design = "designs/rathlin_pdec_b1.json"

# B1 is the routed base with both late changes built from its spare cells.
# The synthesized netlist is the B1 RTL's own, which the changed layout is
# proved equal to.
[files]
synth = "build/rathlin_pdec_b1/synth/1_synth.v"
def = "build/rathlin_pdec_b1/6_final.def"
gds = "build/rathlin_pdec_b1/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/rathlin_pdec/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rathlin_pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rathlin_pdec_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each synchronized in two stages on its own clock"

# In shift mode test_mode routes each raw reset around its synchronizer to
# every flop of its domain. The tester holds both resets inactive while it
# shifts, so nothing crosses there.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, where both resets are held inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req", "u_regs.xreg_ack"]
reason = "four-phase register handshake, request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.notice"]
reason = "core reset notice, a level held from the reset request until the core has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_wr", "u_reg_port.core_addr", "u_reg_port.core_wdata", "u_regs.xreg_rdata"]
reason = "held while the request or acknowledge is in flight"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "descriptor bits 63:54 are not used, and registers are 32-bit words, so byte address bits 1:0 are ignored"

# REGISTERS THAT SYNTHESIS JOINS
# The descriptor queue's age matrix holds each pair of entries twice, once
# inverted, and synthesis keeps one register of each pair. The equivalence
# check of the flow proves the netlist equal to the RTL with them.
[[retimed]]
registers = ["u_desc_queue.*", "u_ingest.*"]
reason = "synthesis joins the complementary halves of the descriptor queue's age matrix, and the oldest-entry index that ingest holds follows from it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"

# PORT DRIVERS AND THE PORTS THE SPECIFICATION LEAVES OPEN
# Scan ports and shift-mode budgets are the project's own: 5% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 5]
output_pct = [0, 5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
