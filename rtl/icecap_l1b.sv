module icecap_l1b
  import icecap_l1b_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic [119:0]  clu_data,
  input  logic [7:0]    clu_valid,
  input  logic          clu_ovf,
  input  logic          clu_strobe,
  output logic [8:0]    xtag,
  input  logic          fc_l1a,
  input  logic          fc_bcr,
  input  logic          fc_ecr,
  output logic          fc_phase,

  input  logic          clk_rd640,
  input  logic          clk_rd320,
  input  logic          rst_rd_n,
  output logic          ro_clk,
  output logic [7:0]    ro_data,
  output logic          ro_k,

  input  logic          pclk,
  input  logic          presetn,
  input  logic [7:0]    paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // clocks and resets
  logic                                   shift_select;
  logic                                   core_clock;
  logic                                   apb_clock;
  logic                                   rd640_clock;
  logic                                   rd320_clock;
  logic                                   switched_clock;
  logic                                   readout_clock;
  logic                                   core_reset_n;
  logic                                   readout_reset_n;
  logic                                   apb_reset_n;
  logic                                   rate_reset_n;
  logic                                   switch640_reset_n;
  logic                                   switch320_reset_n;

  // configuration and status
  logic                                   cfg_trig_en;
  logic                                   cfg_ro_en;
  logic [LATENCY_BITS-1:0]                cfg_latency;
  logic [COUNT_BITS-1:0]                  cfg_cap;
  logic                                   cfg_rate;
  logic [WORD_BITS-1:0]                   ecc_test_mask;
  logic                                   ecc_test_pending;
  logic                                   ecc_test_used;
  logic [SLOT_BITS-1:0]                   ecc_test_cluster;
  logic                                   triggers_busy;
  logic                                   ev_dropped;
  logic                                   ev_lost_trigger;
  logic                                   ev_truncated;
  logic [3:0]                             ev_ecc_corrected;
  logic [3:0]                             ev_ecc_uncorrectable;
  logic [3:0]                             ev_tag_mismatch;
  logic                                   ev_flush_loss;
  logic                                   trigger_latency_valid;
  logic [STAMP_BITS-1:0]                  trigger_latency;

  // APB handshake
  logic                                   req_toggle;
  logic [7:0]                             req_addr;
  logic                                   req_write;
  logic [31:0]                            req_wdata;
  logic                                   ack_toggle;
  logic [31:0]                            ack_rdata;
  logic                                   ack_err;

  // crossings
  logic                                   crossing;
  logic                                   crossing_l1a;
  logic                                   crossing_bcr;
  logic                                   crossing_ecr;
  logic                                   slot_r1;
  logic [INDEX_BITS-1:0]                  ring_index;
  logic [NUMBER_BITS-1:0]                 crossing_number;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]    clusters;
  logic [COUNT_BITS-1:0]                  cluster_count;
  logic                                   truncated;

  // ring and table
  logic [START_BITS-1:0]                  ring_tail;
  logic [NBANKS-1:0]                      bank_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]        bank_write_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]       bank_word;
  logic [NBANKS-1:0]                      bank_read;
  logic [NBANKS-1:0][ROW_BITS-1:0]        bank_read_row;
  logic [INDEX_BITS-1:0]                  bank_tag;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]    lane_cluster;
  logic [NBANKS-1:0]                      lane_corrected;
  logic [NBANKS-1:0]                      lane_uncorrectable;
  logic [NBANKS-1:0]                      lane_mismatch;
  logic                                   table_write;
  logic [ROW_BITS-1:0]                    table_write_address;
  logic [TABLE_BITS-1:0]                  table_write_word;
  logic                                   table_read;
  logic [ROW_BITS-1:0]                    table_read_address;
  logic [TABLE_BITS-1:0]                  trail_word;

  // queue, gather and builder
  logic                                   head_valid;
  logic                                   head_no_data;
  logic [TABLE_BITS-1:0]                  head_table_word;
  logic [INDEX_BITS-1:0]                  head_select;
  logic [NUMBER_BITS-1:0]                 head_number;
  logic [COUNT_BITS-1:0]                  head_cap;
  logic [EVENT_BITS-1:0]                  head_event;
  logic [STAMP_BITS-1:0]                  head_latency;
  logic                                   release_head;
  logic                                   holding;
  logic                                   fetch;
  logic [START_BITS-1:0]                  fetch_start;
  logic [COUNT_BITS-1:0]                  fetch_words;
  logic [INDEX_BITS-1:0]                  fetch_tag;
  logic                                   issued;
  logic                                   words_valid;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]    word_cluster;
  logic [NBANKS-1:0]                      word_error;
  logic [NBANKS-1:0]                      word_corrected;

  // FIFO
  logic                                   wr_en;
  logic [WORD_BITS-1:0]                   wr_data;
  logic [8:0]                             wr_free;
  logic                                   wr_flushing;
  logic                                   wr_packet_open;
  logic [8:0]                             rd_avail;
  logic                                   rd_en;
  logic [WORD_BITS-1:0]                   rd_data;
  logic                                   rd_stop;
  logic                                   rd_idle;

  // test clock muxes
  assign shift_select = scan_mode && scan_en;

  clock_mux u_core_tmux (
    .clk0 (clk_core),
    .clk1 (scan_clk),
    .sel  (shift_select),
    .clk  (core_clock)
  );

  clock_mux u_pclk_tmux (
    .clk0 (pclk),
    .clk1 (scan_clk),
    .sel  (shift_select),
    .clk  (apb_clock)
  );

  clock_mux u_rd640_tmux (
    .clk0 (clk_rd640),
    .clk1 (scan_clk),
    .sel  (shift_select),
    .clk  (rd640_clock)
  );

  clock_mux u_rd320_tmux (
    .clk0 (clk_rd320),
    .clk1 (scan_clk),
    .sel  (shift_select),
    .clk  (rd320_clock)
  );

  // readout rate switch
  clock_switch u_switch (
    .clk_a   (rd640_clock),
    .clk_b   (rd320_clock),
    .rst_a_n (switch640_reset_n),
    .rst_b_n (switch320_reset_n),
    .sel     (cfg_rate),
    .clk_out (switched_clock)
  );

  // In test mode the readout tree takes the 640 input leg, so shifted switch
  // enables never stop it.
  clock_mux u_ro_tmux (
    .clk0 (switched_clock),
    .clk1 (rd640_clock),
    .sel  (scan_mode),
    .clk  (readout_clock)
  );

  assign ro_clk = readout_clock;

  // reset synchronizers
  reset_sync u_rst_core (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .bypass    (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rst_rd (
    .clk       (readout_clock),
    .rst_in_n  (rst_rd_n),
    .bypass    (scan_mode),
    .rst_out_n (readout_reset_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_clock),
    .rst_in_n  (presetn),
    .bypass    (scan_mode),
    .rst_out_n (apb_reset_n)
  );

  reset_sync u_rst_rate (
    .clk       (core_clock),
    .rst_in_n  (presetn),
    .bypass    (scan_mode),
    .rst_out_n (rate_reset_n)
  );

  reset_sync u_rst_sw640 (
    .clk       (rd640_clock),
    .rst_in_n  (rst_rd_n),
    .bypass    (scan_mode),
    .rst_out_n (switch640_reset_n)
  );

  reset_sync u_rst_sw320 (
    .clk       (rd320_clock),
    .rst_in_n  (rst_rd_n),
    .bypass    (scan_mode),
    .rst_out_n (switch320_reset_n)
  );

  // crossings and fast commands
  slot_sequencer u_seq (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .clu_strobe   (clu_strobe),
    .fc_l1a       (fc_l1a),
    .fc_bcr       (fc_bcr),
    .fc_ecr       (fc_ecr),
    .crossing     (crossing),
    .crossing_l1a (crossing_l1a),
    .crossing_bcr (crossing_bcr),
    .crossing_ecr (crossing_ecr),
    .slot_r1      (slot_r1),
    .ring_index      (ring_index),
    .crossing_number (crossing_number),
    .xtag         (xtag),
    .fc_phase     (fc_phase)
  );

  intake u_intake (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clu_data  (clu_data),
    .clu_valid (clu_valid),
    .clu_strobe (clu_strobe),
    .clu_ovf   (clu_ovf),
    .crossing  (crossing),
    .clusters  (clusters),
    .count     (cluster_count),
    .truncated (truncated)
  );

  // ring write
  ring_writer u_writer (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .crossing         (crossing),
    .crossing_valid   (slot_r1),
    .clusters         (clusters),
    .count            (cluster_count),
    .truncated        (truncated),
    .ring_index       (ring_index),
    .ring_tail        (ring_tail),
    .ecc_test_mask    (ecc_test_mask),
    .ecc_test_pending (ecc_test_pending),
    .ecc_test_cluster (ecc_test_cluster),
    .ecc_test_used    (ecc_test_used),
    .bank_write       (bank_write),
    .bank_row         (bank_write_row),
    .bank_word        (bank_word),
    .table_write      (table_write),
    .table_address    (table_write_address),
    .table_word       (table_write_word),
    .ev_dropped       (ev_dropped),
    .ev_truncated     (ev_truncated)
  );

  for (genvar bank = 0; bank < NBANKS; bank++) begin : g_slice
    bank_slice u_slice (
      .clk           (core_clock),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .write         (bank_write[bank]),
      .write_row     (bank_write_row[bank]),
      .write_word    (bank_word[bank]),
      .read          (bank_read[bank]),
      .read_row      (bank_read_row[bank]),
      .read_tag      (bank_tag),
      .cluster       (lane_cluster[bank]),
      .corrected     (lane_corrected[bank]),
      .uncorrectable (lane_uncorrectable[bank]),
      .tag_mismatch  (lane_mismatch[bank])
    );
  end

  pointer_table u_table (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write         (table_write),
    .write_address (table_write_address),
    .write_word    (table_write_word),
    .read          (table_read),
    .read_address  (table_read_address),
    .read_word     (trail_word)
  );

  // triggers
  trigger_match u_trig (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .crossing           (crossing),
    .crossing_l1a       (crossing_l1a),
    .crossing_bcr       (crossing_bcr),
    .crossing_ecr       (crossing_ecr),
    .slot_r1            (slot_r1),
    .ring_index         (ring_index),
    .crossing_number    (crossing_number),
    .cfg_trig_en        (cfg_trig_en),
    .cfg_latency        (cfg_latency),
    .cfg_cap            (cfg_cap),
    .triggers_busy      (triggers_busy),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .trail_word         (trail_word),
    .ring_tail          (ring_tail),
    .head_valid         (head_valid),
    .head_no_data       (head_no_data),
    .head_table_word    (head_table_word),
    .head_select        (head_select),
    .head_number        (head_number),
    .head_cap           (head_cap),
    .head_event         (head_event),
    .head_latency       (head_latency),
    .release_head       (release_head),
    .holding            (holding),
    .ev_lost_trigger    (ev_lost_trigger)
  );

  read_gather u_gather (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .fetch                (fetch),
    .fetch_start          (fetch_start),
    .fetch_words          (fetch_words),
    .fetch_tag            (fetch_tag),
    .slot_r1              (slot_r1),
    .issued               (issued),
    .bank_read            (bank_read),
    .bank_row             (bank_read_row),
    .bank_tag             (bank_tag),
    .lane_cluster         (lane_cluster),
    .lane_corrected       (lane_corrected),
    .lane_uncorrectable   (lane_uncorrectable),
    .lane_mismatch        (lane_mismatch),
    .words_valid          (words_valid),
    .word_cluster         (word_cluster),
    .word_error           (word_error),
    .word_corrected       (word_corrected),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .ev_tag_mismatch      (ev_tag_mismatch)
  );

  packet_builder u_builder (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_no_data          (head_no_data),
    .head_table_word       (head_table_word),
    .head_select           (head_select),
    .head_number           (head_number),
    .head_cap              (head_cap),
    .head_event            (head_event),
    .head_latency          (head_latency),
    .release_head          (release_head),
    .holding               (holding),
    .fetch                 (fetch),
    .fetch_start           (fetch_start),
    .fetch_words           (fetch_words),
    .fetch_tag             (fetch_tag),
    .issued                (issued),
    .words_valid           (words_valid),
    .word_cluster          (word_cluster),
    .word_error            (word_error),
    .word_corrected        (word_corrected),
    .wr_free               (wr_free),
    .wr_flushing           (wr_flushing),
    .wr_en                 (wr_en),
    .wr_data               (wr_data),
    .wr_packet_open        (wr_packet_open),
    .trigger_latency_valid (trigger_latency_valid),
    .trigger_latency       (trigger_latency)
  );

  // readout
  readout_fifo u_fifo (
    .clk_wr         (core_clock),
    .rst_wr_n       (core_reset_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_free        (wr_free),
    .wr_flushing    (wr_flushing),
    .ev_flush_loss  (ev_flush_loss),
    .wr_packet_open (wr_packet_open),
    .clk_rd         (readout_clock),
    .rst_rd_n       (readout_reset_n),
    .rd_avail       (rd_avail),
    .rd_en          (rd_en),
    .rd_data        (rd_data),
    .rd_stop        (rd_stop),
    .rd_idle        (rd_idle)
  );

  readout_tx u_tx (
    .clk_rd   (readout_clock),
    .rst_rd_n (readout_reset_n),
    .ro_en    (cfg_ro_en),
    .rd_avail (rd_avail),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_stop  (rd_stop),
    .rd_idle  (rd_idle),
    .ro_data  (ro_data),
    .ro_k     (ro_k)
  );

  // registers
  apb_slave u_apb (
    .pclk            (apb_clock),
    .rst_n           (apb_reset_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_in_reset_n (core_reset_n),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err)
  );

  config_regs u_cfg (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .rate_rst_n            (rate_reset_n),
    .apb_rst_n             (presetn),
    .scan_en               (scan_en),
    .req_toggle            (req_toggle),
    .req_addr              (req_addr),
    .req_write             (req_write),
    .req_wdata             (req_wdata),
    .ack_toggle            (ack_toggle),
    .ack_rdata             (ack_rdata),
    .ack_err               (ack_err),
    .cfg_trig_en           (cfg_trig_en),
    .cfg_ro_en             (cfg_ro_en),
    .cfg_latency           (cfg_latency),
    .cfg_cap               (cfg_cap),
    .cfg_rate              (cfg_rate),
    .ecc_test_mask         (ecc_test_mask),
    .ecc_test_pending      (ecc_test_pending),
    .ecc_test_used         (ecc_test_used),
    .ecc_test_cluster      (ecc_test_cluster),
    .triggers_busy         (triggers_busy),
    .ev_dropped            (ev_dropped),
    .ev_lost_trigger       (ev_lost_trigger),
    .ev_truncated          (ev_truncated),
    .ev_ecc_corrected      (ev_ecc_corrected),
    .ev_ecc_uncorrectable  (ev_ecc_uncorrectable),
    .ev_tag_mismatch       (ev_tag_mismatch),
    .ev_flush_loss         (ev_flush_loss),
    .trigger_latency_valid (trigger_latency_valid),
    .trigger_latency       (trigger_latency)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
