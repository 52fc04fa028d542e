# the three modes at the chip's clk_core of 8.316 ns

[[mode]]
name = "func_640"
sdc = ["constraints/func_640.sdc"]

[[mode]]
name = "func_320"
sdc = ["constraints/func_320.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
