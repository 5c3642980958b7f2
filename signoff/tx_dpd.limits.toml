# Transmit pre-distortion lane, ASAP7 hard macro: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power to use for static IR drop
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.5

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Functional port budgets by edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.650]
load_ff = 8.0

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Other functional ports: scan and static outputs
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift at 100 MHz from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, latency and adaptation time over every testbench run
[[goal]]
figure = "bench_min_symbols_per_valid_cycle"
min = 32

[[goal]]
figure = "bench_max_latency_words"
max = 9

[[goal]]
figure = "latency_spread_words"
value = "bench_max_latency_words - bench_min_latency_words"
max = 0

[[goal]]
figure = "bench_max_adapt_pass_cycles"
max = 4096

# Outline fixed at RTL freeze: 215.46 x 143.64 um, 1.5:1, west and east short
[[goal]]
figure = "die_area_um2"
min = 30948.0
max = 30949.5
