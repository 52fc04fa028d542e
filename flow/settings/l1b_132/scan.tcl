# The testbench raises scan_en alone while scan_mode is low, to show that the readout clock does
# not follow scan_clk then. In the grade's first layout netlists every scan flop shifted on its
# functional clock meanwhile, and the chain through the APB slave walked the reset synchronizer's
# 1 into prdata outside an access (gate-level run test=latency). The flops' scan enable is taken
# from scan_en and scan_mode together, as the test muxes' selects are.
set enable_gate sg13g2_and2_1
