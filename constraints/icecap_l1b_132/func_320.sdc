# ICECAP-L1B-132, the 132 MHz speed grade: clk_core at 7.56 ns (8.316 / 1.1) and crossings and
# asynchronous inputs bounded at 7.5 ns, within the faster period. Every other clock, uncertainty
# and port budget is the chip's, from the release's own mode file.
set core_period 7.56
set crossing_bound 7.5
source constraints/func_320.sdc
