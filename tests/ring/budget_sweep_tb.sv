module budget_sweep_tb;
  import icecap_l1b_pkg::*;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                clu_strobe = 1'b0;
  logic                                fc_l1a = 1'b0;
  logic                                crossing;
  logic                                crossing_l1a;
  logic                                crossing_bcr;
  logic                                crossing_ecr;
  logic                                slot_r1;
  logic [INDEX_BITS-1:0]               ring_index;
  logic [NUMBER_BITS-1:0]              crossing_number;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] clusters = '0;
  logic [COUNT_BITS-1:0]               count = '0;
  logic [START_BITS-1:0]               ring_tail;
  logic                                table_read;
  logic [ROW_BITS-1:0]                 table_read_address;
  logic [TABLE_BITS-1:0]               trail_word;
  logic                                table_write;
  logic [ROW_BITS-1:0]                 table_address;
  logic [TABLE_BITS-1:0]               table_word;
  logic [NBANKS-1:0]                   bank_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]     bank_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]    bank_word;
  logic                                ev_dropped;
  logic                                ev_truncated;
  logic                                head_valid;
  logic                                head_no_data;
  logic [TABLE_BITS-1:0]               head_table_word;
  logic [INDEX_BITS-1:0]               head_select;
  logic                                release_head = 1'b0;
  logic [9:0]                          latency;
  int                                  drops;
  int                                  crossings;
  int                                  errors = 0;

  slot_sequencer u_seq (
    .clk (clk),
    .rst_n (rst_n),
    .clu_strobe (clu_strobe),
    .fc_l1a (fc_l1a),
    .fc_bcr (1'b0),
    .fc_ecr (1'b0),
    .crossing (crossing),
    .crossing_l1a (crossing_l1a),
    .crossing_bcr (crossing_bcr),
    .crossing_ecr (crossing_ecr),
    .slot_r1 (slot_r1),
    .ring_index (ring_index),
    .crossing_number (crossing_number),
    .xtag (),
    .fc_phase ()
  );

  ring_writer u_writer (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .crossing (crossing),
    .crossing_valid (slot_r1),
    .clusters (clusters),
    .count (count),
    .truncated (1'b0),
    .ring_index (ring_index),
    .ring_tail (ring_tail),
    .ecc_test_mask ('0),
    .ecc_test_pending (1'b0),
    .ecc_test_cluster ('0),
    .ecc_test_used (),
    .bank_write (bank_write),
    .bank_row (bank_row),
    .bank_word (bank_word),
    .table_write (table_write),
    .table_address (table_address),
    .table_word (table_word),
    .ev_dropped (ev_dropped),
    .ev_truncated (ev_truncated)
  );

  pointer_table u_table (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .write (table_write),
    .write_address (table_address),
    .write_word (table_word),
    .read (table_read),
    .read_address (table_read_address),
    .read_word (trail_word)
  );

  trigger_match u_trig (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .crossing (crossing),
    .crossing_l1a (crossing_l1a),
    .crossing_bcr (crossing_bcr),
    .crossing_ecr (crossing_ecr),
    .slot_r1 (slot_r1),
    .ring_index (ring_index),
    .crossing_number (crossing_number),
    .cfg_trig_en (1'b1),
    .cfg_latency (latency[8:0]),
    .cfg_cap (COUNT_BITS'(NBANKS)),
    .table_read (table_read),
    .table_read_address (table_read_address),
    .trail_word (trail_word),
    .ring_tail (ring_tail),
    .head_valid (head_valid),
    .head_no_data (head_no_data),
    .head_table_word (head_table_word),
    .head_select (head_select),
    .head_number (),
    .head_cap (),
    .head_event (),
    .head_latency (),
    .release_head (release_head),
    .holding (1'b0),
    .ev_lost_trigger ()
  );

  always #1 clk = !clk;

  always @(posedge clk) begin
    if (ev_dropped) drops <= drops + 1;
  end

  // one crossing in three cycles, full crossings of NBANKS clusters
  task automatic next_crossing(input bit trigger);
    @(negedge clk);
    clu_strobe = 1'b1;
    fc_l1a = trigger;
    @(negedge clk);
    clu_strobe = 1'b0;
    fc_l1a = 1'b0;
    count = COUNT_BITS'(NBANKS);
    @(negedge clk);
    crossings++;
  endtask

  // A trigger waits W crossings: its reads are issued in cycle 0 of crossing
  // k + W, ahead of that crossing's drop decision.
  task automatic run(input int wait_crossings, output int dropped, output int no_data);
    int trigger_index;
    rst_n = 1'b0;
    drops = 0;
    crossings = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (latency + 40) next_crossing(1'b0);
    dropped = drops;
    if (dropped != 0) begin
      $display("MISMATCH %0d crossings dropped from reset to the trigger", dropped);
      errors++;
    end
    next_crossing(1'b1);
    trigger_index = crossings;
    while (!head_valid) @(negedge clk);
    no_data = head_no_data;
    if (head_select !== INDEX_BITS'(trigger_index - 1 - latency)) begin
      $display("MISMATCH selected crossing %0d", head_select);
      errors++;
    end
    repeat (wait_crossings - 1) next_crossing(1'b0);
    @(negedge clk);
    clu_strobe = 1'b1;
    @(negedge clk);
    clu_strobe = 1'b0;
    release_head = 1'b1;
    @(negedge clk);
    release_head = 1'b0;
    crossings++;
    repeat (latency + 40) next_crossing(1'b0);
    dropped = drops - dropped;
  endtask

  initial begin
    int dropped;
    int no_data;
    int reset_drops;
    int first_drop;
    int fitting;
    first_drop = 0;
    latency = 500;
    fitting = (NBANKS * 512 - 2) / NBANKS - int'(latency);
    for (int wait_crossings = 1; wait_crossings <= 14; wait_crossings++) begin
      run(wait_crossings, dropped, no_data);
      $display("NBANKS %0d latency %0d wait %0d crossings: %0d dropped%s", NBANKS, latency, wait_crossings, dropped,
               no_data ? " (no data)" : "");
      if (dropped != 0 && first_drop == 0) first_drop = wait_crossings;
      if (dropped != (wait_crossings > fitting ? wait_crossings - fitting : 0)) errors++;
    end
    $display("budget at NBANKS %0d latency %0d: waits up to %0d crossings fit, %0d is the first that drops, %0d errors",
             NBANKS, latency, fitting, first_drop, errors);
    if (errors == 0 && first_drop == fitting + 1) $display("SWEEP PASS");
    else $display("SWEEP FAIL");
    $finish;
  end

endmodule
