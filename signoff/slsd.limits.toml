# Sidelink synchronization detector: the specification's limits
kind = "block"
kit = "asap7"

# planned 80,000 cells; the ceiling is twice that
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static power of each macro for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

# core clock, 1.2288 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.025]

# bus clock, the core clock divided by 2
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# sample stream, from the front end across the die
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# report port
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite, against the bus clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.814]
output_ns = [0.0, 0.814]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan chains in shift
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

# every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# a window with 24 confirmed iterations ends within one slot
[[goal]]
figure = "bench_window_cycles"
max = 614400

# the full search issues one score per engine and cycle: ceil(65,536 / N) cycles
[[goal]]
figure = "search_issue_work"
value = "bench_search_issue_cycles * bench_engines"
max = 65543
