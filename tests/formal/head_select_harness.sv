module head_select_harness
  import icecap_l1b_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 clu_strobe,
  input  logic                                 fc_l1a,
  input  logic                                 fc_bcr,
  input  logic                                 fc_ecr,

  input  logic                                 cfg_trig_en,
  input  logic [LATENCY_BITS-1:0]              cfg_latency,
  input  logic [COUNT_BITS-1:0]                cfg_cap,
  input  logic [TABLE_BITS-1:0]                trail_word,

  input  logic [NBANKS-1:0][CLUSTER_BITS-1:0]  lane_cluster,
  input  logic [NBANKS-1:0]                    lane_corrected,
  input  logic [NBANKS-1:0]                    lane_uncorrectable,
  input  logic [NBANKS-1:0]                    lane_mismatch,

  input  logic [8:0]                           wr_free,
  input  logic                                 wr_flushing
);

  logic                                 started = 1'b0;
  logic                                 sequencer_same;
  logic                                 match_same;
  logic [QUEUE_DEPTH-1:0]               entry_same;
  logic                                 gather_same;
  logic                                 builder_same;

  // release 2.1
  logic                                 release_crossing;
  logic                                 release_crossing_l1a;
  logic                                 release_crossing_bcr;
  logic                                 release_crossing_ecr;
  logic                                 release_slot_r1;
  logic [INDEX_BITS-1:0]                release_ring_index;
  logic [NUMBER_BITS-1:0]               release_crossing_number;
  logic [8:0]                           release_xtag;
  logic                                 release_fc_phase;
  logic                                 release_table_read;
  logic [ROW_BITS-1:0]                  release_table_read_address;
  logic [START_BITS-1:0]                release_ring_tail;
  logic                                 release_head_valid;
  logic                                 release_head_no_data;
  logic [TABLE_BITS-1:0]                release_head_table_word;
  logic [INDEX_BITS-1:0]                release_head_select;
  logic [NUMBER_BITS-1:0]               release_head_number;
  logic [COUNT_BITS-1:0]                release_head_cap;
  logic [EVENT_BITS-1:0]                release_head_event;
  logic [STAMP_BITS-1:0]                release_head_latency;
  logic                                 release_release_head;
  logic                                 release_holding;
  logic                                 release_ev_lost_trigger;
  logic                                 release_fetch;
  logic [START_BITS-1:0]                release_fetch_start;
  logic [COUNT_BITS-1:0]                release_fetch_words;
  logic [INDEX_BITS-1:0]                release_fetch_tag;
  logic                                 release_issued;
  logic [NBANKS-1:0]                    release_bank_read;
  logic [NBANKS-1:0][ROW_BITS-1:0]      release_bank_row;
  logic [INDEX_BITS-1:0]                release_bank_tag;
  logic                                 release_words_valid;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]  release_word_cluster;
  logic [NBANKS-1:0]                    release_word_error;
  logic [NBANKS-1:0]                    release_word_corrected;
  logic [3:0]                           release_ev_ecc_corrected;
  logic [3:0]                           release_ev_ecc_uncorrectable;
  logic [3:0]                           release_ev_tag_mismatch;
  logic                                 release_wr_en;
  logic [WORD_BITS-1:0]                 release_wr_data;
  logic                                 release_wr_packet_open;
  logic                                 release_trigger_latency_valid;
  logic [STAMP_BITS-1:0]                release_trigger_latency;

  // speed grade
  logic                                 grade_crossing;
  logic                                 grade_crossing_l1a;
  logic                                 grade_crossing_bcr;
  logic                                 grade_crossing_ecr;
  logic                                 grade_slot_r1;
  logic [INDEX_BITS-1:0]                grade_ring_index;
  logic [NUMBER_BITS-1:0]               grade_crossing_number;
  logic [8:0]                           grade_xtag;
  logic                                 grade_fc_phase;
  logic                                 grade_table_read;
  logic [ROW_BITS-1:0]                  grade_table_read_address;
  logic [START_BITS-1:0]                grade_ring_tail;
  logic                                 grade_head_valid;
  logic                                 grade_head_no_data;
  logic [TABLE_BITS-1:0]                grade_head_table_word;
  logic [INDEX_BITS-1:0]                grade_head_select;
  logic [NUMBER_BITS-1:0]               grade_head_number;
  logic [COUNT_BITS-1:0]                grade_head_cap;
  logic [EVENT_BITS-1:0]                grade_head_event;
  logic [STAMP_BITS-1:0]                grade_head_latency;
  logic                                 grade_release_head;
  logic                                 grade_release_next;
  logic                                 grade_holding;
  logic                                 grade_ev_lost_trigger;
  logic                                 grade_fetch;
  logic [START_BITS-1:0]                grade_fetch_start;
  logic [COUNT_BITS-1:0]                grade_fetch_words;
  logic [INDEX_BITS-1:0]                grade_fetch_tag;
  logic                                 grade_issued;
  logic                                 grade_issue_next;
  logic [NBANKS-1:0]                    grade_bank_read;
  logic [NBANKS-1:0][ROW_BITS-1:0]      grade_bank_row;
  logic [INDEX_BITS-1:0]                grade_bank_tag;
  logic                                 grade_words_valid;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0]  grade_word_cluster;
  logic [NBANKS-1:0]                    grade_word_error;
  logic [NBANKS-1:0]                    grade_word_corrected;
  logic [3:0]                           grade_ev_ecc_corrected;
  logic [3:0]                           grade_ev_ecc_uncorrectable;
  logic [3:0]                           grade_ev_tag_mismatch;
  logic                                 grade_wr_en;
  logic [WORD_BITS-1:0]                 grade_wr_data;
  logic                                 grade_wr_packet_open;
  logic                                 grade_trigger_latency_valid;
  logic [STAMP_BITS-1:0]                grade_trigger_latency;

  // release 2.1, wired as in the top
  slot_sequencer u_release_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .clu_strobe      (clu_strobe),
    .fc_l1a          (fc_l1a),
    .fc_bcr          (fc_bcr),
    .fc_ecr          (fc_ecr),
    .crossing        (release_crossing),
    .crossing_l1a    (release_crossing_l1a),
    .crossing_bcr    (release_crossing_bcr),
    .crossing_ecr    (release_crossing_ecr),
    .slot_r1         (release_slot_r1),
    .ring_index      (release_ring_index),
    .crossing_number (release_crossing_number),
    .xtag            (release_xtag),
    .fc_phase        (release_fc_phase)
  );

  trigger_match u_release_trig (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .crossing           (release_crossing),
    .crossing_l1a       (release_crossing_l1a),
    .crossing_bcr       (release_crossing_bcr),
    .crossing_ecr       (release_crossing_ecr),
    .slot_r1            (release_slot_r1),
    .ring_index         (release_ring_index),
    .crossing_number    (release_crossing_number),
    .cfg_trig_en        (cfg_trig_en),
    .cfg_latency        (cfg_latency),
    .cfg_cap            (cfg_cap),
    .table_read         (release_table_read),
    .table_read_address (release_table_read_address),
    .trail_word         (trail_word),
    .ring_tail          (release_ring_tail),
    .head_valid         (release_head_valid),
    .head_no_data       (release_head_no_data),
    .head_table_word    (release_head_table_word),
    .head_select        (release_head_select),
    .head_number        (release_head_number),
    .head_cap           (release_head_cap),
    .head_event         (release_head_event),
    .head_latency       (release_head_latency),
    .release_head       (release_release_head),
    .holding            (release_holding),
    .ev_lost_trigger    (release_ev_lost_trigger)
  );

  read_gather u_release_gather (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fetch                (release_fetch),
    .fetch_start          (release_fetch_start),
    .fetch_words          (release_fetch_words),
    .fetch_tag            (release_fetch_tag),
    .slot_r1              (release_slot_r1),
    .issued               (release_issued),
    .bank_read            (release_bank_read),
    .bank_row             (release_bank_row),
    .bank_tag             (release_bank_tag),
    .lane_cluster         (lane_cluster),
    .lane_corrected       (lane_corrected),
    .lane_uncorrectable   (lane_uncorrectable),
    .lane_mismatch        (lane_mismatch),
    .words_valid          (release_words_valid),
    .word_cluster         (release_word_cluster),
    .word_error           (release_word_error),
    .word_corrected       (release_word_corrected),
    .ev_ecc_corrected     (release_ev_ecc_corrected),
    .ev_ecc_uncorrectable (release_ev_ecc_uncorrectable),
    .ev_tag_mismatch      (release_ev_tag_mismatch)
  );

  packet_builder u_release_builder (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .head_valid            (release_head_valid),
    .head_no_data          (release_head_no_data),
    .head_table_word       (release_head_table_word),
    .head_select           (release_head_select),
    .head_number           (release_head_number),
    .head_cap              (release_head_cap),
    .head_event            (release_head_event),
    .head_latency          (release_head_latency),
    .release_head          (release_release_head),
    .holding               (release_holding),
    .fetch                 (release_fetch),
    .fetch_start           (release_fetch_start),
    .fetch_words           (release_fetch_words),
    .fetch_tag             (release_fetch_tag),
    .issued                (release_issued),
    .words_valid           (release_words_valid),
    .word_cluster          (release_word_cluster),
    .word_error            (release_word_error),
    .word_corrected        (release_word_corrected),
    .wr_free               (wr_free),
    .wr_flushing           (wr_flushing),
    .wr_en                 (release_wr_en),
    .wr_data               (release_wr_data),
    .wr_packet_open        (release_wr_packet_open),
    .trigger_latency_valid (release_trigger_latency_valid),
    .trigger_latency       (release_trigger_latency)
  );

  // speed grade, wired as in its top
  slot_sequencer_grade u_grade_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .clu_strobe      (clu_strobe),
    .fc_l1a          (fc_l1a),
    .fc_bcr          (fc_bcr),
    .fc_ecr          (fc_ecr),
    .crossing        (grade_crossing),
    .crossing_l1a    (grade_crossing_l1a),
    .crossing_bcr    (grade_crossing_bcr),
    .crossing_ecr    (grade_crossing_ecr),
    .slot_r1         (grade_slot_r1),
    .ring_index      (grade_ring_index),
    .crossing_number (grade_crossing_number),
    .xtag            (grade_xtag),
    .fc_phase        (grade_fc_phase)
  );

  trigger_match_grade u_grade_trig (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .crossing           (grade_crossing),
    .crossing_l1a       (grade_crossing_l1a),
    .crossing_bcr       (grade_crossing_bcr),
    .crossing_ecr       (grade_crossing_ecr),
    .slot_r1            (grade_slot_r1),
    .ring_index         (grade_ring_index),
    .crossing_number    (grade_crossing_number),
    .cfg_trig_en        (cfg_trig_en),
    .cfg_latency        (cfg_latency),
    .cfg_cap            (cfg_cap),
    .table_read         (grade_table_read),
    .table_read_address (grade_table_read_address),
    .trail_word         (trail_word),
    .ring_tail          (grade_ring_tail),
    .head_valid         (grade_head_valid),
    .head_no_data       (grade_head_no_data),
    .head_table_word    (grade_head_table_word),
    .head_select        (grade_head_select),
    .head_number        (grade_head_number),
    .head_cap           (grade_head_cap),
    .head_event         (grade_head_event),
    .head_latency       (grade_head_latency),
    .release_head       (grade_release_head),
    .release_next       (grade_release_next),
    .holding            (grade_holding),
    .ev_lost_trigger    (grade_ev_lost_trigger)
  );

  read_gather_grade u_grade_gather (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fetch                (grade_fetch),
    .fetch_start          (grade_fetch_start),
    .fetch_words          (grade_fetch_words),
    .fetch_tag            (grade_fetch_tag),
    .slot_r1              (grade_slot_r1),
    .crossing             (grade_crossing),
    .issued               (grade_issued),
    .issue_next           (grade_issue_next),
    .bank_read            (grade_bank_read),
    .bank_row             (grade_bank_row),
    .bank_tag             (grade_bank_tag),
    .lane_cluster         (lane_cluster),
    .lane_corrected       (lane_corrected),
    .lane_uncorrectable   (lane_uncorrectable),
    .lane_mismatch        (lane_mismatch),
    .words_valid          (grade_words_valid),
    .word_cluster         (grade_word_cluster),
    .word_error           (grade_word_error),
    .word_corrected       (grade_word_corrected),
    .ev_ecc_corrected     (grade_ev_ecc_corrected),
    .ev_ecc_uncorrectable (grade_ev_ecc_uncorrectable),
    .ev_tag_mismatch      (grade_ev_tag_mismatch)
  );

  packet_builder_grade u_grade_builder (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .head_valid            (grade_head_valid),
    .head_no_data          (grade_head_no_data),
    .head_table_word       (grade_head_table_word),
    .head_select           (grade_head_select),
    .head_number           (grade_head_number),
    .head_cap              (grade_head_cap),
    .head_event            (grade_head_event),
    .head_latency          (grade_head_latency),
    .release_head          (grade_release_head),
    .release_next          (grade_release_next),
    .holding               (grade_holding),
    .fetch                 (grade_fetch),
    .fetch_start           (grade_fetch_start),
    .fetch_words           (grade_fetch_words),
    .fetch_tag             (grade_fetch_tag),
    .issued                (grade_issued),
    .issue_next            (grade_issue_next),
    .words_valid           (grade_words_valid),
    .word_cluster          (grade_word_cluster),
    .word_error            (grade_word_error),
    .word_corrected        (grade_word_corrected),
    .wr_free               (wr_free),
    .wr_flushing           (wr_flushing),
    .wr_en                 (grade_wr_en),
    .wr_data               (grade_wr_data),
    .wr_packet_open        (grade_wr_packet_open),
    .trigger_latency_valid (grade_trigger_latency_valid),
    .trigger_latency       (grade_trigger_latency)
  );

  // Reset is forced until the first clock edge and left free after it, so
  // resets in mid-traffic are included. Registers without a reset (queue
  // entries, head, gated data registers) power up with any value, but the
  // same one in both copies. The clock-gate latches are left free, since
  // they follow their enables while the clock is low, before any edge.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (sequencer_same);
      assume (match_same);
      assume (gather_same);
      assume (builder_same);
    end
  end

  // outputs of the four units
  always_comb begin
    assert (grade_crossing == release_crossing);
    assert (grade_crossing_l1a == release_crossing_l1a);
    assert (grade_crossing_bcr == release_crossing_bcr);
    assert (grade_crossing_ecr == release_crossing_ecr);
    assert (grade_slot_r1 == release_slot_r1);
    assert (grade_ring_index == release_ring_index);
    assert (grade_crossing_number == release_crossing_number);
    assert (grade_xtag == release_xtag);
    assert (grade_fc_phase == release_fc_phase);

    assert (grade_table_read == release_table_read);
    assert (grade_table_read_address == release_table_read_address);
    assert (grade_ring_tail == release_ring_tail);
    assert (grade_head_valid == release_head_valid);
    assert (grade_head_no_data == release_head_no_data);
    assert (grade_head_table_word == release_head_table_word);
    assert (grade_head_select == release_head_select);
    assert (grade_head_number == release_head_number);
    assert (grade_head_cap == release_head_cap);
    assert (grade_head_event == release_head_event);
    assert (grade_head_latency == release_head_latency);
    assert (grade_ev_lost_trigger == release_ev_lost_trigger);

    assert (grade_issued == release_issued);
    assert (grade_bank_read == release_bank_read);
    assert (grade_bank_row == release_bank_row);
    assert (grade_bank_tag == release_bank_tag);
    assert (grade_words_valid == release_words_valid);
    assert (grade_word_cluster == release_word_cluster);
    assert (grade_word_error == release_word_error);
    assert (grade_word_corrected == release_word_corrected);
    assert (grade_ev_ecc_corrected == release_ev_ecc_corrected);
    assert (grade_ev_ecc_uncorrectable == release_ev_ecc_uncorrectable);
    assert (grade_ev_tag_mismatch == release_ev_tag_mismatch);

    assert (grade_release_head == release_release_head);
    assert (grade_holding == release_holding);
    assert (grade_fetch == release_fetch);
    assert (grade_fetch_start == release_fetch_start);
    assert (grade_fetch_words == release_fetch_words);
    assert (grade_fetch_tag == release_fetch_tag);
    assert (grade_wr_en == release_wr_en);
    assert (grade_wr_data == release_wr_data);
    assert (grade_wr_packet_open == release_wr_packet_open);
    assert (grade_trigger_latency_valid == release_trigger_latency_valid);
    assert (grade_trigger_latency == release_trigger_latency);
  end

  // registers of both copies
  assign sequencer_same = u_grade_seq.strobe_q == u_release_seq.strobe_q
                       && u_grade_seq.l1a_q == u_release_seq.l1a_q
                       && u_grade_seq.bcr_q == u_release_seq.bcr_q
                       && u_grade_seq.ecr_q == u_release_seq.ecr_q
                       && u_grade_seq.slot_r1 == u_release_seq.slot_r1
                       && u_grade_seq.slot_r2 == u_release_seq.slot_r2
                       && u_grade_seq.ring_index == u_release_seq.ring_index
                       && u_grade_seq.crossing_number == u_release_seq.crossing_number
                       && u_grade_seq.numbering == u_release_seq.numbering;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    assign entry_same[index] = u_grade_trig.g_entry[index].entry == u_release_trig.g_entry[index].entry;
  end

  assign match_same = u_grade_trig.next_select == u_release_trig.next_select
                   && u_grade_trig.ahead_select == u_release_trig.ahead_select
                   && u_grade_trig.ahead_valid == u_release_trig.ahead_valid
                   && u_grade_trig.read_valid == u_release_trig.read_valid
                   && u_grade_trig.bcr_distance == u_release_trig.bcr_distance
                   && u_grade_trig.select_index == u_release_trig.select_index
                   && u_grade_trig.trail_valid == u_release_trig.trail_valid
                   && u_grade_trig.history == u_release_trig.history
                   && u_grade_trig.bcr_seen == u_release_trig.bcr_seen
                   && u_grade_trig.armed == u_release_trig.armed
                   && u_grade_trig.bcr_offset == u_release_trig.bcr_offset
                   && u_grade_trig.bcr_index == u_release_trig.bcr_index
                   && u_grade_trig.request == u_release_trig.request
                   && u_grade_trig.event_number == u_release_trig.event_number
                   && u_grade_trig.next_event == u_release_trig.next_event
                   && u_grade_trig.cycle == u_release_trig.cycle
                   && u_grade_trig.write_pointer == u_release_trig.write_pointer
                   && u_grade_trig.read_pointer == u_release_trig.read_pointer
                   && u_grade_trig.occupancy == u_release_trig.occupancy
                   && u_grade_trig.ev_lost_trigger == u_release_trig.ev_lost_trigger
                   && entry_same == '1
                   && u_grade_trig.aged == u_release_trig.aged
                   && u_grade_trig.head_load == u_release_trig.head_load
                   && u_grade_trig.head == u_release_trig.head
                   && u_grade_trig.head_valid == u_release_trig.head_valid
                   && u_grade_trig.triggers_busy == u_release_trig.triggers_busy;

  assign gather_same = u_grade_gather.pending == u_release_gather.pending
                    && u_grade_gather.start_row == u_release_gather.start_row
                    && u_grade_gather.start_pair == u_release_gather.start_pair
                    && u_grade_gather.words == u_release_gather.words
                    && u_grade_gather.tag == u_release_gather.tag
                    && u_grade_gather.bank_read == u_release_gather.bank_read
                    && u_grade_gather.bank_row == u_release_gather.bank_row
                    && u_grade_gather.bank_tag == u_release_gather.bank_tag
                    && u_grade_gather.in_flight == u_release_gather.in_flight
                    && u_grade_gather.words_valid == u_release_gather.words_valid
                    && u_grade_gather.return_cluster == u_release_gather.return_cluster
                    && u_grade_gather.return_corrected == u_release_gather.return_corrected
                    && u_grade_gather.return_uncorrectable == u_release_gather.return_uncorrectable
                    && u_grade_gather.return_mismatch == u_release_gather.return_mismatch
                    && u_grade_gather.ev_ecc_corrected == u_release_gather.ev_ecc_corrected
                    && u_grade_gather.ev_ecc_uncorrectable == u_release_gather.ev_ecc_uncorrectable
                    && u_grade_gather.ev_tag_mismatch == u_release_gather.ev_tag_mismatch;

  assign builder_same = u_grade_builder.state == u_release_builder.state
                     && u_grade_builder.discard == u_release_builder.discard
                     && u_grade_builder.empty_sent == u_release_builder.empty_sent
                     && u_grade_builder.remaining == u_release_builder.remaining
                     && u_grade_builder.position == u_release_builder.position
                     && u_grade_builder.staged == u_release_builder.staged
                     && u_grade_builder.wr_en == u_release_builder.wr_en
                     && u_grade_builder.wr_data == u_release_builder.wr_data
                     && u_grade_builder.header_written == u_release_builder.header_written
                     && u_grade_builder.trigger_latency == u_release_builder.trigger_latency;

  // These make the proof close by induction. Both copies hold the same
  // registers, and the grade's select register holds the pointer that
  // release 2.1 selects with.
  always_comb begin
    assert (u_grade_trig.select_pointer == u_release_trig.next_read_pointer);
    assert (sequencer_same);
    assert (match_same);
    assert (gather_same);
    assert (builder_same);
  end

endmodule
