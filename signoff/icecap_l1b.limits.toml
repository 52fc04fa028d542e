kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # twice the 31,000 planned instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"              # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                   # crossings and asynchronous inputs

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func_640", "func_320"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_rd640"
modes = ["func_640", "func_320"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_rd320"
modes = ["func_640", "func_320"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "ro_clk"
modes = ["func_640"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "ro_clk"
modes = ["func_320"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["func_640", "func_320"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ports, functional modes

[[timing.port]]
name = ["clu_*"]
modes = ["func_640", "func_320"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["fc_*"]
modes = ["func_640", "func_320"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["xtag*"]
modes = ["func_640", "func_320"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func_640", "func_320"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["ro_*"]
modes = ["func_640"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["ro_*"]
modes = ["func_320"]
output_ns = [0.0, 12.5]

# ports, scan shift

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, every mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, trigger latency, rate switch

[[goal]]
figure = "bench_trigger_rate_khz"
min = 1000

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_switches_to_320"
min = 20

[[goal]]
figure = "bench_max_switches_to_640"
min = 20

[[goal]]
figure = "bench_min_narrowest_rd_pulse_ns"
min = 6.2

# outline at RTL freeze: the 3,603.4 x 601.0 um die that 52% starting utilization gives

[[goal]]
figure = "die_area_um2"
max = 2166000

# power at typical on the workload run, in func_640

[power]
workload = "+test=workload"
mode = "func_640"
corner = "typ_1p20V_25C"

# release 2.0: 15% below the 32.1 mW of releases 1.0 and 1.1 on the same run
[[goal]]
figure = "power_mw"
max = 27.3

# release 2.0: no power bought with area, so standard-cell area at most release 1.1's, which has the same function
[[goal]]
figure = "cell_area_um2"
max = 522778
