# In shift the ro_clk pin is an output of the readout tree, held against the mean arrival of the
# core registers. With the legs balanced at slow it reached the pin 12 ps after that mean at fast
# on the first build with the inverter and NOR, and missed hold by 0.038 ns. The readout tree is
# aimed 0.25 ns later at slow, which the shift leg alone carries.
set readout_lag 0.25
