module ring_writer
  import icecap_l1b_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  crossing,
  input  logic                                  crossing_valid,
  input  logic [NBANKS-1:0][CLUSTER_BITS-1:0]   clusters,
  input  logic [COUNT_BITS-1:0]                 count,
  input  logic                                  truncated,
  input  logic [INDEX_BITS-1:0]                 ring_index,
  input  logic [START_BITS-1:0]                 ring_tail,

  input  logic [WORD_BITS-1:0]                  ecc_test_mask,
  input  logic                                  ecc_test_pending,
  input  logic [SLOT_BITS-1:0]                  ecc_test_cluster,
  output logic                                  ecc_test_used,

  output logic [NBANKS-1:0]                     bank_write,
  output logic [NBANKS-1:0][ROW_BITS-1:0]       bank_row,
  output logic [NBANKS-1:0][WORD_BITS-1:0]      bank_word,

  output logic                                  table_write,
  output logic [ROW_BITS-1:0]                   table_address,
  output logic [TABLE_BITS-1:0]                 table_word,

  output logic                                  ev_dropped,
  output logic                                  ev_truncated
);

  localparam int NEED_BITS = 3;

  logic [ROW_BITS-1:0]                 pointer_row;
  logic [PAIR_BITS-1:0]                pointer_pair;
  logic [PAIRS:1][START_BITS-1:0]      pointer_ahead;
  logic [START_BITS-1:0]               pointer_next;
  logic [NEED_BITS-1:0]                pairs_needed;
  logic                                blocked;
  logic                                stored;
  logic                                apply_test;
  logic [NBANKS-1:0][WORD_BITS-1:0]    words;
  logic [NBANKS-1:0]                   lane_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]     lane_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]    lane_word;
  logic                                ahead_clock;
  logic                                pointer_clock;
  logic                                hub_clock;

  // pointer moved by whole pairs
  function automatic logic [START_BITS-1:0] advance(input logic [ROW_BITS-1:0] row,
                                                    input logic [PAIR_BITS-1:0] pair,
                                                    input int steps);
    logic [START_BITS-1:0] moved;
    int sum;
    sum = int'(pair) + steps;
    if (sum >= PAIRS) begin
      moved = {row + 1'b1, PAIR_BITS'(sum - PAIRS)};
    end else begin
      moved = {row, PAIR_BITS'(sum)};
    end
    return moved;
  endfunction

  // pointer one to PAIRS pairs ahead
  // The steps are taken in the accepted strobe's cycle, one cycle before the
  // write slot, which is the only cycle that reads them.
  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (crossing),
    .test_enable (scan_en),
    .gclk        (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    for (int step = 1; step <= PAIRS; step++) begin
      pointer_ahead[step] <= advance(pointer_row, pointer_pair, step);
    end
  end

  // drop rule
  assign pairs_needed = NEED_BITS'((count + 1'b1) >> 1);

  always_comb begin
    blocked = 1'b0;
    for (int step = 1; step <= PAIRS; step++) begin
      if (NEED_BITS'(step) <= pairs_needed && pointer_ahead[step] == ring_tail) begin
        blocked = 1'b1;
      end
    end
  end

  assign stored = !blocked;

  always_comb begin
    pointer_next = {pointer_row, pointer_pair};
    for (int step = 1; step <= PAIRS; step++) begin
      if (NEED_BITS'(step) == pairs_needed) begin
        pointer_next = pointer_ahead[step];
      end
    end
  end

  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || (crossing_valid && stored)),
    .test_enable (scan_en),
    .gclk        (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      pointer_row <= '0;
      pointer_pair <= '0;
    end else begin
      {pointer_row, pointer_pair} <= pointer_next;
    end
  end

  // The test pattern goes into the candidate word of the chosen cluster
  // whether or not the crossing is stored, so the drop decision stays off the
  // data path. It counts as used only when the word is stored.
  assign apply_test = ecc_test_pending && count > COUNT_BITS'(ecc_test_cluster);

  always_comb begin
    for (int slot = 0; slot < NBANKS; slot++) begin
      words[slot] = ecc_encode({ring_index, clusters[slot]});
      if (apply_test && ecc_test_cluster == SLOT_BITS'(slot)) begin
        words[slot] = words[slot] ^ ecc_test_mask;
      end
    end
  end

  // rotation to the bank lanes
  always_comb begin
    lane_write = '0;
    lane_row = '0;
    lane_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pointer_pair == PAIR_BITS'(pair)) begin
        for (int bank = 0; bank < NBANKS; bank++) begin
          lane_word[bank] = words[(bank + NBANKS - 2 * pair) % NBANKS];
          lane_write[bank] = stored && COUNT_BITS'((bank + NBANKS - 2 * pair) % NBANKS) < count;
          lane_row[bank] = pointer_row + ROW_BITS'(bank < 2 * pair);
        end
      end
    end
  end

  // hub registers
  clock_gate u_hub_gate (
    .clk         (clk),
    .enable      (crossing_valid),
    .test_enable (scan_en),
    .gclk        (hub_clock)
  );

  always_ff @(posedge hub_clock) begin
    bank_row <= lane_row;
    bank_word <= lane_word;
    table_address <= ring_index[ROW_BITS-1:0];
    table_word[TABLE_TRUNCATED] <= truncated;
    table_word[TABLE_START_LSB +: START_BITS] <= {pointer_row, pointer_pair};
    if (stored) begin
      table_word[TABLE_COUNT_LSB +: COUNT_BITS] <= count;
    end else begin
      table_word[TABLE_COUNT_LSB +: COUNT_BITS] <= COUNT_DROPPED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      table_write <= 1'b0;
      ev_dropped <= 1'b0;
      ev_truncated <= 1'b0;
      ecc_test_used <= 1'b0;
    end else begin
      bank_write <= crossing_valid ? lane_write : '0;
      table_write <= crossing_valid;
      ev_dropped <= crossing_valid && blocked;
      ev_truncated <= crossing_valid && stored && truncated;
      ecc_test_used <= crossing_valid && stored && apply_test;
    end
  end

endmodule
