# clk_rd320 comes from the same PLL as clk_rd640, in phase with it
related_clocks = [["clk_rd320", "clk_rd640"]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# fc_phase is timed like the other clk_core outputs at the east edge
[[timing.port]]
name = ["fc_phase"]
modes = ["func_640", "func_320"]
output_ns = [0.0, 3.3]


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned and the interface ignores paddr[1:0]"

# resets

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_cfg.u_apb_sync.*"]
reason = "presetn reaches the core's request and write path only through this two-stage synchronizer on clk_core, so that its assertion never meets a write edge of a register that it does not reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rd_n", "presetn"]
reason = "each reset input is asserted asynchronously and released through its own two-stage reset synchronizer"

# synchronized bits

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray*", "u_fifo.rd_gray*"]
reason = "FIFO pointers cross as Gray codes, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle_reg", "u_cfg.ack_toggle_reg"]
reason = "APB request and acknowledge toggles of the four-phase handshake into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.*", "u_fifo.flush_ack_reg"]
to = ["u_fifo.u_need_sync.*", "u_fifo.u_request_sync.*", "u_fifo.u_ack_sync.*"]
reason = "flush request, acknowledge and readout-reset notice of the FIFO flush handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.*"]
to = ["u_switch.u_select_a.*", "u_switch.u_select_b.*", "u_tx.u_ro_en_sync.*"]
reason = "rate select and readout enable, static configuration bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync_q_reg"]
to = ["u_apb.u_core_sync.*"]
reason = "the APB slave learns that the core is in reset, to answer with PSLVERR"

# data held under a handshake

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write_reg", "u_apb.req_addr*", "u_apb.req_wdata*"]
gated_by = ["u_cfg.u_req_sync.*"]
reason = "held by the APB slave while its request is open and taken once the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.*"]
to = ["u_apb.prdata*", "u_apb.pslverr_reg"]
gated_by = ["u_apb.u_ack_sync.*"]
reason = "read data and error are held while the acknowledge is open and taken once the synchronized acknowledge toggle changes"
