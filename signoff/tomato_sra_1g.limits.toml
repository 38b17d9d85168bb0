# Tomato-SRA, 1 GHz grade: the specification's limits, shared by both outlines
# the same outline, pins and bump sites as the 850 MHz grade; port budgets keep their share of the period,
# except the release interface's 110 ps of spine, which does not scale
kind = "block"
kit = "asap7"

# planned size about 25,000 cells, as the first synthesis at RANGES 6 gave 25,002; the setting is twice that,
# since synthesis settings alone move the count by half
cells = 50000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7; M8 and M9 belong to the top grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop, per instance: the 850 MHz figures scaled by 1000/850
[power.macro_mw]
fakeram7_256x256 = 3.53
fakeram_256x128 = 2.36
fakeram7_128x64 = 1.18
fakeregfile_128x64 = 1.18

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets in the functional mode; each applies to both directions of its interface
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hret_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wup_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "slow_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports in the shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks and every other port
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one frame or host return every two cycles (500 M/s at 1 GHz), from the bench's sustained workload
[[goal]]
figure = "bench_mops"
min = 500.0

# at most 12 cycles from frame accepted to release descriptor, without back-pressure
[[goal]]
figure = "bench_release_latency_cycles"
max = 12

# base outline at 50% utilization: 242.78 x 151.74 um from the frozen RTL's routed cell area and the ten macros;
# the narrowed revision lies inside it
[[goal]]
figure = "die_area_um2"
max = 37000.0
