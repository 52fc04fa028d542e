module writer_sweep_tb;
  import icecap_l1b_pkg::*;

  localparam int ENTRIES = NBANKS * 512;
  localparam int RING_PAIRS = ENTRIES / 2;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                crossing = 1'b0;
  logic                                crossing_valid = 1'b0;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] clusters = '0;
  logic [COUNT_BITS-1:0]               count = '0;
  logic                                truncated = 1'b0;
  logic [INDEX_BITS-1:0]               ring_index = '0;
  logic [START_BITS-1:0]               ring_tail = '0;
  logic [WORD_BITS-1:0]                ecc_test_mask = '0;
  logic                                ecc_test_pending = 1'b0;
  logic [SLOT_BITS-1:0]                ecc_test_cluster = '0;
  logic                                ecc_test_used;
  logic [NBANKS-1:0]                   bank_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]     bank_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]    bank_word;
  logic                                table_write;
  logic [ROW_BITS-1:0]                 table_address;
  logic [TABLE_BITS-1:0]               table_word;
  logic                                ev_dropped;
  logic                                ev_truncated;

  int pointer;
  longint cases;
  longint stored_cases;
  longint dropped_cases;
  longint wrapped_cases;
  longint row_wrap_cases;
  int errors;

  ring_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .crossing         (crossing),
    .crossing_valid   (crossing_valid),
    .clusters         (clusters),
    .count            (count),
    .truncated        (truncated),
    .ring_index       (ring_index),
    .ring_tail        (ring_tail),
    .ecc_test_mask    (ecc_test_mask),
    .ecc_test_pending (ecc_test_pending),
    .ecc_test_cluster (ecc_test_cluster),
    .ecc_test_used    (ecc_test_used),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_word        (bank_word),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_word       (table_word),
    .ev_dropped       (ev_dropped),
    .ev_truncated     (ev_truncated)
  );

  always #1 clk = !clk;

  function automatic logic [START_BITS-1:0] start_of(input int entry);
    return {ROW_BITS'(entry / NBANKS), PAIR_BITS'((entry % NBANKS) / 2)};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s: pointer %0d count %0d tail %0d", what, pointer, count, ring_tail);
    end
    if (errors == 20) begin
      $display("SWEEP FAIL");
      $finish;
    end
  endtask

  // one crossing with the tail d pairs ahead of the pointer and c clusters
  task automatic send_crossing(input int distance, input int clusters_in);
    int tail;
    int free_room;
    int rounded;
    bit fits;
    logic [NBANKS-1:0] want_write;
    logic [NBANKS-1:0][ROW_BITS-1:0] want_row;
    logic [NBANKS-1:0][WORD_BITS-1:0] want_word;
    int entry;
    tail = (pointer + 2 * distance) % ENTRIES;
    @(negedge clk);
    crossing = 1'b1;
    ring_index = ring_index + 1'b1;
    count = COUNT_BITS'(clusters_in);
    truncated = $urandom_range(1, 0);
    for (int slot = 0; slot < NBANKS; slot++) begin
      clusters[slot] = CLUSTER_BITS'($urandom);
    end
    ecc_test_pending = $urandom_range(3, 0) == 0;
    ecc_test_cluster = SLOT_BITS'($urandom_range(7, 0));
    ecc_test_mask = 32'(1) << $urandom_range(31, 0);
    ring_tail = start_of(tail);
    @(negedge clk);
    crossing = 1'b0;
    crossing_valid = 1'b1;
    free_room = (tail - pointer + ENTRIES) % ENTRIES;
    if (free_room == 0) begin
      free_room = ENTRIES;
    end
    rounded = clusters_in + clusters_in % 2;
    fits = rounded < free_room;
    want_write = '0;
    want_row = '0;
    want_word = '0;
    for (int slot = 0; slot < clusters_in; slot++) begin
      entry = (pointer + slot) % ENTRIES;
      if (fits) begin
        want_write[entry % NBANKS] = 1'b1;
        want_row[entry % NBANKS] = ROW_BITS'(entry / NBANKS);
        want_word[entry % NBANKS] = ecc_encode({ring_index, clusters[slot]})
          ^ ((ecc_test_pending && ecc_test_cluster == SLOT_BITS'(slot)) ? ecc_test_mask : '0);
      end
      if (fits && entry % NBANKS < pointer % NBANKS) begin
        wrapped_cases++;
      end
      if (fits && entry < pointer) begin
        row_wrap_cases++;
      end
    end
    @(negedge clk);
    crossing_valid = 1'b0;
    if (bank_write !== want_write) fail("bank_write");
    for (int bank = 0; bank < NBANKS; bank++) begin
      if (want_write[bank] && bank_row[bank] !== want_row[bank]) fail("bank_row");
      if (want_write[bank] && bank_word[bank] !== want_word[bank]) fail("bank_word");
    end
    if (table_write !== 1'b1) fail("table_write");
    if (table_address !== ring_index[ROW_BITS-1:0]) fail("table_address");
    if (table_word !== {truncated, fits ? count : COUNT_DROPPED, start_of(pointer)}) fail("table_word");
    if (ev_dropped !== !fits) fail("ev_dropped");
    if (ev_truncated !== (fits && truncated)) fail("ev_truncated");
    if (ecc_test_used !== (fits && ecc_test_pending && int'(ecc_test_cluster) < clusters_in)) fail("ecc_test_used");
    @(negedge clk);
    if (bank_write !== '0 || table_write !== 1'b0) fail("idle slot");
    cases++;
    if (fits) begin
      stored_cases++;
      pointer = (pointer + rounded) % ENTRIES;
    end else begin
      dropped_cases++;
    end
  endtask

  // Every pointer pair, every tail pair and every count 0 to NBANKS meet once:
  // a stored crossing walks the pointer round the ring, and the dropped tails
  // are tried at each place on the way.
  initial begin
    int rounded_pairs;
    int target;
    pointer = 0;
    errors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int clusters_in = 0; clusters_in <= NBANKS; clusters_in++) begin
      rounded_pairs = (clusters_in + 1) / 2;
      if (rounded_pairs == 0) begin
        for (int place = 0; place < RING_PAIRS; place++) begin
          for (int distance = 0; distance < RING_PAIRS; distance++) begin
            send_crossing(distance, 0);
          end
          send_crossing(0, 2);
        end
      end else begin
        for (int residue = 0; residue < rounded_pairs; residue++) begin
          for (int distance = 0; distance < RING_PAIRS; distance++) begin
            if (distance >= 1 && distance <= rounded_pairs) continue;
            for (int step = 0; step < RING_PAIRS / rounded_pairs; step++) begin
              for (int blocked = 1; blocked <= rounded_pairs; blocked++) begin
                if (distance == 0) send_crossing(blocked, clusters_in);
              end
              send_crossing(distance, clusters_in);
            end
          end
          send_crossing(0, 2);
        end
      end
      $display("count %0d done, %0d crossings so far, %0d errors", clusters_in, cases, errors);
    end
    $display("writer sweep at NBANKS %0d: %0d crossings, %0d stored, %0d dropped, %0d bank wraps, %0d ring wraps, %0d errors",
             NBANKS, cases, stored_cases, dropped_cases, wrapped_cases, row_wrap_cases, errors);
    if (errors == 0 && pointer % 2 == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL");
    $finish;
  end

endmodule
