# As in the derivative and the grade: the leg from scan_clk to the core test mux is buffered at
# the repair stage's wire limit before the legs are balanced. Left to the repair stage, it took
# 0.31 ns off the earliest core register in shift once routed, and the first routed build of the
# repaired sources had 0.600 ns of scan_clk skew at slow.
set leg_wire_length 500
