# In shift the ro_clk pin is an output of the readout tree, held against the mean arrival of the
# core registers. With the legs balanced at slow it reached the pin 12 ps after that mean at fast
# on the first build with the inverter and NOR, and missed hold by 0.038 ns. The readout tree is
# aimed later at slow, which the shift leg alone carries. Aimed 0.25 ns later, the first routed
# build of the repaired sources had 0.177 ns of hold at the pin but its readout registers were the
# latest scan_clk sinks, with 0.608 ns of skew at slow, so the lag is 0.15 ns.
set readout_lag 0.15
