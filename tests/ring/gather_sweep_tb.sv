module gather_sweep_tb;
  import icecap_l1b_pkg::*;

  localparam int ENTRIES = NBANKS * 512;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                fetch = 1'b0;
  logic [START_BITS-1:0]               fetch_start = '0;
  logic [COUNT_BITS-1:0]               fetch_words = '0;
  logic [INDEX_BITS-1:0]               fetch_tag = '0;
  logic                                slot_r1 = 1'b0;
  logic                                issued;
  logic [NBANKS-1:0]                   bank_read;
  logic [NBANKS-1:0][ROW_BITS-1:0]     bank_row;
  logic [INDEX_BITS-1:0]               bank_tag;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] lane_cluster;
  logic [NBANKS-1:0]                   lane_corrected;
  logic [NBANKS-1:0]                   lane_uncorrectable;
  logic [NBANKS-1:0]                   lane_mismatch;
  logic                                words_valid;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] word_cluster;
  logic [NBANKS-1:0]                   word_error;
  logic [NBANKS-1:0]                   word_corrected;
  logic [3:0]                          ev_ecc_corrected;
  logic [3:0]                          ev_ecc_uncorrectable;
  logic [3:0]                          ev_tag_mismatch;

  int errors = 0;
  int cases = 0;
  int bank_wraps = 0;
  int ring_wraps = 0;
  int phase = 0;

  read_gather u_gather (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fetch                (fetch),
    .fetch_start          (fetch_start),
    .fetch_words          (fetch_words),
    .fetch_tag            (fetch_tag),
    .slot_r1              (slot_r1),
    .issued               (issued),
    .bank_read            (bank_read),
    .bank_row             (bank_row),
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

  always #1 clk = !clk;

  // slot R1 in every third cycle
  always @(posedge clk) begin
    phase <= (phase + 1) % 3;
    slot_r1 <= phase == 0;
  end

  // ring contents of the direct model, entry e in bank e mod NBANKS at row e / NBANKS
  function automatic logic [CLUSTER_BITS-1:0] content(input int entry);
    return CLUSTER_BITS'(entry) ^ 15'h2A51;
  endfunction

  function automatic logic [2:0] flags(input int entry);
    return 3'(entry ^ (entry >> 3) ^ (entry >> 7));
  endfunction

  // each bank answers the row last addressed to it
  always_comb begin
    for (int bank = 0; bank < NBANKS; bank++) begin
      lane_cluster[bank] = content(int'(bank_row[bank]) * NBANKS + bank);
      {lane_corrected[bank], lane_uncorrectable[bank], lane_mismatch[bank]} = flags(int'(bank_row[bank]) * NBANKS + bank);
    end
  end

  task automatic fail(input string what, input int start, input int words);
    errors++;
    if (errors <= 20) $display("MISMATCH %s: start entry %0d words %0d", what, start, words);
    if (errors == 20) begin
      $display("SWEEP FAIL");
      $finish;
    end
  endtask

  task automatic gather(input int start, input int words);
    logic [NBANKS-1:0] want_read;
    logic [NBANKS-1:0][ROW_BITS-1:0] want_row;
    int entry;
    int corrected_total;
    int uncorrectable_total;
    int mismatch_total;
    logic [2:0] flag;
    want_read = '0;
    want_row = '0;
    corrected_total = 0;
    uncorrectable_total = 0;
    mismatch_total = 0;
    for (int slot = 0; slot < words; slot++) begin
      entry = (start + slot) % ENTRIES;
      want_read[entry % NBANKS] = 1'b1;
      want_row[entry % NBANKS] = ROW_BITS'(entry / NBANKS);
      if (entry % NBANKS < start % NBANKS) bank_wraps++;
      if (entry < start) ring_wraps++;
    end
    @(negedge clk);
    fetch = 1'b1;
    fetch_start = {ROW_BITS'(start / NBANKS), PAIR_BITS'((start % NBANKS) / 2)};
    fetch_words = COUNT_BITS'(words);
    fetch_tag = INDEX_BITS'($urandom);
    @(negedge clk);
    fetch = 1'b0;
    while (!issued) @(negedge clk);
    @(negedge clk);
    if (bank_read !== want_read) fail("bank_read", start, words);
    for (int bank = 0; bank < NBANKS; bank++) begin
      if (want_read[bank] && bank_row[bank] !== want_row[bank]) fail("bank_row", start, words);
    end
    if (bank_tag !== fetch_tag) fail("bank_tag", start, words);
    while (!words_valid) @(negedge clk);
    for (int slot = 0; slot < words; slot++) begin
      entry = (start + slot) % ENTRIES;
      flag = flags(entry);
      if (word_cluster[slot] !== content(entry)) fail("word_cluster", start, words);
      if (word_corrected[slot] !== flag[2]) fail("word_corrected", start, words);
      if (word_error[slot] !== (flag[1] | flag[0])) fail("word_error", start, words);
      corrected_total += flag[2];
      uncorrectable_total += flag[1];
      mismatch_total += flag[0];
    end
    @(negedge clk);
    if (ev_ecc_corrected !== 4'(corrected_total)) fail("ev_ecc_corrected", start, words);
    if (ev_ecc_uncorrectable !== 4'(uncorrectable_total)) fail("ev_ecc_uncorrectable", start, words);
    if (ev_tag_mismatch !== 4'(mismatch_total)) fail("ev_tag_mismatch", start, words);
    cases++;
  endtask

  // every start pair and every count 1 to NBANKS
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int start = 0; start < ENTRIES; start += 2) begin
      for (int words = 1; words <= NBANKS; words++) begin
        gather(start, words);
      end
    end
    $display("gather sweep at NBANKS %0d: %0d reads, %0d entries wrapped to bank 0, %0d wrapped to row 0, %0d errors",
             NBANKS, cases, bank_wraps, ring_wraps, errors);
    if (errors == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL");
    $finish;
  end

endmodule
