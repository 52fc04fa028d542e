kind = "block"
kit = "ihp-sg13g2"
cells = 51000                        # twice the 25,500 instances planned for six banks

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

# outline: 52% starting utilization and a 6:1 die give about 3,290 x 548 um (1,804,000 um2) for
# 619,896 um2 of macros (six banks, the pointer table, the FIFO) and about 273,700 um2 of cells at
# synthesis (release 2.0's 304,500 um2 less two bank slices and a quarter of the write steering
# and read gather, 10.1% of the first synthesis); the bound is that estimate plus 2.5%
[[goal]]
figure = "die_area_um2"
max = 1850000

# power at typical on the workload run, in func_640

[power]
workload = "+test=workload"
mode = "func_640"
corner = "typ_1p20V_25C"

# release 2.0 drew 22.52 mW, of which two bank slices and a quarter of the write steering and read
# gather are about 2.8 mW; the bound keeps release 2.0's power recovery
[[goal]]
figure = "power_mw"
max = 20.5

# release 2.0's 522,763 um2 of standard cells less the two slices' share, about 470,000 um2, plus 3%
[[goal]]
figure = "cell_area_um2"
max = 485000
