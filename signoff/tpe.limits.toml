# ----------------------------------------------------------------------------
# tpe.limits.toml
# Sign-off limits of the tier placement engine
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_2048x39   = 4.0
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28     = 0.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# West edge, home-agent lanes
[[timing.port]]
name      = "ha*"
modes     = ["func"]
input_ns  = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# East edge, migration commands
[[timing.port]]
name      = "mig_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# South edge, register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# South edge, scan chains in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained run, accesses accepted per cycle over both lanes
[[goal]]
figure = "bench_access_rate"
min    = 1.0

# Worst cycles from capture to the tracked-page write
[[goal]]
figure = "bench_page_write_latency"
max    = 6

# Worst cycles from capture to the histogram counter write
[[goal]]
figure = "bench_histogram_write_latency"
max    = 7

# Outline at RTL freeze: 1.3 times as wide as tall, 50% starting utilization
# (305.86 x 236.25 um die)
[[goal]]
figure = "die_area_um2"
min    = 71900
max    = 72600
