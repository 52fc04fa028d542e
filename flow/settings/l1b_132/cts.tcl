# As in the derivative: the 1.6 mm leg from scan_clk to the core test mux is buffered at the
# repair stage's wire limit before the legs are balanced, which release 2.0 left to the repair
# stage (0.73 ns of scan_clk skew at slow on the derivative's first routed database).
set leg_wire_length 500
