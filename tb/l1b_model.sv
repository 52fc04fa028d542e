package l1b_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int NBANKS = icecap_l1b_pkg::NBANKS;
  localparam int RING_ENTRIES = NBANKS * 512;
  localparam int INDEX_MODULUS = 2048;
  localparam int NUMBER_MODULUS = 4096;
  localparam int EVENT_MODULUS = 2048;
  localparam int QUEUE_DEPTH = 16;
  localparam int COUNTER_MAX = 16'hFFFF;

  // The FIFO holds 256 words. A packet surely fits when at most 255 words are
  // taken and may fit with up to 257, which leaves room for a word that the
  // transmitter has fetched ahead.
  localparam int FIFO_SURE_WORDS = 255;
  localparam int FIFO_MAYBE_WORDS = 257;

  // timing margins in core cycles
  localparam int TRIGGER_DONE_CYCLES = 30;
  localparam int NEXT_TRIGGER_CYCLES = 20;
  localparam int ROOM_SEEN_CYCLES = 20;
  localparam int POINTER_SYNC_CYCLES = 6;
  localparam int PACKET_WRITE_CYCLES = 12;
  localparam int DECISION_CYCLES = 12;
  localparam int QUEUED_CYCLES = 6;
  localparam int CONFIG_GUARD_CYCLES = 12;
  localparam int FLUSH_CYCLES = 400;
  localparam int PACKET_DONE_CYCLES = 24;

  // trigger path without contention, in core cycles
  localparam int UNCONTENDED_LATENCY = 5;

  localparam real NEVER = 1.0e15;

  // readout cycles after a core reset in which the link may still start a
  // packet, and in which it must have cut it at a word boundary
  localparam int STALE_START_CYCLES = 8;
  localparam int STALE_END_CYCLES = 16;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_LATENCY = 8'h04;
  localparam logic [7:0] ADDR_CAP = 8'h08;
  localparam logic [7:0] ADDR_RATE = 8'h0C;
  localparam logic [7:0] ADDR_ECC_TEST = 8'h10;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h14;
  localparam logic [7:0] ADDR_INFO = 8'h18;
  localparam logic [7:0] ADDR_ECC_TEST_CLUSTER = 8'h1C;
  localparam logic [7:0] ADDR_DROPPED = 8'h20;
  localparam logic [7:0] ADDR_LOST_TRIGGERS = 8'h24;
  localparam logic [7:0] ADDR_TRUNCATED = 8'h28;
  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h2C;
  localparam logic [7:0] ADDR_ECC_UNCORRECTABLE = 8'h30;
  localparam logic [7:0] ADDR_TAG_MISMATCH = 8'h34;
  localparam logic [7:0] ADDR_FLUSH_LOSSES = 8'h38;
  localparam logic [7:0] ADDR_TRIGGER_LATENCY = 8'h3C;

  // status counters in register order
  localparam int DROPPED = 0;
  localparam int LOST_TRIGGERS = 1;
  localparam int TRUNCATED = 2;
  localparam int ECC_CORRECTED = 3;
  localparam int ECC_UNCORRECTABLE = 4;
  localparam int TAG_MISMATCH = 5;
  localparam int FLUSH_LOSSES = 6;
  localparam int COUNTERS = 7;

  // outcomes that timing can leave open
  localparam int DECIDED_WRITE = 0;
  localparam int DECIDED_DROP = 1;
  localparam int TRIGGER_TAKEN = 0;
  localparam int TRIGGER_LOST = 1;
  localparam int UNDECIDED = 2;

  // link characters
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_SOP = 8'h3C;

  function automatic int wrap(int value, int modulus);
    int result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic string counter_name(int id);
    case (id)
      DROPPED: return "DROPPED";
      LOST_TRIGGERS: return "LOST_TRIGGERS";
      TRUNCATED: return "TRUNCATED";
      ECC_CORRECTED: return "ECC_CORRECTED";
      ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      TAG_MISMATCH: return "TAG_MISMATCH";
      default: return "FLUSH_LOSSES";
    endcase
  endfunction

  // ring word
  localparam int RING_DATA_BITS = 26;
  localparam int RING_TAG_LSB = 15;
  localparam int RING_CHECK_LSB = 26;
  localparam int WEIGHT_THREE_BITS = 20;

  // data bits 0 to 19 take the weight-three columns, bits 20 to 25 the
  // weight-five ones, each in ascending order
  function automatic logic [5:0] ecc_column(int data_bit);
    int weight;
    int rank;
    weight = data_bit < WEIGHT_THREE_BITS ? 3 : 5;
    rank = data_bit < WEIGHT_THREE_BITS ? data_bit : data_bit - WEIGHT_THREE_BITS;
    for (int value = 1; value < 64; value++) begin
      if ($countones(value) == weight) begin
        if (rank == 0) return value[5:0];
        rank--;
      end
    end
    return '0;
  endfunction

  function automatic logic [5:0] ecc_check(logic [RING_DATA_BITS-1:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < RING_DATA_BITS; i++) begin
      if (data[i]) check ^= ecc_column(i);
    end
    return check;
  endfunction

  function automatic logic [31:0] ecc_encode(logic [10:0] tag, logic [14:0] cluster);
    return {ecc_check({tag, cluster}), tag, cluster};
  endfunction

  function automatic logic [5:0] ecc_syndrome(logic [31:0] word);
    return word[RING_CHECK_LSB +: 6] ^ ecc_check(word[RING_DATA_BITS-1:0]);
  endfunction

  // Every odd syndrome is the column of one bit, so three or more inverted
  // bits of odd count are miscorrected rather than detected.
  function automatic void ecc_decode(logic [31:0] word, output logic [RING_DATA_BITS-1:0] data, output bit corrected,
                                     output bit uncorrectable);
    logic [5:0] syndrome;
    syndrome = ecc_syndrome(word);
    data = word[RING_DATA_BITS-1:0];
    corrected = $countones(syndrome) % 2 == 1;
    uncorrectable = syndrome != '0 && !corrected;
    if (corrected) begin
      for (int i = 0; i < RING_DATA_BITS; i++) begin
        if (ecc_column(i) == syndrome) data[i] = ~data[i];
      end
    end
  endfunction

  class crossing_record;
    int index;
    int ring_index;
    int number;
    int stored;
    bit dropped;
    bit truncated;
    int start;
    real strobe_time;
  endclass

  class status_event;
    real earliest;
    real latest;
    bit certain;

    function new(real earliest, real latest, bit certain);
      this.earliest = earliest;
      this.latest = latest;
      this.certain = certain;
    endfunction
  endclass

  // An event counts for sure when it lies after the last clear and before
  // the read in every timing that the ports allow, and may count when it
  // does so in one of them.
  class status_counter;
    string name;
    status_event events[$];
    real cleared_from;
    real cleared_to;

    function new(string name);
      this.name = name;
      cleared_from = -1.0;
      cleared_to = -1.0;
    endfunction

    function status_event add(real earliest, real latest, bit certain);
      status_event item;
      item = new(earliest, latest, certain);
      events.push_back(item);
      return item;
    endfunction

    function void clear(real from, real to);
      status_event kept[$];
      foreach (events[i]) begin
        if (events[i].latest >= from) kept.push_back(events[i]);
      end
      events = kept;
      cleared_from = from;
      cleared_to = to;
    endfunction

    function void forget();
      events.delete();
    endfunction

    function void range(real read_from, real read_to, output int low, output int high);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].certain && events[i].latest < read_from && events[i].earliest > cleared_to) low++;
        if (events[i].earliest <= read_to && events[i].latest >= cleared_from) high++;
      end
      if (low > COUNTER_MAX) low = COUNTER_MAX;
      if (high > COUNTER_MAX) high = COUNTER_MAX;
    endfunction
  endclass

  class trigger_record;
    int event_number = 0;
    int arrival = 0;
    real arrival_time = 0.0;
    int selected = 0;
    bit no_data = 0;
    int start = 0;
    int size = 0;
    bit number_checked = 0;
    logic [31:0] words[$];
    logic [31:0] care[$];
    bit contended = 0;

    // release of the queue entry, bounded from both sides
    bit surely_released = 0;
    real surely_time = 0.0;
    bit possibly_released = 0;
    bit room_seen = 0;
    real room_since = 0.0;

    // link
    bit started = 0;
    real word_times[$];
    bit maybe_flushed = 0;
    status_event ecc_events[$];

    function int words_read_by(real time_limit);
      int count;
      count = 0;
      foreach (word_times[i]) begin
        if (word_times[i] <= time_limit) count++;
      end
      return count;
    endfunction

    function string describe();
      return $sformatf("event %0d (trigger at crossing %0d for crossing %0d, %0d words)",
                       event_number, arrival, selected, size);
    endfunction
  endclass

  class l1b_model;

    real core_period = 0.0;
    real pclk_period = 0.0;
    real core_edge = 0.0;
    int errors = 0;
    int verbose = 0;

    // configuration
    bit trig_en = 0;
    bit ro_en = 0;
    int latency = 0;
    int cap = 0;
    bit rate = 0;
    bit rate_unknown = 0;
    logic [31:0] ecc_pattern;
    int ecc_index = 0;
    real ecc_armed_at = 0.0;
    real ecc_used_at = 0.0;
    int ecc_used_entry = -1;
    int ecc_used_crossing = -1;
    bit ecc_armed_exact = 0;
    bit timed_ecc_open = 0;
    bit timed_ecc_done = 0;
    logic [31:0] timed_ecc_pattern;
    real timed_ecc_edge = 0.0;
    int previous_latency = 0;
    real latency_changed_at = 0.0;
    real ro_en_changed_at = 0.0;
    real rate_changed_at = 0.0;

    // apb access in flight
    bit access_open = 0;
    bit access_write = 0;
    logic [7:0] access_addr;
    real access_from = 0.0;
    real last_trigger_time = 0.0;
    real last_cluster_time = 0.0;

    // resets
    bit core_in_reset = 0;
    real core_reset_from = 0.0;
    real core_reset_to = 0.0;
    bit before_trig_en = 0;
    bit before_ro_en = 0;
    int before_latency = 0;
    int before_cap = 0;
    int before_ecc_index = 0;
    bit readout_in_reset = 0;
    real readout_reset_from = 0.0;
    bit readout_flush_open = 0;
    status_event flush_event;

    // crossings
    int crossings = 0;
    int number = 0;
    int reported = 0;
    bit window_open = 0;
    int window_index = 0;
    int window_offset = 0;
    bit numbers_uncertain = 0;
    int next_event = 0;
    int write_pointer = 0;
    crossing_record history[$];
    logic [14:0] ring_cluster[RING_ENTRIES];
    logic [10:0] ring_tag[RING_ENTRIES];
    logic [31:0] ring_flip[RING_ENTRIES];

    // triggers
    trigger_record pending[$];
    trigger_record stale[$];
    real stale_until = 0.0;
    real stale_start_until = 0.0;
    trigger_record last_trigger;
    int triggers_taken = 0;
    int triggers_lost = 0;
    int crossings_dropped = 0;
    int unchecked_numbers = 0;
    int latency_max_seen = 0;

    // counters
    status_counter counters[COUNTERS];

    // receiver
    bit rx_open = 0;
    real rx_sop_time = 0.0;
    int rx_bytes = 0;
    logic [31:0] rx_word;
    trigger_record rx_packet;
    bit rx_stale = 0;
    int rx_idles = 0;
    real rx_last_end = 0.0;
    trigger_record rx_last_packet;
    int rx_unknown_words = 0;
    int rx_reset_bytes = 0;
    real link_rule_from = 0.0;
    int delivered = 0;
    int idle_rule_checks = 0;
    real sop_times[$];
    int packet_count_seen[$];
    int packet_selected_seen[$];
    logic [31:0] packet_header_seen[$];

    function new(real core_period, real pclk_period);
      this.core_period = core_period;
      this.pclk_period = pclk_period;
      for (int i = 0; i < COUNTERS; i++) counters[i] = new(counter_name(i));
      rate = 0;
      rate_changed_at = 0.0;
      errors = 0;
      verbose = 0;
      access_open = 0;
      last_trigger_time = -NEVER;
      last_cluster_time = -NEVER;
      core_reset_from = -NEVER;
      core_reset_to = -NEVER;
      readout_reset_from = -NEVER;
      stale_until = -NEVER;
      stale_start_until = -NEVER;
      link_rule_from = 0.0;
      rx_last_end = -NEVER;
      latency_max_seen = -1;
      foreach (ring_flip[i]) ring_flip[i] = '0;
      core_state_reset(0.0);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      if (verbose > 0) $display("model %0.3f ns: %s", $realtime, message);
    endfunction

    function real cycles(int count);
      return count * core_period;
    endfunction

    function void core_state_reset(real now);
      trig_en = 0;
      ro_en = 1;
      latency = 500;
      previous_latency = 500;
      latency_changed_at = -NEVER;
      ro_en_changed_at = now;
      cap = NBANKS;
      ecc_pattern = '0;
      ecc_index = 0;
      ecc_armed_at = -NEVER;
      ecc_used_at = -NEVER;
      ecc_used_entry = -1;
      ecc_used_crossing = -1;
      ecc_armed_exact = 0;
      timed_ecc_open = 0;
      timed_ecc_done = 0;
      crossings = 0;
      number = 0;
      reported = 0;
      window_open = 0;
      window_index = 0;
      window_offset = 0;
      numbers_uncertain = 0;
      next_event = 0;
      write_pointer = 0;
      history.delete();
      last_trigger = null;
    endfunction

    // resets

    function void core_reset_assert(real now);
      real byte_period;
      core_in_reset = 1;
      core_reset_from = now;
      before_trig_en = trig_en;
      before_ro_en = ro_en;
      before_latency = latency;
      before_cap = cap;
      before_ecc_index = ecc_index;
      if (rx_open) rx_stale = 1;
      foreach (pending[i]) begin
        if (!pending[i].started) stale.push_back(pending[i]);
      end
      pending.delete();

      // the link may still be switching, or about to switch, at the slow rate
      byte_period = 24.95;
      if (rate && !rate_unknown && now > rate_changed_at + 1500.0) byte_period = 12.475;
      stale_until = now + STALE_END_CYCLES * byte_period;
      stale_start_until = now + STALE_START_CYCLES * byte_period;
      link_rule_from = NEVER;
      core_state_reset(now);
      note("core reset asserted");
    endfunction

    function void core_reset_release(real now);
      core_in_reset = 0;
      core_reset_to = now;
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i].forget();
        counters[i].clear(core_reset_from, now + cycles(4));
      end
      link_rule_from = now + 2000.0;
      note("core reset released");
    endfunction

    function void apb_reset_assert(real now);
      rate = 0;
      rate_unknown = 0;
      rate_changed_at = now;
    endfunction

    function void readout_reset_assert(real now);
      bit certain_loss;
      bit possible_loss;
      bit building;
      trigger_record kept[$];

      readout_in_reset = 1;
      readout_reset_from = now;
      certain_loss = rx_open && !rx_stale && rx_packet != null;
      possible_loss = certain_loss;
      rx_open = 0;
      rx_packet = null;
      // the FIFO and the packet being built go, the triggers queued behind them stay
      building = 0;
      foreach (pending[i]) begin
        trigger_record item;
        item = pending[i];
        // An entry left waiting by an earlier reset was released before that
        // reset, so its words went with the earlier flush or were never written.
        if (item.started) begin
          certain_loss = 1;
        end else if (item.surely_released && item.surely_time + cycles(PACKET_WRITE_CYCLES) <= now
                     && !item.maybe_flushed) begin
          certain_loss = 1;
          note($sformatf("flushed with the fifo: %s", item.describe()));
        end else if (item.possibly_released || !building) begin
          if (!item.possibly_released) building = 1;
          item.maybe_flushed = 1;
          possible_loss = 1;
          kept.push_back(item);
        end else begin
          kept.push_back(item);
        end
      end
      pending = kept;
      readout_flush_open = 0;
      foreach (pending[i]) begin
        if (pending[i].maybe_flushed) readout_flush_open = 1;
      end
      flush_event = null;
      if (possible_loss) flush_event = counters[FLUSH_LOSSES].add(now, NEVER, certain_loss);
      link_rule_from = NEVER;
      note($sformatf("readout reset asserted, %0d packets may be flushed", pending.size()));
    endfunction

    function void readout_reset_release(real now);
      readout_in_reset = 0;
      if (flush_event != null) flush_event.latest = now + cycles(FLUSH_CYCLES);
      link_rule_from = now + 2000.0;
    endfunction

    function bit link_may_run(real now);
      if (readout_in_reset) return 0;
      if (ro_en) return 1;
      if (access_open && access_write && access_addr == ADDR_CTRL) return 1;
      return now < ro_en_changed_at + 1000.0;
    endfunction

    // queue entry release bounds, updated every core cycle

    function void tick(real now);
      bit previous_sure;
      bit previous_possible;
      real previous_time;
      int upper_words;
      int lower_words;
      bit first_waiting;

      previous_sure = 1;
      previous_possible = 1;
      previous_time = -NEVER;
      upper_words = 0;
      lower_words = -2;
      first_waiting = 1;
      foreach (pending[i]) begin
        trigger_record item;
        item = pending[i];
        if (!item.started && !item.maybe_flushed && first_waiting) begin
          if (link_may_run(now)) lower_words -= item.size;
          first_waiting = 0;
        end
        if (!item.surely_released) begin
          if (!item.room_seen && upper_words + item.size <= FIFO_SURE_WORDS) begin
            item.room_seen = 1;
            item.room_since = now;
          end
          if (previous_sure && now >= previous_time + cycles(NEXT_TRIGGER_CYCLES)
              && now >= item.arrival_time + cycles(TRIGGER_DONE_CYCLES)
              && item.room_seen && now >= item.room_since + cycles(ROOM_SEEN_CYCLES)
              && !item.maybe_flushed) begin
            item.surely_released = 1;
            item.surely_time = now;
          end
        end
        if (!item.possibly_released) begin
          if (previous_possible && now >= item.arrival_time + cycles(3)
              && (item.maybe_flushed || lower_words + item.size <= FIFO_MAYBE_WORDS)) begin
            item.possibly_released = 1;
          end
        end
        previous_sure = item.surely_released;
        previous_time = item.surely_time;
        previous_possible = item.possibly_released;
        upper_words += item.size - item.words_read_by(now - cycles(POINTER_SYNC_CYCLES));
        if (!item.started && !item.maybe_flushed) lower_words += item.size;
      end
    endfunction

    // a held entry is certain only while the fifo cannot take its packet
    function bit surely_held(int position, real decision_time, real now);
      trigger_record item;
      int lower_words;
      bit first_waiting;

      item = pending[position];
      if (item.possibly_released || item.maybe_flushed || readout_flush_open) return 0;
      if (item.arrival_time + cycles(QUEUED_CYCLES) > decision_time) return 0;
      lower_words = -2;
      first_waiting = 1;
      for (int i = 0; i < position; i++) begin
        if (!pending[i].started && !pending[i].maybe_flushed) begin
          if (first_waiting && link_may_run(now)) lower_words -= pending[i].size;
          first_waiting = 0;
          lower_words += pending[i].size;
        end
      end
      if (first_waiting && link_may_run(now)) lower_words -= item.size;
      return lower_words + item.size > FIFO_MAYBE_WORDS;
    endfunction

    // a trigger is in flight until its packet is whole in the fifo
    function bit trigger_surely_in_flight();
      foreach (pending[i]) begin
        if (!pending[i].started && !pending[i].maybe_flushed && !pending[i].possibly_released) return 1;
      end
      return 0;
    endfunction

    function bit trigger_maybe_in_flight(real from);
      foreach (pending[i]) begin
        if (pending[i].started) continue;
        if (!pending[i].maybe_flushed && pending[i].surely_released
            && pending[i].surely_time + cycles(PACKET_DONE_CYCLES) <= from) continue;
        return 1;
      end
      return 0;
    endfunction

    // An ECC_TEST write whose write edge the bench has placed. It is taken
    // before a crossing whose pattern is applied at a later edge, else after.
    function void timed_ecc_write(logic [31:0] pattern, real write_edge);
      timed_ecc_open = 1;
      timed_ecc_done = 0;
      timed_ecc_pattern = pattern;
      timed_ecc_edge = write_edge;
    endfunction

    function void take_timed_ecc();
      ecc_pattern = timed_ecc_pattern;
      ecc_armed_at = timed_ecc_edge;
      ecc_armed_exact = 1;
      timed_ecc_done = 1;
      note($sformatf("ecc pattern %08h taken at %0.3f ns", timed_ecc_pattern, timed_ecc_edge));
    endfunction

    function int default_tail(int index, int lag);
      if (index < lag) return 0;
      return history[index - lag].start;
    endfunction

    function int free_room(int tail);
      int room;
      room = wrap(tail - write_pointer, RING_ENTRIES);
      return room == 0 ? RING_ENTRIES : room;
    endfunction

    function void tail_candidates(real strobe_time, real now, output int tails[$]);
      bit held;
      tails.delete();
      held = 0;
      foreach (pending[i]) begin
        if (pending[i].surely_released) continue;
        if (pending[i].arrival_time > strobe_time + cycles(DECISION_CYCLES)) break;
        tails.push_back(pending[i].start);
        if (surely_held(i, strobe_time, now)) begin
          held = 1;
          break;
        end
      end
      if (!held) begin
        tails.push_back(default_tail(crossings, latency));
        if (now < latency_changed_at + cycles(DECISION_CYCLES + 4)) tails.push_back(default_tail(crossings, previous_latency));
      end
    endfunction

    function void room_bounds(real strobe_time, output int low, output int high);
      int tails[$];
      tail_candidates(strobe_time, strobe_time, tails);
      low = RING_ENTRIES;
      high = 0;
      foreach (tails[i]) begin
        int room;
        room = free_room(tails[i]);
        if (room < low) low = room;
        if (room > high) high = room;
      end
    endfunction

    function int decide(int stored, real strobe_time);
      int pair;
      int low;
      int high;
      pair = stored + (stored & 1);
      room_bounds(strobe_time, low, high);
      if (pair < low) return DECIDED_WRITE;
      if (pair >= high) return DECIDED_DROP;
      return UNDECIDED;
    endfunction

    function int trigger_fate(real arrival_time);
      int upper;
      int lower;
      upper = 0;
      lower = 0;
      foreach (pending[i]) begin
        if (!pending[i].surely_released) upper++;
        if (!pending[i].possibly_released && !pending[i].maybe_flushed
            && !(link_may_run(arrival_time) && i == 0)) lower++;
      end
      if (upper < QUEUE_DEPTH) return TRIGGER_TAKEN;
      if (lower >= QUEUE_DEPTH) return TRIGGER_LOST;
      return UNDECIDED;
    endfunction

    function bit numbers_ok(real strobe_time);
      return !numbers_uncertain && strobe_time > latency_changed_at + cycles(DECISION_CYCLES + 4);
    endfunction

    // one accepted crossing

    function int crossing(real strobe_time, logic [14:0] clusters[$], bit overflow, bit l1a, bit bcr, bit ecr);
      crossing_record item;
      int index;
      int stored;
      int pair;
      int decision;
      real apply_edge;

      index = crossings;
      item = new();
      item.index = index;
      item.ring_index = wrap(index, INDEX_MODULUS);
      item.strobe_time = strobe_time;
      // a BCR opens a window of one latency in which the numbers before it are kept
      if (window_open && wrap(item.ring_index - window_index, INDEX_MODULUS) == latency) window_open = 0;
      if (bcr) begin
        window_offset = wrap((window_open ? window_offset : 0) + (index == 0 ? 0 : number + 1), NUMBER_MODULUS);
        window_index = item.ring_index;
        window_open = 1;
      end
      number = (index == 0 || bcr) ? 0 : wrap(number + 1, NUMBER_MODULUS);
      item.number = number;
      reported = wrap(number - latency + (window_open ? window_offset : 0), NUMBER_MODULUS);

      // trigger
      if (l1a && trig_en) begin
        take_trigger(index, strobe_time, ecr);
      end else if (ecr) begin
        next_event = 0;
      end

      // write or drop
      stored = clusters.size() > NBANKS ? NBANKS : clusters.size();
      pair = stored + (stored & 1);
      item.truncated = overflow || clusters.size() > NBANKS;
      item.start = write_pointer;
      if (stored > 0) last_cluster_time = strobe_time;
      if (stored > 0 && access_open && access_write && !timed_ecc_open
          && (access_addr == ADDR_ECC_TEST || access_addr == ADDR_ECC_TEST_CLUSTER))
        fail($sformatf("stimulus: clusters during a write of 0x%02h", access_addr));
      decision = decide(stored, strobe_time);
      if (decision == UNDECIDED) begin
        int low;
        int high;
        room_bounds(strobe_time, low, high);
        fail($sformatf("stimulus: drop of crossing %0d (%0d clusters) depends on timing, room %0d to %0d",
                       index, stored, low, high));
        decision = DECIDED_WRITE;
      end
      if (decision == DECIDED_WRITE) begin
        item.stored = stored;
        item.dropped = 0;
        for (int i = 0; i < stored; i++) begin
          int entry;
          entry = wrap(write_pointer + i, RING_ENTRIES);
          ring_cluster[entry] = clusters[i];
          ring_tag[entry] = item.ring_index[10:0];
          ring_flip[entry] = '0;
        end
        // the pattern waits for a crossing stored with more clusters than the index
        apply_edge = strobe_time + cycles(3) - core_period / 2.0;
        if (timed_ecc_open && !timed_ecc_done && timed_ecc_edge < apply_edge) take_timed_ecc();
        if (stored > ecc_index && ecc_pattern != 0 && ecc_armed_at < (ecc_armed_exact ? apply_edge : strobe_time)) begin
          ecc_used_entry = wrap(write_pointer + ecc_index, RING_ENTRIES);
          ecc_used_crossing = index;
          ring_flip[ecc_used_entry] = ecc_pattern;
          ecc_pattern = '0;
          ecc_used_at = strobe_time;
          note($sformatf("ecc pattern %08h applied to cluster %0d of crossing %0d in bank %0d",
                         ring_flip[ecc_used_entry], ecc_index, index, ecc_used_entry % NBANKS));
        end
        if (timed_ecc_open && !timed_ecc_done && stored > ecc_index) take_timed_ecc();
        write_pointer = wrap(write_pointer + pair, RING_ENTRIES);
        if (item.truncated) void'(counters[TRUNCATED].add(strobe_time, strobe_time + cycles(16), 1));
      end else begin
        item.stored = 0;
        item.dropped = 1;
        crossings_dropped++;
        void'(counters[DROPPED].add(strobe_time, strobe_time + cycles(16), 1));
        note($sformatf("crossing %0d dropped, room %0d", index, free_room(default_tail(index, latency))));
      end
      history.push_back(item);
      crossings++;
      return item.number;
    endfunction

    function void take_trigger(int index, real strobe_time, bit ecr);
      trigger_record item;
      int fate;
      int event_number;

      event_number = ecr ? 0 : next_event;
      next_event = wrap(event_number + 1, EVENT_MODULUS);
      last_trigger_time = strobe_time;
      if (access_open && access_write && (access_addr == ADDR_CTRL || access_addr == ADDR_CAP || access_addr == ADDR_LATENCY))
        fail("stimulus: trigger during a configuration write");
      fate = trigger_fate(strobe_time);
      if (fate == UNDECIDED) begin
        fail($sformatf("stimulus: loss of the trigger at crossing %0d depends on timing", index));
        fate = TRIGGER_TAKEN;
      end
      if (fate == TRIGGER_LOST) begin
        triggers_lost++;
        void'(counters[LOST_TRIGGERS].add(strobe_time, strobe_time + cycles(16), 1));
        note($sformatf("trigger at crossing %0d lost, event %0d", index, event_number));
        return;
      end

      item = new();
      item.event_number = event_number;
      item.arrival = index;
      item.arrival_time = strobe_time;
      item.selected = index - latency;
      item.no_data = item.selected < 0;
      item.contended = 0;
      foreach (pending[i]) begin
        if (!pending[i].surely_released || pending[i].surely_time > strobe_time - cycles(10)) item.contended = 1;
      end
      if (readout_in_reset || readout_flush_open) item.contended = 1;
      if (readout_in_reset && strobe_time < readout_reset_from + cycles(10)) item.maybe_flushed = 1;
      build_packet(item);
      pending.push_back(item);
      if (!item.contended) begin
        int upper_words;
        upper_words = 0;
        foreach (pending[i]) upper_words += pending[i].size;
        if (upper_words > FIFO_SURE_WORDS) item.contended = 1;
      end
      last_trigger = item;
      triggers_taken++;
      note($sformatf("trigger %s", item.describe()));
    endfunction

    function void build_packet(trigger_record item);
      crossing_record selected;
      logic [31:0] header;
      logic [31:0] care;
      int count;
      bit capped;

      header = 32'h8000_0000;
      care = 32'hFFFF_FFFF;
      header[10:0] = item.event_number[10:0];
      item.number_checked = 0;
      if (item.no_data) begin
        header[28] = 1'b1;
        care[22:11] = '0;
        item.start = 0;
        count = 0;
      end else begin
        selected = history[item.selected];
        item.start = selected.start;
        header[22:11] = reported[11:0];
        item.number_checked = numbers_ok(item.arrival_time);
        if (item.number_checked && reported != selected.number)
          note($sformatf("crossing %0d reported as %0d, written as %0d", selected.index, reported, selected.number));
        if (!item.number_checked) begin
          care[22:11] = '0;
          unchecked_numbers++;
        end
        if (selected.dropped) begin
          header[29] = 1'b1;
          header[30] = selected.truncated;
          count = 0;
        end else begin
          count = selected.stored < cap ? selected.stored : cap;
          capped = selected.stored > cap;
          header[30] = selected.truncated;
          header[27] = capped;
        end
      end
      header[26:23] = count[3:0];
      item.words.push_back(header);
      item.care.push_back(care);

      for (int i = 0; i < count; i++) begin
        int entry;
        logic [31:0] stored;
        logic [RING_DATA_BITS-1:0] data;
        logic [31:0] word;
        bit corrected;
        bit uncorrectable;
        bit mismatch;

        entry = wrap(item.start + i, RING_ENTRIES);
        stored = ecc_encode(ring_tag[entry], ring_cluster[entry]) ^ ring_flip[entry];
        ecc_decode(stored, data, corrected, uncorrectable);
        mismatch = !uncorrectable && data[RING_TAG_LSB +: 11] != selected.ring_index[10:0];
        word = '0;
        word[14:0] = data[14:0];
        word[29] = corrected;
        word[30] = uncorrectable || mismatch;
        if (corrected) item.ecc_events.push_back(counters[ECC_CORRECTED].add(item.arrival_time, NEVER, 1));
        if (uncorrectable) item.ecc_events.push_back(counters[ECC_UNCORRECTABLE].add(item.arrival_time, NEVER, 1));
        if (mismatch) item.ecc_events.push_back(counters[TAG_MISMATCH].add(item.arrival_time, NEVER, 1));
        item.words.push_back(word);
        item.care.push_back(32'hFFFF_FFFF);
      end
      item.size = item.words.size();
    endfunction

    // apb

    function void apb_begin(bit write, logic [7:0] addr, real now);
      access_open = 1;
      access_write = write;
      access_addr = {addr[7:2], 2'b00};
      access_from = now;
      if (write && access_addr == ADDR_RATE) rate_changed_at = now;
      if (write && (access_addr == ADDR_CTRL || access_addr == ADDR_CAP || access_addr == ADDR_LATENCY)
          && last_trigger_time > now - cycles(CONFIG_GUARD_CYCLES))
        fail("stimulus: configuration write too close to a trigger");
      if (write && (access_addr == ADDR_ECC_TEST || access_addr == ADDR_ECC_TEST_CLUSTER) && !timed_ecc_open
          && last_cluster_time > now - cycles(CONFIG_GUARD_CYCLES))
        fail($sformatf("stimulus: write of 0x%02h too close to a stored cluster", access_addr));
    endfunction

    function void apb_end(bit write, logic [7:0] addr, logic [31:0] data, logic [31:0] rdata, bit err,
                          real from, real to, int answer_edge = 4);
      logic [7:0] word;
      bit may_fail;
      bit expect_err;
      logic [31:0] expect_data;
      bit check_data;
      string what;

      access_open = 0;
      word = {addr[7:2], 2'b00};
      what = $sformatf("%s 0x%02h", write ? "write" : "read", addr);
      if (from < core_reset_from && to >= core_reset_from) begin
        reset_outcome(write, word, data, rdata, err, from, answer_edge, what);
        return;
      end
      if (core_in_reset || (from >= core_reset_from && from <= core_reset_to)) begin
        if (!err) fail($sformatf("APB %s during core reset completed without pslverr", what));
        return;
      end
      may_fail = from > core_reset_to && from <= core_reset_to + 4.0 * pclk_period;
      if (may_fail && err) begin
        note($sformatf("APB %s right after core reset refused", what));
        return;
      end

      expect_err = 0;
      check_data = 0;
      expect_data = '0;
      if (write) begin
        case (word)
          ADDR_CTRL: begin
            if (data[1] != ro_en) ro_en_changed_at = to;
            trig_en = data[0];
            ro_en = data[1];
          end
          ADDR_LATENCY: begin
            if (trig_en || data < 8 || data > 500) begin
              expect_err = 1;
            end else begin
              // refused while a trigger is in flight, and either way while one may be
              if (trigger_surely_in_flight()) expect_err = 1;
              else if (trigger_maybe_in_flight(from)) expect_err = err;
              if (expect_err && !err)
                fail($sformatf("APB %s data 0x%08h taken with a trigger in flight", what, data));
              if (!err && data != latency) begin
                previous_latency = latency;
                latency = data;
                latency_changed_at = to;
                if (window_open) numbers_uncertain = 1;
              end
              if (err) note($sformatf("LATENCY %0d refused with a trigger in flight", data));
              expect_err = err;
            end
          end
          ADDR_CAP: begin
            if (data > NBANKS) expect_err = 1;
            else cap = data;
          end
          ADDR_RATE: begin
            rate_changed_at = to;
            rate = data[0];
            rate_unknown = 0;
          end
          ADDR_ECC_TEST: begin
            if (!timed_ecc_open) begin
              ecc_pattern = data;
              ecc_armed_at = to;
              ecc_armed_exact = 0;
            end else if (!timed_ecc_done) begin
              take_timed_ecc();
            end
            timed_ecc_open = 0;
          end
          ADDR_ECC_TEST_CLUSTER: begin
            if (data > NBANKS - 1) expect_err = 1;
            else ecc_index = data;
          end
          ADDR_STATUS_CLEAR: begin
            for (int i = 0; i < COUNTERS; i++) counters[i].clear(from, to);
          end
          default: expect_err = 1;
        endcase
      end else begin
        check_data = 1;
        case (word)
          ADDR_CTRL: expect_data = {30'b0, ro_en, trig_en};
          ADDR_LATENCY: expect_data = latency;
          ADDR_CAP: expect_data = cap;
          ADDR_RATE: begin
            expect_data = {31'b0, rate};
            if (rate_unknown && !err) begin
              note($sformatf("RATE reads %0d after a write that met a core reset", rdata[0]));
              rate = rdata[0];
              rate_unknown = 0;
              expect_data = {31'b0, rate};
            end
          end
          ADDR_ECC_TEST: begin
            expect_data = ecc_pattern;
            if (ecc_used_at >= from - cycles(16)) check_data = 0;
          end
          ADDR_ECC_TEST_CLUSTER: expect_data = ecc_index;
          ADDR_INFO: expect_data = NBANKS;
          ADDR_DROPPED, ADDR_LOST_TRIGGERS, ADDR_TRUNCATED, ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE,
          ADDR_TAG_MISMATCH, ADDR_FLUSH_LOSSES: begin
            int low;
            int high;
            int id;
            check_data = 0;
            id = (word - ADDR_DROPPED) / 4;
            counters[id].range(from, to, low, high);
            if (!err && (rdata[31:16] != 0 || rdata < low || rdata > high))
              fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(id), rdata, low, high));
          end
          ADDR_TRIGGER_LATENCY: begin
            check_data = 0;
            if (!err) check_trigger_latency(rdata, from);
          end
          ADDR_STATUS_CLEAR: expect_data = '0;
          default: expect_err = 1;
        endcase
      end

      if (err != expect_err)
        fail($sformatf("APB %s data 0x%08h: pslverr %0d, expected %0d", what, data, err, expect_err));
      else if (!err && check_data && rdata !== expect_data)
        fail($sformatf("APB %s: read 0x%08h, expected 0x%08h", what, rdata, expect_data));

      // after a wrong RATE the link is judged by the rate read
      if (!write && word == ADDR_RATE && !err && rdata[0] !== rate) rate = rdata[0];
    endfunction

    function bit refused_before_reset(bit write, logic [7:0] word, logic [31:0] data);
      if (!write) return word > ADDR_TRIGGER_LATENCY;
      case (word)
        ADDR_CTRL, ADDR_RATE, ADDR_ECC_TEST, ADDR_STATUS_CLEAR: return 0;
        ADDR_LATENCY: return before_trig_en || data < 8 || data > 500;
        ADDR_CAP: return data > NBANKS;
        ADDR_ECC_TEST_CLUSTER: return data > NBANKS - 1;
        default: return 1;
      endcase
    endfunction

    function bit value_before_reset(logic [7:0] word, output logic [31:0] value);
      value = '0;
      case (word)
        ADDR_CTRL: value = {30'b0, before_ro_en, before_trig_en};
        ADDR_LATENCY: value = before_latency;
        ADDR_CAP: value = before_cap;
        ADDR_RATE: begin
          if (rate_unknown) return 0;
          value = {31'b0, rate};
        end
        ADDR_ECC_TEST_CLUSTER: value = before_ecc_index;
        ADDR_INFO: value = NBANKS;
        ADDR_STATUS_CLEAR: value = '0;
        default: return 0;
      endcase
      return 1;
    endfunction

    // The write edge is the fourth clk_core edge after edge 1, counted from the
    // last edge seen. The bench's half period is whole picoseconds.
    function real write_edge(real from);
      real period;
      real edge_one;
      period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
      edge_one = from + pclk_period;
      return core_edge - $floor((core_edge - edge_one - 0.0005) / period) * period + 3.0 * period;
    endfunction

    // An access that rst_core_n meets, by where the fall lies. Edge n ends
    // cycle n of the access, and the core carries out a write no earlier than
    // its write edge. Core registers are cleared by the reset whatever the
    // outcome, so only RATE keeps a write. prdata is not defined when the fall
    // meets the edge that samples penable, taken as within 0.5 ns.
    function void reset_outcome(bit write, logic [7:0] word, logic [31:0] data, logic [31:0] rdata, bit err,
                                real from, int answer_edge, string what);
      real fall;
      real answer_in;
      real answered;
      bit refused;
      bit known;
      logic [31:0] expect_data;
      string where;

      fall = core_reset_from;
      answer_in = from + 4.0 * pclk_period;
      answered = from + answer_edge * pclk_period;
      refused = refused_before_reset(write, word, data);
      known = value_before_reset(word, expect_data);
      where = $sformatf("%0.3f ns after the setup cycle began", fall - from);

      // fall in the cycle in which pready is high
      if (fall >= answered) begin
        if (err != refused)
          fail($sformatf("APB %s data 0x%08h, core reset %s: pslverr %0d, expected %0d", what, data, where, err,
                         refused));
        else if (!write && !err && known && rdata !== expect_data)
          fail($sformatf("APB %s, core reset %s: read 0x%08h, expected 0x%08h", what, where, rdata, expect_data));
        if (write && !err && word == ADDR_RATE) begin
          rate = data[0];
          rate_unknown = 0;
        end
        return;
      end

      if (write && !refused && fall >= write_edge(from)) begin
        if (fall >= answer_in && err)
          fail($sformatf("APB %s data 0x%08h, core reset %s: pslverr, although the answer was in", what, data,
                         where));
        if (word == ADDR_RATE) begin
          rate_unknown = err;
          if (!err) rate = data[0];
          if (err) note($sformatf("APB %s with pslverr in the window, %s", what, where));
        end
        return;
      end

      if (!err) begin
        fail($sformatf("APB %s data 0x%08h, core reset %s: completed without pslverr", what, data, where));
        if (!write && known && rdata !== expect_data)
          fail($sformatf("APB %s, core reset %s: read 0x%08h, expected 0x%08h", what, where, rdata, expect_data));
      end else if (fall >= answer_in && fall < answered - 0.5 && rdata !== 32'h0) begin
        fail($sformatf("APB %s, core reset %s: prdata 0x%08h with pslverr", what, where, rdata));
      end
    endfunction

    function void check_trigger_latency(logic [31:0] value, real read_from);
      if (value[31:8] != 0) begin
        fail($sformatf("TRIGGER_LATENCY reads 0x%08h, unused bits set", value));
        return;
      end
      if (last_trigger == null) begin
        if (value != 0) fail($sformatf("TRIGGER_LATENCY reads %0d with no trigger since reset", value));
        return;
      end
      if (last_trigger.surely_released && last_trigger.surely_time <= read_from && !last_trigger.contended) begin
        if (value != UNCONTENDED_LATENCY)
          fail($sformatf("TRIGGER_LATENCY reads %0d after an uncontended trigger, expected %0d", value,
                         UNCONTENDED_LATENCY));
        if (int'(value) > latency_max_seen) latency_max_seen = value;
      end else if (value != 0 && value < UNCONTENDED_LATENCY) begin
        fail($sformatf("TRIGGER_LATENCY reads %0d, below the uncontended %0d", value, UNCONTENDED_LATENCY));
      end
    endfunction

    // link receiver

    function void link_reset(real now);
      rx_reset_bytes = 0;
      rx_open = 0;
      rx_packet = null;
      rx_idles = 0;
      rx_last_packet = null;
    endfunction

    function trigger_record match_packet(int event_number, real now);
      if (stale.size() > 0 && rx_sop_time > stale_start_until) stale.delete();
      if (stale.size() > 0) begin
        rx_stale = 1;
        return stale.pop_front();
      end
      rx_stale = 0;
      while (pending.size() > 0 && pending[0].maybe_flushed && pending[0].event_number != event_number) begin
        note($sformatf("flushed by the readout reset: %s", pending[0].describe()));
        void'(pending.pop_front());
      end
      if (readout_flush_open) begin
        foreach (pending[i]) pending[i].maybe_flushed = 0;
        readout_flush_open = 0;
      end
      if (pending.size() == 0) begin
        fail($sformatf("packet with event %0d on the link, none expected", event_number));
        return null;
      end
      if (pending[0].event_number != event_number) begin
        fail($sformatf("packet with event %0d on the link, expected %s", event_number, pending[0].describe()));
        foreach (pending[i]) begin
          if (pending[i].event_number == event_number) begin
            for (int j = 0; j < i; j++) void'(pending.pop_front());
            return pending[0];
          end
        end
        return null;
      end
      return pending[0];
    endfunction

    function void link_byte(bit k, logic [7:0] data, real now, real period);
      if (!rx_open) begin
        if (rx_reset_bytes >= 0 && !k && data == 8'h00 && rx_reset_bytes < 4) begin
          rx_reset_bytes++;
          return;
        end
        rx_reset_bytes = -1;
        if (k && data == K_IDLE) begin
          rx_idles++;
          return;
        end
        if (k && data == K_SOP) begin
          if (!ro_en && now > ro_en_changed_at + 8 * 24.95 && !(access_open && access_addr == ADDR_CTRL))
            fail("packet started while CTRL.ro_en is 0");
          rx_open = 1;
          rx_sop_time = now;
          rx_bytes = 0;
          rx_packet = null;
          rx_stale = 0;
          return;
        end
        fail($sformatf("link byte k=%0d 0x%02h outside a packet", k, data));
        return;
      end

      if (rx_stale && now > stale_until) fail("stale packet byte after the FIFO flush");
      if (k) begin
        if (rx_stale && rx_bytes % 4 == 0 && data == K_IDLE) begin
          note("stale packet cut at a word boundary");
          rx_open = 0;
          rx_idles = 1;
          rx_last_packet = null;
          return;
        end
        fail($sformatf("control character 0x%02h inside a packet after %0d bytes", data, rx_bytes));
        rx_open = 0;
        if (rx_packet != null && !rx_stale && pending.size() > 0 && pending[0] == rx_packet) void'(pending.pop_front());
        rx_packet = null;
        rx_idles = data == K_IDLE ? 1 : 0;
        return;
      end

      if (rx_bytes % 4 == 0 && rx_packet != null) rx_packet.word_times.push_back(now);
      rx_word = {rx_word[23:0], data};
      rx_bytes++;
      if (rx_bytes % 4 != 0) return;

      if (rx_bytes == 4) begin
        start_packet(now, period);
        if (rx_packet == null) return;
        rx_packet.word_times.push_back(now - 3 * period);
      end
      check_word(rx_bytes / 4 - 1, now);
    endfunction

    function void start_packet(real now, real period);
      trigger_record expected;

      if (rx_word[31] != 1'b1) fail($sformatf("first word 0x%08h after start of packet is not a header", rx_word));
      expected = match_packet(rx_word[10:0], now);
      rx_packet = expected;
      rx_unknown_words = 1 + rx_word[26:23];
      if (expected == null) return;
      if (rx_word[26:23] != expected.words[0][26:23])
        fail($sformatf("%s: header count %0d, expected %0d", expected.describe(), rx_word[26:23],
                       expected.words[0][26:23]));
      if (!rx_stale) rx_unknown_words = expected.words.size();
      if (rx_stale && now > stale_until) fail("stale packet after the FIFO flush");

      // at most one idle once the next packet is complete in the fifo
      if (!rx_stale && rx_last_packet != null && rx_last_end > link_rule_from
          && expected.surely_released
          && expected.surely_time + cycles(PACKET_WRITE_CYCLES) + 8 * period < rx_last_end
          && ro_en && ro_en_changed_at + 2000.0 < rx_last_end) begin
        idle_rule_checks++;
        if (rx_idles > 1)
          fail($sformatf("%0d idles before %s, which was complete in the FIFO", rx_idles, expected.describe()));
      end

      expected.started = 1;
      if (!rx_stale) begin
        sop_times.push_back(now);
        packet_count_seen.push_back(rx_word[26:23]);
        packet_selected_seen.push_back(expected.selected);
        packet_header_seen.push_back(rx_word);
        foreach (expected.ecc_events[i]) expected.ecc_events[i].latest = now;
      end
    endfunction

    function void check_word(int position, real now);
      trigger_record expected;
      expected = rx_packet;
      if (expected == null) begin
        if (position + 1 >= rx_unknown_words) begin
          rx_open = 0;
          rx_idles = 0;
        end
        return;
      end
      if ((rx_word & expected.care[position]) !== (expected.words[position] & expected.care[position]))
        fail($sformatf("%s word %0d: seen 0x%08h, expected 0x%08h (care 0x%08h)", expected.describe(),
                       position, rx_word, expected.words[position], expected.care[position]));
      if (position == expected.words.size() - 1) begin
        rx_open = 0;
        rx_idles = 0;
        rx_last_end = now;
        if (!rx_stale) begin
          rx_last_packet = expected;
          delivered++;
          if (pending.size() > 0 && pending[0] == expected) void'(pending.pop_front());
          note($sformatf("delivered %s", expected.describe()));
        end else begin
          rx_last_packet = null;
        end
        rx_packet = null;
      end
    endfunction

    // end of run

    function int outstanding();
      int count;
      count = 0;
      foreach (pending[i]) begin
        if (!pending[i].maybe_flushed) count++;
      end
      return count;
    endfunction

    function void settle();
      trigger_record kept[$];
      foreach (pending[i]) begin
        if (!pending[i].maybe_flushed) kept.push_back(pending[i]);
      end
      pending = kept;
      readout_flush_open = 0;
    endfunction

  endclass

endpackage
