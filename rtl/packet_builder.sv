module packet_builder
  import icecap_l1b_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  head_valid,
  input  logic                                  head_no_data,
  input  logic [TABLE_BITS-1:0]                 head_table_word,
  input  logic [INDEX_BITS-1:0]                 head_select,
  input  logic [NUMBER_BITS-1:0]                head_number,
  input  logic [COUNT_BITS-1:0]                 head_cap,
  input  logic [EVENT_BITS-1:0]                 head_event,
  input  logic [STAMP_BITS-1:0]                 head_latency,
  output logic                                  release_head,
  output logic                                  holding,

  output logic                                  fetch,
  output logic [START_BITS-1:0]                 fetch_start,
  output logic [COUNT_BITS-1:0]                 fetch_words,
  output logic [INDEX_BITS-1:0]                 fetch_tag,
  input  logic                                  issued,

  input  logic                                  words_valid,
  input  logic [NBANKS-1:0][CLUSTER_BITS-1:0]   word_cluster,
  input  logic [NBANKS-1:0]                     word_error,
  input  logic [NBANKS-1:0]                     word_corrected,

  input  logic [8:0]                            wr_free,
  input  logic                                  wr_flushing,
  output logic                                  wr_en,
  output logic [WORD_BITS-1:0]                  wr_data,
  output logic                                  wr_packet_open,

  output logic                                  trigger_latency_valid,
  output logic [STAMP_BITS-1:0]                 trigger_latency
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    WAIT,
    SEND
  } state_t;

  localparam int STAGED_BITS = CLUSTER_BITS + 2;

  state_t                              state;
  logic                                discard;
  logic [COUNT_BITS-1:0]               stored_count;
  logic                                dropped;
  logic                                no_data;
  logic [COUNT_BITS-1:0]               words;
  logic                                capped;
  logic [WORD_BITS-1:0]                header;
  logic                                room;
  logic                                start;
  logic                                empty_sent;
  logic [COUNT_BITS-1:0]               remaining;
  logic [SLOT_BITS-1:0]                position;
  logic                                header_written;
  logic                                write_next;
  logic                                write_clock;
  logic                                latency_clock;
  logic                                staging_clock;
  logic [NBANKS-1:0][STAGED_BITS-1:0]  staged;
  logic [STAGED_BITS-1:0]              next_word;
  logic [WORD_BITS-1:0]                cluster_word;

  // header of the queue head
  assign stored_count = head_table_word[TABLE_COUNT_LSB +: COUNT_BITS];
  assign no_data = head_no_data;
  assign dropped = !no_data && stored_count == COUNT_DROPPED;
  assign capped = !no_data && !dropped && stored_count > head_cap;

  always_comb begin
    if (no_data || dropped) begin
      words = '0;
    end else if (capped) begin
      words = head_cap;
    end else begin
      words = stored_count;
    end
  end

  always_comb begin
    header = '0;
    header[HEADER_MARK] = 1'b1;
    header[HEADER_TRUNCATED] = !no_data && head_table_word[TABLE_TRUNCATED];
    header[HEADER_DROPPED] = dropped;
    header[HEADER_NO_DATA] = no_data;
    header[HEADER_CAPPED] = capped;
    header[HEADER_COUNT_LSB +: COUNT_BITS] = words;
    header[HEADER_NUMBER_LSB +: NUMBER_BITS] = head_number;
    header[HEADER_EVENT_LSB +: EVENT_BITS] = head_event;
  end

  // The free count already includes every write but the one in the output
  // register, so that one is taken off here.
  assign room = {1'b0, wr_free} >= 10'(words) + 10'd1 + 10'(wr_en);
  assign start = state == IDLE && head_valid && !empty_sent && !wr_flushing && room;

  // An entry leaves the queue once its bank reads are issued. One without
  // words leaves in the cycle after its header, which keeps the release off
  // the header decision path, and the queue head is not used in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_sent <= 1'b0;
    end else begin
      empty_sent <= start && words == '0;
    end
  end

  assign release_head = empty_sent || issued;
  assign holding = state == WAIT || state == SEND;

  assign fetch = start && words != '0;
  assign fetch_start = head_table_word[TABLE_START_LSB +: START_BITS];
  assign fetch_words = words;
  assign fetch_tag = head_select;

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      position <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fetch) begin
            state <= FETCH;
            remaining <= words;
          end
        end
        FETCH: begin
          if (issued) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (words_valid) begin
            state <= SEND;
            position <= '0;
          end
        end
        SEND: begin
          position <= position + 1'b1;
          if (COUNT_BITS'(position) + 1'b1 == remaining) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A flush empties the FIFO under a packet in progress, so the rest of that
  // packet is not written. The bank reads still run to the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (state == IDLE) begin
      discard <= 1'b0;
    end else if (wr_flushing) begin
      discard <= 1'b1;
    end
  end

  assign wr_packet_open = state != IDLE && !discard;

  // cluster staging
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (words_valid),
    .test_enable (scan_en),
    .gclk        (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    for (int slot = 0; slot < NBANKS; slot++) begin
      staged[slot] <= {word_error[slot], word_corrected[slot], word_cluster[slot]};
    end
  end

  assign next_word = staged[position];

  always_comb begin
    cluster_word = '0;
    cluster_word[CLUSTER_ERROR] = next_word[STAGED_BITS-1];
    cluster_word[CLUSTER_CORRECTED] = next_word[STAGED_BITS-2];
    cluster_word[CLUSTER_LSB +: CLUSTER_BITS] = next_word[CLUSTER_BITS-1:0];
  end

  // FIFO write register
  // The FIFO takes the data only with wr_en, so it is loaded only then.
  assign write_next = start || (state == SEND && !discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      header_written <= 1'b0;
    end else begin
      wr_en <= write_next;
      header_written <= start;
    end
  end

  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (scan_en),
    .gclk        (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      trigger_latency <= '0;
    end else begin
      trigger_latency <= head_latency;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (start) begin
      wr_data <= header;
    end else begin
      wr_data <= cluster_word;
    end
  end

  // The FIFO drops writes while it flushes, and the latency figure follows.
  assign trigger_latency_valid = header_written && !wr_flushing;

endmodule
