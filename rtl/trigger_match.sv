module trigger_match
  import icecap_l1b_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     crossing,
  input  logic                     crossing_l1a,
  input  logic                     crossing_bcr,
  input  logic                     crossing_ecr,
  input  logic                     slot_r1,
  input  logic [INDEX_BITS-1:0]    ring_index,
  input  logic [NUMBER_BITS-1:0]   crossing_number,

  input  logic                     cfg_trig_en,
  input  logic [LATENCY_BITS-1:0]  cfg_latency,
  input  logic [COUNT_BITS-1:0]    cfg_cap,
  output logic                     triggers_busy,

  output logic                     table_read,
  output logic [ROW_BITS-1:0]      table_read_address,
  input  logic [TABLE_BITS-1:0]    trail_word,
  output logic [START_BITS-1:0]    ring_tail,

  output logic                     head_valid,
  output logic                     head_no_data,
  output logic [TABLE_BITS-1:0]    head_table_word,
  output logic [INDEX_BITS-1:0]    head_select,
  output logic [NUMBER_BITS-1:0]   head_number,
  output logic [COUNT_BITS-1:0]    head_cap,
  output logic [EVENT_BITS-1:0]    head_event,
  output logic [STAMP_BITS-1:0]    head_latency,
  input  logic                     release_head,
  input  logic                     holding,

  output logic                     ev_lost_trigger
);

  localparam int POINTER_BITS = 4;
  localparam int OCCUPANCY_BITS = POINTER_BITS + 1;
  localparam int HISTORY_BITS = LATENCY_BITS;

  typedef struct packed {
    logic                    no_data;
    logic [TABLE_BITS-1:0]   table_word;
    logic [INDEX_BITS-1:0]   select;
    logic [NUMBER_BITS-1:0]  number;
    logic [COUNT_BITS-1:0]   cap;
    logic [EVENT_BITS-1:0]   event_number;
    logic [STAMP_BITS-1:0]   stamp;
  } entry_t;

  logic [INDEX_BITS-1:0]       next_select;
  logic [ROW_BITS-1:0]         ahead_select;
  logic [INDEX_BITS-1:0]       select_index;
  logic [HISTORY_BITS-1:0]     history;
  logic                        ahead_valid;
  logic                        read_valid;
  logic                        trail_valid;
  logic                        bcr_seen;
  logic [INDEX_BITS-1:0]       bcr_index;
  logic [INDEX_BITS-1:0]       bcr_distance;
  logic                        bcr_window;
  logic                        armed;
  logic [NUMBER_BITS-1:0]      bcr_offset;
  logic [NUMBER_BITS-1:0]      trail_number;
  logic [EVENT_BITS-1:0]       next_event;
  logic [EVENT_BITS-1:0]       event_number;
  logic                        request;
  logic [STAMP_BITS-1:0]       cycle;

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     next_read_pointer;
  logic [OCCUPANCY_BITS-1:0]   occupancy;
  logic [OCCUPANCY_BITS-1:0]   held;
  logic                        full;
  logic                        push;
  entry_t                      new_entry;
  entry_t                      head;
  entry_t                      storage [QUEUE_DEPTH];
  logic [STAMP_BITS-1:0]       stamps [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      entry_clock;
  logic [QUEUE_DEPTH-1:0]      aged;
  logic [QUEUE_DEPTH-1:0]      stamp_due;
  logic                        aged_clock;
  logic                        head_aged;
  logic [STAMP_BITS-1:0]       head_wait;
  logic [STAMP_BITS:0]         head_edges;
  logic                        select_clock;
  logic                        crossing_clock;
  logic                        bcr_clock;
  logic                        index_clock;
  logic                        event_clock;
  logic                        head_load;
  logic                        head_clock;

  // indices one latency back
  // A crossing never follows a crossing or slot R1 directly, so these are
  // loaded in every cycle that can precede one and hold in the other two.
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (!crossing && !slot_r1),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    next_select <= ring_index + 1'b1 - INDEX_BITS'(cfg_latency);
    ahead_select <= ring_index[ROW_BITS-1:0] + ROW_BITS'(2) - cfg_latency;
    ahead_valid <= (HISTORY_BITS + 1)'(history) + 1'b1 >= (HISTORY_BITS + 1)'(cfg_latency);
    bcr_distance <= ring_index + 1'b1 - bcr_index;
  end

  // The table word of the crossing that the next crossing selects is read
  // one crossing ahead, so it is ready for both the trigger and the tail.
  // Its validity is judged with the same latency as its address, for the
  // crossing that uses the word, and goes with the read, because a latency
  // write between the two would pair an entry from before a core reset with
  // a valid flag.
  assign table_read = crossing;
  assign table_read_address = ahead_select;

  // per-crossing state at the accepted strobe
  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (!rst_n || crossing),
    .test_enable (scan_en),
    .gclk        (crossing_clock)
  );

  always_ff @(posedge crossing_clock or negedge rst_n) begin
    if (!rst_n) begin
      select_index <= '0;
      read_valid <= 1'b0;
      trail_valid <= 1'b0;
      history <= '0;
      bcr_seen <= 1'b0;
    end else begin
      select_index <= next_select;
      read_valid <= ahead_valid;
      trail_valid <= read_valid;
      if (history != '1) begin
        history <= history + 1'b1;
      end
      bcr_seen <= crossing_bcr;
    end
  end

  // The selected crossing gets the new crossing's number less the latency,
  // plus the number that the last BCR crossing would otherwise have had
  // while that BCR is less than one latency old. A second BCR inside that
  // window adds its own share, so the crossings between the two count on as
  // if the first had not come. The window is a distance test, not an
  // equality, so that it also closes across a latency change.
  assign bcr_window = armed && bcr_distance < INDEX_BITS'(cfg_latency);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (crossing_bcr) begin
      armed <= 1'b1;
    end else if (crossing && !bcr_window) begin
      armed <= 1'b0;
    end
  end

  clock_gate u_bcr_gate (
    .clk         (clk),
    .enable      (!rst_n || crossing_bcr),
    .test_enable (scan_en),
    .gclk        (bcr_clock)
  );

  always_ff @(posedge bcr_clock or negedge rst_n) begin
    if (!rst_n) begin
      bcr_offset <= '0;
    end else if (bcr_window) begin
      bcr_offset <= bcr_offset + crossing_number + 1'b1;
    end else begin
      bcr_offset <= crossing_number + 1'b1;
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (slot_r1 && bcr_seen),
    .test_enable (scan_en),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock) begin
    bcr_index <= ring_index;
  end

  always_comb begin
    trail_number = crossing_number - NUMBER_BITS'(cfg_latency);
    if (armed) begin
      trail_number = trail_number + bcr_offset;
    end
  end

  // event numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= crossing_l1a && cfg_trig_en;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (!rst_n || (crossing_l1a && cfg_trig_en) || crossing_ecr),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_number <= '0;
      next_event <= '0;
    end else if (crossing_l1a && cfg_trig_en) begin
      if (crossing_ecr) begin
        event_number <= '0;
        next_event <= EVENT_BITS'(1);
      end else begin
        event_number <= next_event;
        next_event <= next_event + 1'b1;
      end
    end else begin
      next_event <= '0;
    end
  end

  // arrival stamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // queue entry
  always_comb begin
    new_entry.no_data = !trail_valid;
    new_entry.table_word = trail_valid ? trail_word : '0;
    new_entry.select = select_index;
    new_entry.number = trail_number;
    new_entry.cap = cfg_cap;
    new_entry.event_number = event_number;
    new_entry.stamp = cycle;
  end

  // The entry whose packet is being built still counts as held.
  assign held = occupancy + OCCUPANCY_BITS'(holding);
  assign full = held == OCCUPANCY_BITS'(QUEUE_DEPTH);
  assign push = request && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      ev_lost_trigger <= 1'b0;
    end else begin
      assert ((release_head && occupancy == '0) !== 1'b1);
      assert ((held > OCCUPANCY_BITS'(QUEUE_DEPTH)) !== 1'b1);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= next_read_pointer;
      occupancy <= occupancy + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(release_head);
      ev_lost_trigger <= request && full;
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock[index])
    );

    entry_t entry;

    always_ff @(posedge entry_clock[index]) begin
      entry <= new_entry;
    end

    assign storage[index] = entry;
    assign stamps[index] = entry.stamp;
  end

  // The stamp comes round again 256 cycles after the push, which marks an
  // entry whose wait no longer fits the 8-bit latency figure.
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      stamp_due[index] = cycle == stamps[index];
    end
  end

  clock_gate u_aged_gate (
    .clk         (clk),
    .enable      (!rst_n || push || stamp_due != '0),
    .test_enable (scan_en),
    .gclk        (aged_clock)
  );

  always_ff @(posedge aged_clock or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '0;
    end else begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (push && write_pointer == POINTER_BITS'(index)) begin
          aged[index] <= 1'b0;
        end else if (stamp_due[index]) begin
          aged[index] <= 1'b1;
        end
      end
    end
  end

  // The head is a register loaded from the storage behind it, so the
  // header decision starts from flops. An entry pushed into an empty queue
  // reaches it one cycle after the push, which is never a write slot.
  assign next_read_pointer = read_pointer + POINTER_BITS'(release_head);

  // The storage word under the head changes only after a push or a release,
  // and the pointer also with the release of this cycle, so the head is
  // loaded in those cycles and holds its word in the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_load <= 1'b1;
    end else begin
      head_load <= push || release_head;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || release_head),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= storage[next_read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= occupancy != OCCUPANCY_BITS'(release_head);
    end
  end

  assign head_no_data = head.no_data;
  assign head_table_word = head.table_word;
  assign head_select = head.select;
  assign head_number = head.number;
  assign head_cap = head.cap;
  assign head_event = head.event_number;

  // Edges from the sampling edge to the header's FIFO write edge if the header
  // is decided now. The stamp is taken one cycle after the sampling edge and
  // the FIFO takes the header one edge after the decision, hence the 3.
  assign head_wait = cycle - head.stamp;
  assign head_aged = aged[read_pointer] || head_wait == '0;
  assign head_edges = {1'b0, head_wait} + (STAMP_BITS + 1)'(3);
  assign head_latency = (head_aged || head_edges[STAMP_BITS]) ? '1 : head_edges[STAMP_BITS-1:0];

  // ring tail
  always_comb begin
    if (head_valid) begin
      ring_tail = head.table_word[TABLE_START_LSB +: START_BITS];
    end else if (trail_valid) begin
      ring_tail = trail_word[TABLE_START_LSB +: START_BITS];
    end else begin
      ring_tail = '0;
    end
  end

  // trigger in flight
  // The flag covers an L1 accept on its way into the queue, a queued entry,
  // the head and a packet being built. It is judged one cycle ahead of the
  // configuration answer that reads it, and each of these follows from one
  // of them in the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers_busy <= 1'b0;
    end else begin
      triggers_busy <= (crossing_l1a && cfg_trig_en) || request || occupancy != '0 || holding;
    end
  end

endmodule
