# Buffers ahead of a clock gate's clock pin bring its branch of the core tree to the middle of the
# free registers' range at the slow corner. One sg13g2_buf_2 that drives a gate adds about 0.12 ns
# there.
set gate_delay_cell sg13g2_buf_2
set gate_delay_step 0.12
set gate_tolerance 0.06

# With a lag (ns, slow corner), the registers that capture an SRAM's read behind a gate of their
# own are clocked at least that much after the SRAM; empty leaves them to the gate balancing.
set capture_lag {}

# delay cells for the scan_clk legs, longest first
set leg_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set leg_tolerance 0.04
set cell_padding 1

# the test mux input of each leg in shift, and the trees behind it
set outer_legs {
  u_core_tmux.u_cell/A1 core
  u_pclk_tmux.u_cell/A1 pclk
  u_rd640_tmux.u_cell/A1 {switch_640 readout}
  u_rd320_tmux.u_cell/A1 switch_320
}
set inner_legs {
  u_ro_tmux.u_cell/A1 readout switch_640
}

# how much later (ns, slow corner) the readout tree is aimed in shift than the switch's registers
set readout_lag 0

product_settings legs
