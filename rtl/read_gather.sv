module read_gather
  import icecap_l1b_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  fetch,
  input  logic [START_BITS-1:0]                 fetch_start,
  input  logic [COUNT_BITS-1:0]                 fetch_words,
  input  logic [INDEX_BITS-1:0]                 fetch_tag,
  input  logic                                  slot_r1,
  output logic                                  issued,

  output logic [NBANKS-1:0]                     bank_read,
  output logic [NBANKS-1:0][ROW_BITS-1:0]       bank_row,
  output logic [INDEX_BITS-1:0]                 bank_tag,

  input  logic [NBANKS-1:0][CLUSTER_BITS-1:0]   lane_cluster,
  input  logic [NBANKS-1:0]                     lane_corrected,
  input  logic [NBANKS-1:0]                     lane_uncorrectable,
  input  logic [NBANKS-1:0]                     lane_mismatch,

  output logic                                  words_valid,
  output logic [NBANKS-1:0][CLUSTER_BITS-1:0]   word_cluster,
  output logic [NBANKS-1:0]                     word_error,
  output logic [NBANKS-1:0]                     word_corrected,

  output logic [3:0]                            ev_ecc_corrected,
  output logic [3:0]                            ev_ecc_uncorrectable,
  output logic [3:0]                            ev_tag_mismatch
);

  // hub, pin, macro, macro output and decode registers
  localparam int RETURN_DELAY = 5;

  logic                                 pending;
  logic [ROW_BITS-1:0]                  start_row;
  logic [PAIR_BITS-1:0]                 start_pair;
  logic [COUNT_BITS-1:0]                words;
  logic [INDEX_BITS-1:0]                tag;
  logic [NBANKS-1:0]                    lane_read;
  logic [NBANKS-1:0][ROW_BITS-1:0]      lane_row;
  logic                                 command_clock;
  logic                                 issue_clock;
  logic [RETURN_DELAY:1]                in_flight;
  logic                                 return_clock;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]  return_cluster;
  logic [NBANKS-1:0]                    return_corrected;
  logic [NBANKS-1:0]                    return_uncorrectable;
  logic [NBANKS-1:0]                    return_mismatch;
  logic [NBANKS-1:0]                    word_used;
  logic [NBANKS-1:0]                    word_uncorrectable;
  logic [NBANKS-1:0]                    word_mismatch;
  logic                                 event_clock;

  function automatic logic [3:0] ones(input logic [NBANKS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < NBANKS; bit_index++) begin
      total = total + 4'(bits[bit_index]);
    end
    return total;
  endfunction

  // command from the packet builder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      assert ((fetch && (pending || in_flight != '0)) !== 1'b1);
      if (fetch) begin
        pending <= 1'b1;
      end else if (issued) begin
        pending <= 1'b0;
      end
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    {start_row, start_pair} <= fetch_start;
    words <= fetch_words;
    tag <= fetch_tag;
  end

  // The bank write of a crossing reaches the macros three cycles after its
  // strobe, so a read issued in slot R1 would meet it there.
  assign issued = pending && !slot_r1;

  // bank reads of one crossing
  always_comb begin
    lane_read = '0;
    lane_row = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (start_pair == PAIR_BITS'(pair)) begin
        for (int bank = 0; bank < NBANKS; bank++) begin
          lane_read[bank] = COUNT_BITS'((bank + NBANKS - 2 * pair) % NBANKS) < words;
          lane_row[bank] = start_row + ROW_BITS'(bank < 2 * pair);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= issued ? lane_read : '0;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gclk        (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    bank_row <= lane_row;
    bank_tag <= tag;
  end

  // return timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      words_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[RETURN_DELAY-1:1], issued};
      words_valid <= in_flight[RETURN_DELAY];
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (in_flight[RETURN_DELAY]),
    .test_enable (scan_en),
    .gclk        (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_cluster <= lane_cluster;
    return_corrected <= lane_corrected;
    return_uncorrectable <= lane_uncorrectable;
    return_mismatch <= lane_mismatch;
  end

  // rotation back to cluster order
  always_comb begin
    word_cluster = '0;
    word_corrected = '0;
    word_uncorrectable = '0;
    word_mismatch = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (start_pair == PAIR_BITS'(pair)) begin
        for (int slot = 0; slot < NBANKS; slot++) begin
          word_cluster[slot] = return_cluster[(slot + 2 * pair) % NBANKS];
          word_corrected[slot] = return_corrected[(slot + 2 * pair) % NBANKS];
          word_uncorrectable[slot] = return_uncorrectable[(slot + 2 * pair) % NBANKS];
          word_mismatch[slot] = return_mismatch[(slot + 2 * pair) % NBANKS];
        end
      end
    end
  end

  assign word_error = word_uncorrectable | word_mismatch;

  // status events of read words
  always_comb begin
    for (int slot = 0; slot < NBANKS; slot++) begin
      word_used[slot] = COUNT_BITS'(slot) < words;
    end
  end

  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (!rst_n || words_valid || ev_ecc_corrected != '0 || ev_ecc_uncorrectable != '0 || ev_tag_mismatch != '0),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      ev_ecc_corrected <= '0;
      ev_ecc_uncorrectable <= '0;
      ev_tag_mismatch <= '0;
    end else if (words_valid) begin
      ev_ecc_corrected <= ones(word_corrected & word_used);
      ev_ecc_uncorrectable <= ones(word_uncorrectable & word_used);
      ev_tag_mismatch <= ones(word_mismatch & word_used);
    end else begin
      ev_ecc_corrected <= '0;
      ev_ecc_uncorrectable <= '0;
      ev_tag_mismatch <= '0;
    end
  end

endmodule
