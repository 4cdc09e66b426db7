kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, one core period

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "n_err_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "n_ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_128x64 = 4.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_flit_rate_pct"
min = 99.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# OUTLINE
# The compact derivative: at least 15% below the 28,705 um2 die of 1.1,
# in any outline of aspect 1:1 to 1.3:1.

[[goal]]
figure = "die_area_um2"
max = 24400.0
