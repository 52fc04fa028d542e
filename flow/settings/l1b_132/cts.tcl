# As in the derivative: the 1.6 mm leg from scan_clk to the core test mux is buffered at the
# repair stage's wire limit before the legs are balanced, which release 2.0 left to the repair
# stage (0.73 ns of scan_clk skew at slow on the derivative's first routed database).
set leg_wire_length 500

# Each bank's capture registers sit behind their own gate and must be clocked after the SRAM
# (capture_lag, legs stage). On the first placed trial the SRAMs hung on leaves at the late end
# of the free registers (bank 7 at 4.246 ns in shift at slow, the latest 4.246), so the lag took
# the core tree to 0.84 ns of spread. The bank SRAMs and the pointer table's SRAM are clocked one
# buffer earlier instead.
set advanced_srams {g_slice*.u_sram.u_macro u_table.u_sram.u_macro}
