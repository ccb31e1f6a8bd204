# Ameland-D2D sign-off limits for the 1600 MHz speed grade: the requirements with the core clock at 1.6 GHz
# (625.0 ps) on the same outline; every other bar as in the 1.475 GHz grade
kind = "block"
kit = "asap7"

# ceiling of twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop analysis
[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_64x28 = 1.5

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["tx_clk", "rx0_clk", "rx1_clk", "tx0_fwd_clk", "tx1_fwd_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# scan shift, every domain on scan_clk
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# link lanes against their forwarded clocks at the pins
[[timing.port]]
name = ["rx0_data*", "rx1_data*"]
modes = ["func"]
input_ns = [0.35, 0.55]
against = "pin"

[[timing.port]]
name = ["tx0_data*", "tx1_data*"]
modes = ["func"]
output_ns = [-0.35, 0.35]
against = "pin"

# fabric ports on core_clk
[[timing.port]]
name = ["rd_*", "wr_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# configuration ring on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, where the functional mode times them
[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# boundary drive and load for every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained link throughput per direction, both modules together
[[goal]]
figure = "bench_tx_gbyte_per_s"
min = 42.65

[[goal]]
figure = "bench_rx_gbyte_per_s"
min = 42.65

# fill latency in core cycles, from the header's rx edge to the first return beat
[[goal]]
figure = "bench_fill_latency_cycles"
max = 9

# 34 two-port 64x64 macros and 2 single-port 64x28 macros
[[goal]]
figure = "macro_area_um2"
min = 8134.0
max = 8134.6

# outline at RTL freeze: the bounding box of the L, sized for 63% utilization of cells, taps and macros over the L
[[goal]]
figure = "die_area_um2"
min = 46650
max = 47600
