kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.25

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# west edge, LLR ingest
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

# north edge, descriptors
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# north edge, register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# east edge, results
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power.macro_mw]
fakeram_256x128 = 1.6
fakeram7_64x256 = 1.2
fakeram7_256x32 = 0.5
fakeram_32x46 = 0.5

# worst-case cycles for a 512-bit candidate, from the workload run
[[goal]]
figure = "bench_predecode_cycles"
max = 1300

[[goal]]
figure = "bench_decode_cycles"
max = 1900

# outline fixed at RTL freeze from the 48% starting utilization on a 1.5:1
# core; the frozen die measures 66,298.2 um2
[[goal]]
figure = "die_area_um2"
max = 66300

# power at the workload, from release 1.1 on (release 1.0 drew 56.47 mW)
[[goal]]
figure = "power_mw"
max = 46.0
