set chain_count 8
set lockup_cell {sg13g2_dllrq_1 D GATE_N RESET_B Q}
set scan_buffer sg13g2_buf_4
set scan_out_gate sg13g2_and2_1

# a two-input AND that gates the flops' scan enable with scan_mode, or empty to leave it on scan_en
set enable_gate {}

# Each chain walks its part of the strip in columns of this width, up one and down the next.
set column_width 60.0

# The last flop of a chain must be reset from one of these ports, so that scan_out starts known
# in test mode too.
set scan_reset_ports {rst_core_n rst_rd_n presetn}

product_settings scan
