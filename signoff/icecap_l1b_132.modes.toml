# the three modes of the 132 MHz speed grade, clk_core at 7.56 ns

[[mode]]
name = "func_640"
sdc = ["constraints/icecap_l1b_132/func_640.sdc"]

[[mode]]
name = "func_320"
sdc = ["constraints/icecap_l1b_132/func_320.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/icecap_l1b_132/scan_shift.sdc"]
