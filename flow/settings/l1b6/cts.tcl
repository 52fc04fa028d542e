# The 1.6 mm leg from scan_clk to the core test mux was buffered only by the repair stage, which
# took 0.6 ns off the core tree in shift after the legs had been balanced and left 0.73 ns of
# scan_clk skew at slow on the routed database. It is buffered at the repair stage's wire limit
# before the legs are balanced.
set leg_wire_length 500

