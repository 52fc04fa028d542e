module ring_writer_harness
  import icecap_l1b_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 strobe,
  input  logic [NBANKS-1:0][CLUSTER_BITS-1:0]  clusters,
  input  logic [COUNT_BITS-1:0]                count,
  input  logic                                 truncated,
  input  logic [START_BITS-1:0]                ring_tail,
  input  logic [WORD_BITS-1:0]                 ecc_test_mask,
  input  logic                                 ecc_test_pending,
  input  logic [SLOT_BITS-1:0]                 ecc_test_cluster
);

  localparam int ENTRIES = NBANKS * 512;
  localparam int ENTRY_BITS = 13;

  logic                               started = 1'b0;
  logic                               crossing;
  logic                               slot_r1;
  logic                               slot_r2;
  logic [INDEX_BITS-1:0]              ring_index;
  logic                               ecc_test_used;
  logic [NBANKS-1:0]                  bank_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]    bank_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]   bank_word;
  logic                               table_write;
  logic [ROW_BITS-1:0]                table_address;
  logic [TABLE_BITS-1:0]              table_word;
  logic                               ev_dropped;
  logic                               ev_truncated;

  // direct model of the ring of NBANKS x 512 entries
  logic [ENTRY_BITS-1:0]              model_pointer;
  logic [ENTRY_BITS-1:0]              tail_entry;
  logic [ENTRY_BITS-1:0]              free_room;
  logic [ENTRY_BITS-1:0]              rounded;
  logic                               fits;
  logic [ENTRY_BITS-1:0]              entry;
  logic [NBANKS-1:0]                  want_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]    want_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]   want_word;
  logic [START_BITS-1:0]              want_start;
  logic                               checked;
  logic [NBANKS-1:0]                  expect_write;
  logic [NBANKS-1:0][ROW_BITS-1:0]    expect_row;
  logic [NBANKS-1:0][WORD_BITS-1:0]   expect_word;
  logic [TABLE_BITS-1:0]              expect_table;
  logic [ROW_BITS-1:0]                expect_address;
  logic                               expect_dropped;
  logic                               expect_truncated;
  logic                               expect_used;

  ring_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .crossing         (crossing),
    .crossing_valid   (slot_r1),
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

  // reset forced in the first cycle, free after it
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (count <= COUNT_BITS'(NBANKS));
    assume (ring_tail[PAIR_BITS-1:0] < PAIR_BITS'(PAIRS));
  end

  // slot sequence as the slot sequencer makes it
  assign crossing = strobe && !slot_r1 && !slot_r2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_r1 <= 1'b0;
      slot_r2 <= 1'b0;
      ring_index <= '1;
    end else begin
      slot_r1 <= crossing;
      slot_r2 <= slot_r1;
      if (crossing) begin
        ring_index <= ring_index + 1'b1;
      end
    end
  end

  function automatic logic [START_BITS-1:0] start_of(input logic [ENTRY_BITS-1:0] entry);
    return {ROW_BITS'(entry / ENTRY_BITS'(NBANKS)), PAIR_BITS'((entry % ENTRY_BITS'(NBANKS)) / ENTRY_BITS'(2))};
  endfunction

  // free room and placement by the model
  always_comb begin
    tail_entry = ENTRY_BITS'(ring_tail[START_BITS-1:PAIR_BITS]) * ENTRY_BITS'(NBANKS)
               + ENTRY_BITS'(ring_tail[PAIR_BITS-1:0]) * ENTRY_BITS'(2);
    if (tail_entry > model_pointer) begin
      free_room = tail_entry - model_pointer;
    end else begin
      free_room = tail_entry + ENTRY_BITS'(ENTRIES) - model_pointer;
    end
    rounded = ENTRY_BITS'(count) + ENTRY_BITS'(count[0]);
    fits = rounded < free_room;
    want_start = start_of(model_pointer);
    want_write = '0;
    want_row = '0;
    want_word = '0;
    for (int slot = 0; slot < NBANKS; slot++) begin
      entry = (model_pointer + ENTRY_BITS'(slot)) % ENTRY_BITS'(ENTRIES);
      if (fits && COUNT_BITS'(slot) < count) begin
        want_write[entry % ENTRY_BITS'(NBANKS)] = 1'b1;
        want_row[entry % ENTRY_BITS'(NBANKS)] = ROW_BITS'(entry / ENTRY_BITS'(NBANKS));
        want_word[entry % ENTRY_BITS'(NBANKS)] = ecc_encode({ring_index, clusters[slot]})
          ^ ((ecc_test_pending && ecc_test_cluster == SLOT_BITS'(slot)) ? ecc_test_mask : '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_pointer <= '0;
      checked <= 1'b0;
    end else begin
      checked <= slot_r1;
      if (slot_r1) begin
        if (fits) begin
          model_pointer <= (model_pointer + rounded) % ENTRY_BITS'(ENTRIES);
        end
        expect_write <= want_write;
        expect_row <= want_row;
        expect_word <= want_word;
        expect_table <= {truncated, fits ? count : COUNT_DROPPED, want_start};
        expect_address <= ring_index[ROW_BITS-1:0];
        expect_dropped <= !fits;
        expect_truncated <= fits && truncated;
        expect_used <= fits && ecc_test_pending && COUNT_BITS'(ecc_test_cluster) < count;
      end
    end
  end

  // writer against the model, one cycle after the write slot
  always_comb begin
    if (rst_n && started) begin
      assert (model_pointer < ENTRY_BITS'(ENTRIES) && !model_pointer[0]);
      // The pointer registers are held to the model as well, since the
      // induction cannot reach them through the outputs alone.
      assert ({u_writer.pointer_row, u_writer.pointer_pair} == want_start);
      if (slot_r1) begin
        for (int step = 1; step <= PAIRS; step++) begin
          assert (u_writer.pointer_ahead[step] == start_of((model_pointer + ENTRY_BITS'(2 * step)) % ENTRY_BITS'(ENTRIES)));
        end
      end
      assert (!(slot_r1 && slot_r2));
      assert (checked == slot_r2);
      if (checked) begin
        assert (bank_write == expect_write);
        assert (table_write);
        assert (table_word == expect_table);
        assert (table_address == expect_address);
        assert (ev_dropped == expect_dropped);
        assert (ev_truncated == expect_truncated);
        assert (ecc_test_used == expect_used);
        for (int bank = 0; bank < NBANKS; bank++) begin
          if (expect_write[bank]) begin
            assert (bank_row[bank] == expect_row[bank]);
            assert (bank_word[bank] == expect_word[bank]);
          end
        end
      end else begin
        assert (bank_write == '0);
        assert (!table_write);
        assert (!ev_dropped);
      end
    end
  end

endmodule
