# At 7.56 ns a bank read leaves about 0.55 ns for the capture register's setup and the clock skew.
# On release 2.0's routed database read at 7.56 ns, each bank's read slack followed the lag of its
# capture registers' clock behind the SRAM's within 0.04 ns. Aimed at 0.2 ns here, the lag came
# out 0.21 to 0.57 ns once routed, 0.06 to 0.34 ns more than estimated, and bank 6's capture
# registers became the core tree's latest sinks with 0.689 ns of skew. The lag is aimed at 0.05 ns.
set capture_lag 0.05

# In shift the ro_clk pin is held against the core registers' mean arrival. The first routed
# grade left 0.026 ns of hold there at fast, and sign-off read the derivative's 12 ps lower than
# the flow, so the readout tree is aimed 0.1 ns later at slow.
set readout_lag 0.1
