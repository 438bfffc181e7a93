# Krosnova-CNM 1,250 MHz grade sign-off limits, from the specification
# Same block, function, outline, pins and budgets as krosnova_cnm; only the
# core clock period differs.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signal routing M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.tvsensor = 0.4

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800              # 1.25 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "sens_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West edge records
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"

# East edge marks and events
[[timing.port]]
name = "mark_*"
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 10

[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.47]
load_ff = 10

# North edge APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North edge scan, shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Testbench figures from the workload run
[[goal]]
figure = "bench_records_per_cycle"
min = 6.0

[[goal]]
figure = "bench_mark_latency_cycles"
max = 4

[[goal]]
figure = "bench_mark_latency_spread_cycles"
max = 0

# Outline of krosnova_cnm, so that the grade is a drop-in: die 192.24 x 129.60 um
[[goal]]
figure = "die_area_um2"
min = 24914
max = 24915
