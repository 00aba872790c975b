# Apalis-ILF sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size of the complete design at RTL freeze, two luma lanes: about 210,000
# cells, nearly half of them the flops of the stage stores (first estimate 50,000)
cells = 210000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5

# crossings between clk and reg_clk are bounded by one core period
[timing]
max_delay_ns = 0.941

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# samples and side info in, their ready signals out
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "side_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# write acknowledge
[[timing.port]]
name = "wack_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# filtered samples
[[timing.port]]
name = "flt_*"
modes = ["func"]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# row progress
[[timing.port]]
name = "prog_*"
modes = ["func"]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# any other functional port takes the tightest budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: interior unit, and 3840x2160 frames with each row's last unit
[[goal]]
figure = "bench_unit_cycles"
max = 4096

[[goal]]
figure = "fps_2160p"
value = "1062.5e6 / (34 * (60 * bench_unit_cycles + bench_row_end_cycles))"
min = 120

# latency from a unit's last input beat to its region's last output beat
[[goal]]
figure = "bench_latency_max_cycles"
max = 1024

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# outline at RTL freeze: cells and macros at 54% utilization, 527.58 x 266.22 um
[[goal]]
figure = "die_area_um2"
max = 140500
