# ICECAP-L1B-132, the 132 MHz speed grade: shift is timed as in the releases at 120.24 MHz, since
# scan_clk, its uncertainty and its port budgets are unchanged.
source constraints/scan_shift.sdc
