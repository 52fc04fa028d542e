set chain_count 8
set lockup_cell {sg13g2_dllrq_1 D GATE_N RESET_B Q}
set scan_buffer sg13g2_buf_4
set scan_out_gate sg13g2_and2_1

# The testbench raises scan_en alone while scan_mode is low, to show that the readout clock does
# not follow scan_clk then. With the flops' scan enable on scan_en alone, the chains shifted on
# their functional clocks meanwhile, and the chain through the APB slave walked the reset
# synchronizer's 1 into prdata outside an access (gate-level run test=latency). The enable is
# taken from scan_en and scan_mode together, as the test muxes' selects are.
set enable_gate sg13g2_and2_1

# Each chain walks its part of the strip in columns of this width, up one and down the next.
set column_width 60.0

# The last flop of a chain must be reset from one of these ports, so that scan_out starts known
# in test mode too.
set scan_reset_ports {rst_core_n rst_rd_n presetn}

product_settings scan
