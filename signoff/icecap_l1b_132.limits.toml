kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # twice the 31,000 planned instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"              # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5                   # crossings and asynchronous inputs, within the faster clk_core period

# clocks

# speed grade: clk_core 10% above the chip's 120.24 MHz (8.316 / 1.1 = 7.56 ns, 132.28 MHz);
# every other clock, uncertainty and port budget as in release 2.1, in ns
[[timing.clock]]
name = "clk_core"
modes = ["func_640", "func_320"]
period_ns = 7.56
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

# outline of release 2.0, unchanged: the speed grade drops into the same place on the chip

[[goal]]
figure = "die_area_um2"
max = 2166000

# power at typical on the workload run, in func_640

[power]
workload = "+test=workload"
mode = "func_640"
corner = "typ_1p20V_25C"

# release 2.0 drew 22.52 mW at 120.24 MHz, about 24.8 mW at the faster clock; the bound allows
# 6% more for the sizing and clock tree that the faster clock needs
[[goal]]
figure = "power_mw"
max = 26.3

# release 1.1's 522,778 um2 of standard cells, the bound of release 2.0, plus 5% for sizing
[[goal]]
figure = "cell_area_um2"
max = 549000
