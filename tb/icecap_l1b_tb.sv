module icecap_l1b_tb;

  import l1b_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // dut ports
  logic clk_core = 0;
  logic rst_core_n = 1;
  logic [119:0] clu_data = '0;
  logic [7:0] clu_valid = '0;
  logic clu_ovf = 0;
  logic clu_strobe = 0;
  logic [8:0] xtag;
  logic fc_l1a = 0;
  logic fc_bcr = 0;
  logic fc_ecr = 0;
  logic fc_phase;
  logic clk_rd640 = 0;
  logic clk_rd320 = 0;
  logic rst_rd_n = 1;
  logic ro_clk;
  logic [7:0] ro_data;
  logic ro_k;
  logic pclk = 0;
  logic presetn = 1;
  logic [7:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  icecap_l1b dut (.*);

  localparam real PCLK_PERIOD = 50.0;
  localparam real RD640_PERIOD = 12.475;
  localparam real RD320_PERIOD = 24.95;
  localparam real SCAN_PERIOD = 40.0;
  localparam real PULSE_LIMIT = 6.2;
  localparam real WATCHDOG_NS = 1.5e6;

  l1b_model model;
  string test;
  real core_period = 8.316;
  int bench_errors = 0;

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks

  initial begin
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // both readout clocks come from one process, so their rising edges coincide
  initial begin
    #3.9;
    forever begin
      clk_rd640 = 1;
      clk_rd320 = ~clk_rd320;
      #6.238;
      clk_rd640 = 0;
      #6.237;
    end
  end

  initial begin
    #11.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #5.1;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // crossing stimulus

  localparam int LANES = 8;
  localparam int PAIRS = NBANKS / 2;

  typedef struct {
    int count;
    bit overflow;
    bit l1a;
    bit bcr;
    bit ecr;
    int extra_strobe;
    int loose_commands;
    bit mark;
  } plan_t;

  int core_cycle = 0;
  int next_strobe = 6;
  int last_strobe = -100;
  int last_accepted = -100;
  int skip_cycle = -1;
  bit core_release_request = 0;
  plan_t plans[$];
  plan_t plan_at[int];
  bit marked[int];
  int fill_count = 0;
  bit fill_adaptive = 0;
  int pair_short = 0;                     // 1 while filling, then 2 on through the sequence
  int pair_sequence[$] = '{0, LANES, 2, 1, 0, NBANKS, LANES, NBANKS};
  bit pair_overflow[$] = '{0, 0, 1, 0, 0, 0, 1, 0};
  bit profile_overflow = 0;
  int overflow_percent = 0;
  int trigger_every = 0;
  int trigger_budget = -1;
  int trigger_outstanding = 0;
  int since_trigger = 0;
  int quiet_triggers = 0;
  int quiet_clusters = 0;
  int forced_empty = 0;
  int skipped_triggers = 0;
  int extra_cycle = -1;
  int loose_cycle = -1;
  int xtag_expected = 0;
  int xtag_cycles[$];
  int xtag_values[$];
  int phase_cycles[$];
  bit core_checks = 0;
  int release_lead = 0;
  bit release_strobes = 0;
  int release_cycle = -100;
  int marked_lanes[int];
  bit marked_overflow[int];

  function automatic plan_t crossing_plan(int count = -1);
    plan_t plan;
    plan.count = count;
    plan.overflow = 0;
    plan.l1a = 0;
    plan.bcr = 0;
    plan.ecr = 0;
    plan.extra_strobe = 0;
    plan.loose_commands = 0;
    plan.mark = 0;
    return plan;
  endfunction

  function automatic logic [119:0] random_bus();
    logic [119:0] bus;
    for (int i = 0; i < 4; i++) bus[30*i +: 30] = {$urandom, $urandom};
    return bus;
  endfunction

  function automatic logic [7:0] choose_lanes(int count);
    logic [7:0] lanes;
    int lane;
    lanes = '0;
    while ($countones(lanes) < count) begin
      lane = $urandom_range(LANES - 1, 0);
      lanes[lane] = 1'b1;
    end
    return lanes;
  endfunction

  task automatic drive_between_strobes();
    clu_strobe = 0;
    clu_data = random_bus();
    clu_valid = $urandom;
    clu_ovf = $urandom_range(1, 0);
    fc_l1a = $urandom_range(99, 0) < 3;
    fc_bcr = $urandom_range(99, 0) < 2;
    fc_ecr = $urandom_range(99, 0) < 2;
  endtask

  task automatic drive_ignored_strobe();
    clu_strobe = 1;
    clu_data = random_bus();
    clu_valid = $urandom;
    clu_ovf = $urandom_range(1, 0);
    fc_l1a = 1;
    fc_bcr = 1;
    fc_ecr = 1;
  endtask

  function automatic int profile_count(real strobe_time);
    int count;
    int low;
    int high;

    if (quiet_clusters > 0) return 0;
    if (pair_short == 1) begin
      model.room_bounds(strobe_time, low, high);
      if (low >= NBANKS + 4) return NBANKS;
      if (low != high) return 0;
      if (low > 2) return low - 2;
      pair_short = 2;
    end
    if (pair_short >= 2) begin
      count = pair_sequence[pair_short - 2];
      profile_overflow = pair_overflow[pair_short - 2];
      pair_short = pair_short - 1 == pair_sequence.size() ? 0 : pair_short + 1;
      return count;
    end
    count = fill_count;
    if (count < 0) count = $urandom_range(9, 0) > 6 ? NBANKS : $urandom_range(NBANKS, 0);
    profile_overflow = $urandom_range(99, 0) < overflow_percent;
    if (fill_adaptive && model.decide(count, strobe_time) == UNDECIDED) begin
      model.room_bounds(strobe_time, low, high);
      model.note($sformatf("crossing %0d sent empty, its drop depends on timing (room %0d to %0d)", model.crossings,
                           low, high));
      forced_empty++;
      count = 0;
    end
    return count;
  endfunction

  function automatic bit profile_trigger(real strobe_time);
    bit wanted;
    wanted = 0;
    since_trigger++;
    if (trigger_every > 0 && trigger_budget != 0 && since_trigger >= trigger_every) wanted = 1;
    if (trigger_outstanding > 0 && model.outstanding() < trigger_outstanding) wanted = 1;
    if (!wanted || quiet_triggers > 0 || !model.trig_en) return 0;
    if (model.trigger_fate(strobe_time) == UNDECIDED) begin
      skipped_triggers++;
      return 0;
    end
    since_trigger = 0;
    if (trigger_budget > 0) trigger_budget--;
    return 1;
  endfunction

  task automatic accept_crossing();
    plan_t plan;
    int index;
    real strobe_time;
    int count;
    bit l1a;
    bit in_pair;
    logic [7:0] lanes;
    logic [119:0] bus;
    logic [14:0] clusters[$];
    int crossing_number;

    index = model.crossings;
    strobe_time = $realtime - core_period / 8.0;
    plan = crossing_plan();
    if (plan_at.exists(index)) begin
      plan = plan_at[index];
      plan_at.delete(index);
    end else if (plans.size() > 0) begin
      plan = plans.pop_front();
    end

    // the crossings that bring the ring to one pair short are triggered one latency later
    in_pair = pair_short != 0;
    profile_overflow = 0;
    count = plan.count >= 0 ? plan.count : profile_count(strobe_time);
    plan.overflow |= profile_overflow;
    if (in_pair && (pair_short != 1 || (count > 0 && count < NBANKS))) plan.mark = 1;

    l1a = plan.l1a;
    if (marked.exists(index - model.latency)) begin
      marked.delete(index - model.latency);
      if (quiet_triggers > 0 || model.trigger_fate(strobe_time) == UNDECIDED)
        fail($sformatf("stimulus: trigger for marked crossing %0d cannot be sent", index - model.latency));
      else
        l1a = 1;
    end
    if (!l1a) l1a = profile_trigger(strobe_time);

    lanes = choose_lanes(count);
    bus = random_bus();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) clusters.push_back(bus[15*lane +: 15]);
    end
    clu_strobe = 1;
    clu_data = bus;
    clu_valid = lanes;
    clu_ovf = plan.overflow;
    fc_l1a = l1a;
    fc_bcr = plan.bcr;
    fc_ecr = plan.ecr;

    crossing_number = model.crossing(strobe_time, clusters, plan.overflow, l1a, plan.bcr, plan.ecr);
    xtag_cycles.push_back(core_cycle + 2);
    xtag_values.push_back(crossing_number % 512);
    last_accepted = core_cycle;
    phase_cycles.push_back(core_cycle + 3);
    if (plan.mark) begin
      marked[index] = 1;
      marked_lanes[index] = count;
      marked_overflow[index] = plan.overflow;
    end
    if (plan.extra_strobe > 0) extra_cycle = core_cycle + plan.extra_strobe;
    if (plan.loose_commands > 0) loose_cycle = core_cycle + plan.loose_commands;
  endtask

  initial begin : crossing_driver
    forever begin
      @(posedge clk_core);
      #(core_period / 8.0);
      core_cycle++;
      if (model == null) continue;
      model.tick($realtime);
      drive_between_strobes();

      // release one or two cycles ahead of the strobe
      if (core_release_request && release_lead > 0 && core_cycle == next_strobe - release_lead) begin
        rst_core_n = 1;
        core_release_request = 0;
        release_cycle = core_cycle;
        model.core_reset_release($realtime);
      end

      if (core_cycle == next_strobe) begin
        next_strobe += 3;
        last_strobe = core_cycle;
        if (core_release_request) begin
          rst_core_n = 1;
          core_release_request = 0;
          release_cycle = core_cycle;
          model.core_reset_release($realtime);
          drive_ignored_strobe();
        end else if (!rst_core_n) begin
          drive_ignored_strobe();
        end else if (core_cycle <= release_cycle + 1) begin
          drive_ignored_strobe();
        end else begin
          accept_crossing();
        end
      end else if (release_strobes && core_cycle <= release_cycle + 1) begin
        drive_ignored_strobe();
      end else if (core_cycle == extra_cycle) begin
        drive_ignored_strobe();
      end else if (core_cycle == loose_cycle) begin
        fc_l1a = 1;
        fc_bcr = 1;
        fc_ecr = 1;
      end
    end
  end

  // xtag and fc_phase in every cycle
  always @(negedge clk_core) begin
    if (core_checks) begin
      while (xtag_cycles.size() > 0 && xtag_cycles[0] <= core_cycle) begin
        xtag_expected = xtag_values.pop_front();
        void'(xtag_cycles.pop_front());
      end
      while (phase_cycles.size() > 0 && phase_cycles[0] < core_cycle) void'(phase_cycles.pop_front());
      if (core_cycle != skip_cycle) begin
        if (xtag !== xtag_expected[8:0])
          fail($sformatf("xtag %0d in cycle %0d, expected %0d", xtag, core_cycle, xtag_expected));
        if (fc_phase !== (phase_cycles.size() > 0 && phase_cycles[0] == core_cycle))
          fail($sformatf("fc_phase %0b in cycle %0d, last accepted strobe in cycle %0d", fc_phase, core_cycle,
                         last_accepted));
      end
    end
  end

  // resets

  task automatic assert_core_reset();
    do @(posedge clk_core); while (core_cycle != last_strobe);
    #(core_period * 0.4);
    core_reset_fall();
  endtask

  task automatic core_reset_fall();
    rst_core_n = 0;
    skip_cycle = core_cycle;
    xtag_cycles.delete();
    xtag_values.delete();
    phase_cycles.delete();
    xtag_expected = 0;
    last_accepted = -100;
    marked.delete();
    model.core_reset_assert($realtime);
  endtask

  task automatic release_core_reset();
    core_release_request = 1;
    while (core_release_request) @(posedge clk_core);
  endtask

  real readout_reset_from = 0.0;
  bit readout_reset_checked = 0;
  real readout_release_time = -1.0;
  real start_limit = -1.0;

  task automatic assert_readout_reset();
    #($urandom_range(120, 5) * 0.1);
    rst_rd_n = 0;
    readout_reset_from = $realtime;
    readout_reset_checked = 1;
    start_limit = -1.0;
    model.readout_reset_assert($realtime);
    model.link_reset($realtime);
  endtask

  // the first rising edge of ro_clk must come within eight selected cycles
  task automatic release_readout_reset();
    real selected;
    selected = model.rate ? RD640_PERIOD : RD320_PERIOD;
    @(posedge clk_rd320);
    #1.0;
    rst_rd_n = 1;
    readout_release_time = $realtime;
    model.readout_reset_release($realtime);
    start_limit = $realtime + 8.0 * selected + 0.1;
  endtask

  // ro_clk may finish the high phase in which the reset came, then stays low
  always @(negedge clk_rd640) begin
    #0.2;
    if (!rst_rd_n && readout_reset_checked && !scan_mode && $realtime > readout_reset_from + 0.5) begin
      if (ro_fall > readout_reset_from && ro_clk !== 1'b0) fail("ro_clk high during the readout reset");
      if (ro_data !== 8'h00 || ro_k !== 1'b0)
        fail($sformatf("readout reset: ro_data 0x%02h ro_k %0b", ro_data, ro_k));
    end
  end

  // apb

  function automatic bit listed(logic [7:0] addr);
    logic [7:0] word;
    word = {addr[7:2], 2'b00};
    return word <= ADDR_TRIGGER_LATENCY;
  endfunction

  real access_from = 0.0;
  bit apb_placed = 0;

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err, input bit aligned = 0);
    real from;
    real to;
    int waits;
    bit guard_triggers;
    bit guard_clusters;
    logic [7:0] word;

    word = {addr[7:2], 2'b00};
    guard_triggers = write && (word == ADDR_CTRL || word == ADDR_LATENCY || word == ADDR_CAP);
    guard_clusters = write && (word == ADDR_ECC_TEST || word == ADDR_ECC_TEST_CLUSTER) && !apb_placed;
    if (guard_triggers) quiet_triggers++;
    if (guard_clusters) quiet_clusters++;
    if (guard_triggers || guard_clusters) repeat (CONFIG_GUARD_CYCLES + 3) @(posedge clk_core);

    if (!aligned) begin
      @(posedge pclk);
      #1.0;
    end
    from = $realtime - 1.0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : $urandom;
    model.apb_begin(write, addr, from);
    @(posedge pclk);
    #1.0;
    penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%02h never completed", addr));
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(posedge pclk);
    to = $realtime;
    #1.0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = $urandom;
    pwdata = {$urandom};
    model.apb_end(write, addr, data, rdata, err, from, to);
    access_from = from;
    if (waits == 0 && listed(addr) && !model.core_in_reset && from > model.core_reset_to + 4.0 * PCLK_PERIOD)
      fail($sformatf("APB access to core register 0x%02h completed without a wait state", addr));

    if (guard_triggers || guard_clusters) repeat (3) @(posedge clk_core);
    if (guard_triggers) quiet_triggers--;
    if (guard_clusters) quiet_clusters--;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1, addr, data, rdata, err);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] rdata);
    bit err;
    apb_access(0, addr, '0, rdata, err);
  endtask

  task automatic check_reg(logic [7:0] addr);
    logic [31:0] rdata;
    read_reg(addr, rdata);
  endtask

  task automatic read_all();
    logic [7:0] registers[$] = '{ADDR_CTRL, ADDR_LATENCY, ADDR_CAP, ADDR_RATE, ADDR_ECC_TEST, ADDR_INFO,
                                 ADDR_DROPPED, ADDR_LOST_TRIGGERS, ADDR_TRUNCATED, ADDR_ECC_CORRECTED,
                                 ADDR_ECC_UNCORRECTABLE, ADDR_TAG_MISMATCH, ADDR_FLUSH_LOSSES,
                                 ADDR_TRIGGER_LATENCY};
    foreach (registers[i]) check_reg(registers[i]);
  endtask

  always @(negedge pclk) begin
    if (!presetn && $realtime > 60.0 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
      fail($sformatf("APB reset: pready %0b pslverr %0b prdata 0x%08h", pready, pslverr, prdata));
  end

  // pslverr and prdata stay 0 outside the pready cycle
  always @(negedge pclk) begin
    if ($realtime > 60.0 && !scan_mode && pready !== 1'b1 && (pslverr !== 1'b0 || prdata !== 32'h0))
      fail($sformatf("pslverr %0b prdata 0x%08h while pready is %0b", pslverr, prdata, pready));
  end

  // An access with penable out of the APB3 order, checked in every cycle. penable
  // is high from the setup cycle (early), low in the late cycles after it, or high
  // in the two cycles after it and low in the next drop cycles, and high from then
  // on. The messages count the setup cycle as cycle 1, as the interface
  // description does.
  task automatic apb_unordered(input bit write, input logic [7:0] addr, input logic [31:0] data,
                               input bit early, input int late, input int drop,
                               output logic [31:0] rdata, output bit err);
    bit enables[$];
    bit in_reset;
    bit expect_ready;
    bit guard_triggers;
    bit guard_clusters;
    int answer;
    int cycle;
    real from;
    real to;
    logic [7:0] word;
    string kind;

    kind = "read";
    if (write) kind = "write";
    enables.push_back(early);
    for (int i = 0; i < late; i++) enables.push_back(1'b0);
    if (drop > 0) begin
      enables.push_back(1'b1);
      enables.push_back(1'b1);
      for (int i = 0; i < drop; i++) enables.push_back(1'b0);
    end

    word = {addr[7:2], 2'b00};
    guard_triggers = write && (word == ADDR_CTRL || word == ADDR_LATENCY || word == ADDR_CAP);
    guard_clusters = write && (word == ADDR_ECC_TEST || word == ADDR_ECC_TEST_CLUSTER);
    if (guard_triggers) quiet_triggers++;
    if (guard_clusters) quiet_clusters++;
    if (guard_triggers || guard_clusters) repeat (CONFIG_GUARD_CYCLES + 3) @(posedge clk_core);

    // setup cycle
    @(posedge pclk);
    #1.0;
    from = $realtime - 1.0;
    in_reset = model.core_in_reset && from > model.core_reset_from + 3.0 * PCLK_PERIOD;
    if (model.core_in_reset && !in_reset) fail("stimulus: unordered APB access too close to the core reset");
    if (!model.core_in_reset && from <= model.core_reset_to + 5.0 * PCLK_PERIOD)
      fail("stimulus: unordered APB access too close to the end of the core reset");
    psel = 1;
    penable = early;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : $urandom;
    model.apb_begin(write, addr, from);

    // the answer is in from edge 4, pready follows the first edge from there that samples penable
    answer = 3;
    while (answer < enables.size() && !enables[answer]) answer++;
    cycle = 0;
    forever begin
      @(negedge pclk);
      expect_ready = in_reset ? cycle % 2 == 1 : cycle == answer + 1;
      if (pready !== expect_ready)
        fail($sformatf("APB %s 0x%02h, penable early %0b late %0d drop %0d: pready %0b in cycle %0d, expected %0b",
                       kind, addr, early, late, drop, pready, cycle + 1, expect_ready));
      if (in_reset && pready === 1'b1 && pslverr !== 1'b1)
        fail($sformatf("APB access 0x%02h answered without pslverr during the core reset", addr));
      if ((pready === 1'b1 && penable) || cycle > answer + 4) break;
      @(posedge pclk);
      #1.0;
      cycle++;
      penable = cycle < enables.size() ? enables[cycle] : 1'b1;
    end
    rdata = prdata;
    err = pslverr;
    @(posedge pclk);
    to = $realtime;
    #1.0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = $urandom;
    pwdata = {$urandom};
    if (model.core_in_reset != in_reset) fail("stimulus: core reset changed during an unordered APB access");
    model.apb_end(write, addr, data, rdata, err, from, to, answer + 1);
    access_from = from;
    @(negedge pclk);
    if (pready !== 1'b0) fail($sformatf("APB %s 0x%02h: pready high for more than one cycle", kind, addr));

    if (guard_triggers || guard_clusters) repeat (3) @(posedge clk_core);
    if (guard_triggers) quiet_triggers--;
    if (guard_clusters) quiet_clusters--;
  endtask

  // link and readout clock

  bit link_on = 0;
  bit pulse_on = 0;
  bit rate_checks = 0;
  real ro_rise = -1.0;
  real ro_fall = -1.0;
  real ro_period = RD320_PERIOD;
  real narrowest = 1.0e9;
  int last_class = -1;
  int class_run = 0;
  int stable_class = -1;
  int switches_to_320 = 0;
  int switches_to_640 = 0;
  int scan_periods = 0;
  real stop_starts[$];
  real stop_ends[$];

  function automatic int period_class(real period);
    if (period > RD640_PERIOD - 0.05 && period < RD640_PERIOD + 0.05) return 1;
    if (period > RD320_PERIOD - 0.05 && period < RD320_PERIOD + 0.05) return 0;
    if (period > SCAN_PERIOD - 0.05 && period < SCAN_PERIOD + 0.05) return 3;
    return 2;
  endfunction

  task automatic check_phase(real width, string phase);
    if (!pulse_on) return;
    if (width < narrowest) narrowest = width;
    if (width < PULSE_LIMIT) fail($sformatf("ro_clk %s phase of %0.3f ns", phase, width));
  endtask

  always @(posedge ro_clk) begin
    real now;
    int kind;
    now = $realtime;
    if (start_limit > 0.0) begin
      if (now > start_limit) fail($sformatf("ro_clk started %0.1f ns after the readout reset", now - readout_release_time));
      start_limit = -1.0;
    end
    if (!rst_rd_n && readout_reset_checked && !scan_mode && now > readout_reset_from + 0.5)
      fail("ro_clk rose during the readout reset");
    if (ro_fall >= 0.0) check_phase(now - ro_fall, "low");
    if (ro_rise >= 0.0) begin
      ro_period = now - ro_rise;
      kind = period_class(ro_period);
      if (kind == 3) scan_periods++;
      if (kind == 2 && pulse_on) begin
        stop_starts.push_back(ro_rise);
        stop_ends.push_back(now);
      end
      class_run = kind == last_class ? class_run + 1 : 1;
      last_class = kind;
      if (class_run == 4 && kind <= 1 && kind != stable_class) begin
        if (stable_class == 1 && kind == 0) switches_to_320++;
        if (stable_class == 0 && kind == 1) switches_to_640++;
        stable_class = kind;
      end
    end
    ro_rise = now;
  end

  always @(negedge ro_clk) begin
    if (ro_rise >= 0.0) check_phase($realtime - ro_rise, "high");
    ro_fall = $realtime;
    if (link_on && rst_rd_n) model.link_byte(ro_k, ro_data, $realtime, ro_period > 30.0 ? RD320_PERIOD : ro_period);
  end

  // the link runs at the rate last written once a switch has had time to end
  initial begin
    forever begin
      #250.0;
      if (start_limit > 0.0 && $realtime > start_limit) begin
        fail("ro_clk did not start within eight cycles after the readout reset");
        start_limit = -1.0;
      end
      if (rate_checks && pulse_on && rst_rd_n && model != null && !model.rate_unknown
          && $realtime > readout_release_time + 1500.0 && $realtime > model.rate_changed_at + 1500.0) begin
        if (stable_class != model.rate)
          fail($sformatf("ro_clk runs at %s, RATE is %0d", stable_class == 1 ? "640 Mb/s" : "320 Mb/s", model.rate));
        if ($realtime - ro_rise > 3.0 * RD320_PERIOD) fail("ro_clk stopped");
      end
    end
  end

  // waits

  task automatic wait_crossings(int count);
    int target;
    target = model.crossings + count;
    while (model.crossings < target) @(posedge clk_core);
  endtask

  task automatic wait_delivered(int count, real limit_ns = 200000.0);
    int target;
    real deadline;
    target = model.delivered + count;
    deadline = $realtime + limit_ns;
    while (model.delivered < target && $realtime < deadline) @(posedge clk_core);
    if (model.delivered < target) fail($sformatf("%0d packets delivered, %0d expected", model.delivered, target));
  endtask

  task automatic wait_drained(real limit_ns = 300000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((model.outstanding() > 0 || model.rx_open) && $realtime < deadline) @(posedge clk_core);
    if (model.outstanding() > 0) fail($sformatf("%0d packets never arrived, first %s", model.outstanding(),
                                                model.pending[0].describe()));
  endtask

  task automatic wait_link_idle();
    while (model.rx_open) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
  endtask

  // a LATENCY write is refused while a trigger is in flight
  task automatic wait_triggers_gone(real limit_ns = 300000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (model.trigger_maybe_in_flight($realtime) && $realtime < deadline) @(posedge clk_core);
    if (model.trigger_maybe_in_flight($realtime)) fail("triggers still in flight before a LATENCY write");
  endtask

  task automatic write_latency(int value);
    wait_triggers_gone();
    write_reg(ADDR_LATENCY, value);
  endtask

  // Packets of NBANKS clusters fill the FIFO while the link is off. Where the
  // next full packet could still fit within the model's margin, header-only
  // packets (CAP 0) top it up, so that later triggers surely wait in the queue.
  task automatic fill_fifo(int every);
    int words;
    trigger_every = every;
    trigger_budget = FIFO_SURE_WORDS / (NBANKS + 1);
    words = trigger_budget * (NBANKS + 1);
    while (trigger_budget != 0) @(posedge clk_core);
    trigger_every = 0;
    if (words - 2 + NBANKS + 1 > FIFO_MAYBE_WORDS) return;
    write_reg(ADDR_CAP, 0);
    while (words - 2 + NBANKS + 1 <= FIFO_MAYBE_WORDS) begin
      send_trigger();
      wait_crossings(every);
      words++;
    end
    write_reg(ADDR_CAP, NBANKS);
  endtask

  task automatic stop_triggers();
    trigger_every = 0;
    trigger_budget = -1;
    trigger_outstanding = 0;
    marked.delete();
  endtask

  // bring-up and configuration

  // The resets fall before the first clock edge, so that the flops take them at
  // once. The readout outputs are judged only in later resets, since the
  // readout flops start from any value and see no clock while this one lasts.
  task automatic bring_up();
    #0.5;
    model.core_reset_assert($realtime);
    rst_core_n = 0;
    rst_rd_n = 0;
    presetn = 0;
    #200.0;
    @(posedge pclk);
    #1.0;
    presetn = 1;
    @(posedge clk_rd320);
    #1.0;
    rst_rd_n = 1;
    readout_release_time = $realtime;
    link_on = 1;
    release_core_reset();
    core_checks = 1;
    repeat (20) @(posedge ro_clk);
    pulse_on = 1;
    rate_checks = 1;
    wait_crossings(4);
  endtask

  int last_bcr = -1;

  task automatic send_bcr();
    plan_t plan;
    plan = crossing_plan();
    plan.bcr = 1;
    last_bcr = model.crossings + plans.size();
    plans.push_back(plan);
    wait_crossings(plans.size() + 1);
  endtask

  task automatic configure(int latency, int cap, bit fast, bit trig_en);
    write_reg(ADDR_CTRL, 32'h2);
    if (latency != model.latency) write_latency(latency);
    if (cap != model.cap) write_reg(ADDR_CAP, cap);
    if (fast != model.rate) write_reg(ADDR_RATE, fast);
    send_bcr();
    write_reg(ADDR_CTRL, {30'b0, 1'b1, trig_en});
    check_reg(ADDR_LATENCY);
  endtask

  task automatic send_trigger(int count = -1);
    plan_t plan;
    plan = crossing_plan(count);
    plan.l1a = 1;
    plans.push_back(plan);
  endtask

  task automatic finish_run();
    stop_triggers();
    wait_drained();
    wait_link_idle();
    repeat (60) @(posedge clk_core);
    model.settle();
    read_all();
    report();
  endtask

  task automatic report();
    $display("notes: %0d crossings, %0d dropped, %0d triggers taken, %0d lost, %0d packets delivered",
             model.crossings, model.crossings_dropped, model.triggers_taken, model.triggers_lost, model.delivered);
    $display("notes: %0d crossing numbers not checked, %0d crossings sent empty, %0d triggers left out",
             model.unchecked_numbers, forced_empty, skipped_triggers);
    $display("notes: %0d packets held to the one-idle rule", model.idle_rule_checks);
    if (model.errors + bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors + bench_errors);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int first;
    int last;
    real rate_khz;

    configure(100, NBANKS, 0, 1);
    fill_count = NBANKS;
    wait_crossings(110);
    trigger_outstanding = 12;
    wait_delivered(12);
    first = model.delivered;
    wait_delivered(80);
    last = model.delivered;
    rate_khz = (last - first) / ((model.sop_times[last - 1] - model.sop_times[first - 1]) * 1.0e-6);
    $display("FIGURE trigger_rate_khz %0.1f", rate_khz);
    for (int i = first - 1; i < last; i++) begin
      if (model.packet_count_seen[i] != NBANKS) fail($sformatf("packet %0d carries %0d clusters", i,
                                                               model.packet_count_seen[i]));
    end
    stop_triggers();
    wait_drained();
    if (model.crossings_dropped != 0 || model.triggers_lost != 0) fail("workload dropped crossings or lost triggers");
    finish_run();
  endtask

  task automatic run_latency();
    logic [31:0] value;
    plan_t plan;
    logic [7:0] unlisted[$] = '{8'h9C, 8'h40, 8'h7C, 8'hFC};
    logic [7:0] read_only[$] = '{ADDR_INFO, ADDR_DROPPED, ADDR_FLUSH_LOSSES, ADDR_TRIGGER_LATENCY};

    // triggers in the first latency after reset carry no data
    write_reg(ADDR_CTRL, 32'h3);
    trigger_every = 2;
    trigger_budget = 20;
    while (trigger_budget != 0) @(posedge clk_core);
    wait_crossings(10);
    check_reg(ADDR_TRIGGER_LATENCY);
    write_reg(ADDR_CTRL, 32'h2);

    // reset values and refused accesses
    read_all();
    foreach (unlisted[i]) begin
      check_reg(unlisted[i]);
      write_reg(unlisted[i], 32'h5);
    end
    foreach (read_only[i]) write_reg(read_only[i], 32'h3);
    check_reg(ADDR_STATUS_CLEAR);
    write_reg(ADDR_LATENCY, 7);
    write_reg(ADDR_LATENCY, 501);
    write_reg(ADDR_LATENCY, 32'h3E8);
    write_reg(ADDR_LATENCY, 32'h0001_0020);
    write_reg(ADDR_CAP, NBANKS + 1);
    write_reg(ADDR_CAP, 32'h0000_0014);
    write_reg(ADDR_CAP | 8'h3, 5);
    check_reg(ADDR_CAP | 8'h2);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg(ADDR_CTRL);
    write_reg(ADDR_RATE, 32'hFFFF_FFFE);
    check_reg(ADDR_RATE);
    write_reg(ADDR_ECC_TEST, 32'hA5A5_0000);
    check_reg(ADDR_ECC_TEST);
    write_reg(ADDR_ECC_TEST, 32'h0);
    check_reg(ADDR_ECC_TEST);

    // a trigger while disabled takes no event number
    send_trigger();
    wait_crossings(4);
    configure(40, NBANKS, 1, 1);

    // latency writes are refused while triggers are enabled
    write_reg(ADDR_LATENCY, 60);
    check_reg(ADDR_LATENCY);
    fill_count = -1;
    wait_crossings(45);

    // uncontended triggers, two in each queue entry
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++) begin
      send_trigger(i % (LANES + 1));
      wait_crossings(14);
      check_reg(ADDR_TRIGGER_LATENCY);
      wait_crossings(6);
    end

    // fast commands, alone and together
    plan = crossing_plan();
    plan.ecr = 1;
    plans.push_back(plan);
    send_trigger();
    wait_crossings(30);
    plan = crossing_plan();
    plan.l1a = 1;
    plan.ecr = 1;
    plans.push_back(plan);
    wait_crossings(30);
    plan = crossing_plan();
    plan.l1a = 1;
    plan.bcr = 1;
    plans.push_back(plan);
    wait_crossings(30);

    // commands off the strobe and strobes too close to the last one
    for (int offset = 1; offset <= 2; offset++) begin
      plan = crossing_plan();
      plan.loose_commands = offset;
      plans.push_back(plan);
      plan = crossing_plan();
      plan.extra_strobe = offset;
      plans.push_back(plan);
      send_trigger();
      wait_crossings(30);
    end

    // queued triggers keep their event numbers across an ECR
    for (int i = 0; i < 5; i++) send_trigger(NBANKS);
    plan = crossing_plan();
    plan.ecr = 1;
    plans.push_back(plan);
    send_trigger();
    wait_crossings(60);
    wait_drained();

    $display("FIGURE trigger_latency_cycles %0d", model.latency_max_seen);
    if (model.latency_max_seen < 0) fail("no uncontended TRIGGER_LATENCY was read");
    latency_after_reset();
    stop_triggers();
    wait_drained();
    wait_link_idle();
    model.settle();
    read_all();
    check_scan_clock();
    report();
  endtask

  // in shift mode the readout root follows scan_clk, but never with scan_en alone
  task automatic check_scan_clock();
    link_on = 0;
    pulse_on = 0;
    rate_checks = 0;
    core_checks = 0;
    #100.0;
    scan_en = 1;
    #200.0;
    scan_periods = 0;
    #(12 * SCAN_PERIOD);
    if (scan_periods != 0) fail($sformatf("ro_clk ran %0d periods of scan_clk with scan_mode 0", scan_periods));
    scan_mode = 1;
    #200.0;
    scan_periods = 0;
    #(12 * SCAN_PERIOD);
    if (scan_periods < 8) fail($sformatf("ro_clk ran %0d periods of scan_clk in shift mode", scan_periods));
  endtask

  real rate_write_times[$];

  task automatic write_rate(bit fast);
    write_reg(ADDR_RATE, fast);
    rate_write_times.push_back(access_from);
  endtask

  // a write lands in a switch when the clock stopped before the access began
  // and was still stopped once the write could have reached the core
  function automatic int writes_during_switch();
    int count;
    count = 0;
    foreach (rate_write_times[i]) begin
      foreach (stop_starts[j]) begin
        if (stop_starts[j] < rate_write_times[i] && stop_ends[j] > rate_write_times[i] + PCLK_PERIOD + 20.0) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic run_rate_switch();
    real longest;

    configure(24, NBANKS, 0, 1);
    fill_count = -1;
    wait_crossings(30);
    trigger_outstanding = 6;
    wait_delivered(4);
    for (int i = 0; i < 22; i++) begin
      write_rate(1);
      #($urandom_range(1400, 800) * 1.0);
      if (i % 4 == 3) begin
        write_rate(0);
        write_rate(1);
        #1200.0;
      end
      write_rate(0);
      #($urandom_range(1400, 800) * 1.0);
    end
    #1600.0;
    longest = 0.0;
    foreach (stop_starts[i]) begin
      if (stop_ends[i] - stop_starts[i] > longest) longest = stop_ends[i] - stop_starts[i];
    end
    $display("notes: %0d RATE writes, %0d of them while the clock was switching; longest stop %0.1f ns",
             rate_write_times.size(), writes_during_switch(), longest);
    $display("FIGURE switches_to_320 %0d", switches_to_320);
    $display("FIGURE switches_to_640 %0d", switches_to_640);
    $display("FIGURE narrowest_rd_pulse_ns %0.3f", narrowest);
    finish_run();
  endtask

  task automatic run_core_reset();
    int switches;
    logic [31:0] rdata;
    bit err;

    configure(16, NBANKS, 1, 1);
    fill_count = NBANKS;
    wait_crossings(20);
    trigger_outstanding = 10;
    wait_delivered(12);
    check_reg(ADDR_RATE);
    switches = switches_to_320 + switches_to_640;

    // reset in the middle of a packet on the link and of an APB read
    while (!(model.rx_open && model.rx_bytes <= 2)) @(negedge ro_clk);
    fork
      check_reg(ADDR_CTRL);
      begin
        repeat (2) @(posedge pclk);
        assert_core_reset();
      end
    join
    trigger_outstanding = 0;
    repeat (6) @(posedge pclk);
    check_reg(ADDR_CTRL);
    write_reg(ADDR_CAP, 3);
    check_reg(ADDR_RATE);
    repeat (120) @(posedge clk_core);

    // a strobe with every command in the first cycle, an access in the first pclk cycle
    release_core_reset();
    @(posedge pclk);
    #1.0;
    apb_access(1, ADDR_CAP, 5, rdata, err, 1);
    repeat (6) @(posedge pclk);
    check_reg(ADDR_CAP);

    // triggers before one latency has passed carry no data, the next selects the first crossing
    write_reg(ADDR_LATENCY, 201);
    write_reg(ADDR_CTRL, 32'h3);
    for (int index = 199; index <= 202; index++) begin
      plan_t plan;
      plan = crossing_plan();
      plan.l1a = 1;
      plan_at[index] = plan;
    end
    while (model.crossings < 210) @(posedge clk_core);
    write_reg(ADDR_CTRL, 32'h2);
    read_all();
    if (switches_to_320 + switches_to_640 != switches) fail("the link rate changed across a core reset");

    configure(16, NBANKS, 1, 1);
    wait_crossings(20);
    trigger_outstanding = 8;
    wait_delivered(15);
    core_release_phases();
    core_reset_sweep();
    finish_run();
  endtask

  // core reset falling across an access

  real core_edge = 0.0;
  int sweep_accesses[3];
  int sweep_on_link = 0;
  int sweep_window[3];
  int sweep_window_errors = 0;
  int sweep_window_kept = 0;

  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (model != null) model.core_edge = $realtime;
  end

  // Kind 0 writes RATE, kind 1 writes CAP and kind 2 reads LATENCY or RATE.
  // penable rises in cycle late + 2, so the access is answered at edge answer.
  // With core_index 0 to 5 the fall is placed shift after that clk_core edge
  // of the cycle, and with core_index -1 shift after the pclk edge that ends
  // the cycle.
  task automatic sweep_point(int kind, int late, int cycle, int core_index, real shift);
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    bit first_err;
    int answer;
    int ready_cycle;
    int fourth_edge;
    real from;
    real to;
    real fall;
    real start;
    real phase;
    real offset;
    bit window;

    write = kind != 2;
    case (kind)
      0: addr = ADDR_RATE;
      1: addr = ADDR_CAP;
      default: addr = sweep_accesses[2] % 2 ? ADDR_RATE : ADDR_LATENCY;
    endcase
    data = kind == 0 ? 32'(!model.rate) : 3 + (cycle + core_index) % 4;
    answer = late + 2 > 4 ? late + 2 : 4;
    if (kind == 1) begin
      quiet_triggers++;
      repeat (CONFIG_GUARD_CYCLES + 3) @(posedge clk_core);
    end

    // the setup cycle begins two pclk edges later
    @(posedge pclk);
    from = $realtime + 2.0 * PCLK_PERIOD;
    if (core_index < 0) begin
      fall = from + cycle * PCLK_PERIOD + shift;
    end else begin
      start = from + (cycle - 1) * PCLK_PERIOD;
      fall = core_edge + $ceil((start - core_edge) / core_period) * core_period + core_index * core_period + shift;
      phase = fall - from - $floor((fall - from) / PCLK_PERIOD) * PCLK_PERIOD;
      if (phase < 0.2 || phase > PCLK_PERIOD - 0.2) fall += 0.5;
    end
    if (fall < $realtime + 0.5) fall += core_period;
    if (fall > from + (answer + 1) * PCLK_PERIOD - 0.5) fall -= core_period;
    offset = fall - from;

    fork
      begin
        #(fall - $realtime);
        if (model.rx_open) sweep_on_link++;
        core_reset_fall();
      end
      begin
        repeat (2) @(posedge pclk);
        #1.0;
        psel = 1;
        penable = 0;
        pwrite = write;
        paddr = addr;
        pwdata = write ? data : $urandom;
        model.apb_begin(write, addr, from);
        ready_cycle = 0;
        for (int cycle_now = 1; cycle_now <= answer + 8; cycle_now++) begin
          @(negedge pclk);
          if (pready === 1'b1) begin
            ready_cycle = cycle_now;
            break;
          end
          @(posedge pclk);
          #1.0;
          penable = cycle_now + 1 >= late + 2;
        end
        rdata = prdata;
        err = pslverr;
        @(posedge pclk);
        to = $realtime;
        model.apb_end(write, addr, data, rdata, err, from, to, answer);
        #1.0;
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = $urandom;
        pwdata = {$urandom};
        @(negedge pclk);
        if (pready !== 1'b0) fail($sformatf("APB access to 0x%02h: pready high for more than one cycle", addr));
      end
    join
    sweep_accesses[kind]++;

    // pready by the rule of its outcome. A fall before edge -1 is seen by edge
    // 1, the third edge after it, so that access is answered in cycle 2.
    if (ready_cycle == 0) begin
      fail($sformatf("APB access to 0x%02h with the core reset %0.3f ns into it never completed", addr, offset));
    end else if (!err && ready_cycle != answer + 1) begin
      fail($sformatf("APB access to 0x%02h, core reset %0.3f ns into it: pready in cycle %0d without pslverr, expected %0d",
                     addr, offset, ready_cycle, answer + 1));
    end else if (err && offset < -PCLK_PERIOD && ready_cycle != 2) begin
      fail($sformatf("APB access to 0x%02h, core reset %0.3f ns ahead of it: pready in cycle %0d, expected 2", addr,
                     -offset, ready_cycle));
    end else if (err) begin
      fourth_edge = int'($floor(offset / PCLK_PERIOD)) + 4;
      if (ready_cycle < 2 || ready_cycle > fourth_edge + 1)
        fail($sformatf("APB access to 0x%02h, core reset %0.3f ns into it: pready with pslverr in cycle %0d, expected 2 to %0d",
                       addr, offset, ready_cycle, fourth_edge + 1));
    end
    window = write && fall >= model.write_edge(from) && offset < 4.0 * PCLK_PERIOD;
    model.note($sformatf("sweep: access to 0x%02h, penable %0d late, core reset %0.3f ns into it, pslverr %0d in cycle %0d",
                         addr, late, offset, err, ready_cycle));
    if (window) sweep_window[kind]++;
    if (window && err) sweep_window_errors++;
    if (kind == 1) begin
      repeat (3) @(posedge clk_core);
      quiet_triggers--;
    end

    // an access in the first pclk cycle after the release, then the register read back
    while ($realtime < fall + 4.0 * PCLK_PERIOD) @(posedge pclk);
    repeat (20) @(posedge clk_core);
    core_release_request = 1;
    @(posedge rst_core_n);
    @(posedge pclk);
    #1.0;
    apb_access(0, addr, '0, rdata, first_err, 1);
    repeat (5) @(posedge pclk);
    check_reg(addr);
    if (window && err && kind == 0 && model.rate == data[0]) sweep_window_kept++;

    // traffic again, with packets of the new crossings
    write_reg(ADDR_LATENCY, 16);
    write_reg(ADDR_CTRL, 32'h3);
    wait_crossings(20);
  endtask

  // every pclk cycle from two ahead of the setup cycle to the one in which
  // pready is high, near the clk_core edges at which the core can take the
  // request, and on each side of edge 4 and of the write edge
  task automatic core_reset_sweep();
    int answer;
    real sides[2] = '{-0.3, 0.3};

    write_reg(ADDR_CTRL, 32'h2);
    write_latency(16);
    write_reg(ADDR_CTRL, 32'h3);
    fill_count = NBANKS;
    trigger_outstanding = 4;
    wait_crossings(20);

    for (int kind = 0; kind < 3; kind++) begin
      for (int late = 0; late <= 4; late += 4) begin
        answer = late + 2 > 4 ? late + 2 : 4;
        for (int cycle = -1; cycle <= answer + 1; cycle++) begin
          if (kind == 0 && cycle >= 1 && cycle <= answer) begin
            for (int index = 0; index < 6; index++) begin
              foreach (sides[side]) sweep_point(kind, late, cycle, index, sides[side]);
            end
          end else begin
            for (int index = (cycle + 2) % 2; index < 6; index += 2) sweep_point(kind, late, cycle, index, sides[index % 2]);
          end
        end
        if (kind < 2) begin
          foreach (sides[side]) begin
            sweep_point(kind, late, 2, 3, sides[side]);
            sweep_point(kind, late, 4, -1, sides[side]);
            if (answer > 4) sweep_point(kind, late, answer, -1, sides[side]);
          end
        end
      end
    end
    $display("notes: core reset sweep: %0d RATE writes, %0d CAP writes, %0d reads, %0d falls with a packet on the link",
             sweep_accesses[0], sweep_accesses[1], sweep_accesses[2], sweep_on_link);
    $display("notes: core reset sweep: %0d RATE and %0d CAP writes with the fall in the window, %0d of them with pslverr, %0d RATE writes kept with pslverr",
             sweep_window[0], sweep_window[1], sweep_window_errors, sweep_window_kept);
  endtask

  task automatic readout_reset_pulse(int cycles);
    logic [31:0] rdata;
    bit err;
    while (!(model.rx_open && model.rx_bytes >= 9)) @(negedge ro_clk);
    assert_readout_reset();
    repeat (4) @(posedge pclk);
    check_reg(ADDR_CTRL);
    repeat (cycles) @(posedge clk_rd320);
    release_readout_reset();
    @(posedge pclk);
    #1.0;
    apb_access(0, ADDR_RATE, '0, rdata, err, 1);
  endtask

  task automatic run_readout_reset();
    configure(16, NBANKS, 0, 1);
    fill_count = -1;
    wait_crossings(20);
    trigger_outstanding = 10;
    wait_delivered(10);
    readout_reset_pulse(30);
    wait_delivered(12);
    write_reg(ADDR_RATE, 1);
    wait_delivered(8);
    readout_reset_pulse(12);
    wait_delivered(12);

    // a reset while the builder writes a packet into an empty FIFO
    trigger_outstanding = 0;
    fill_count = NBANKS;
    wait_drained();
    send_trigger();
    wait_crossings(2);
    repeat (8) @(posedge clk_core);
    assert_readout_reset();
    repeat (12) @(posedge clk_rd320);
    release_readout_reset();

    // a second reset while the flush of the first is still under way
    for (int gap = 1; gap <= 16; gap++) begin
      trigger_outstanding = 6;
      wait_delivered(4);
      assert_readout_reset();
      repeat (4) @(posedge clk_rd320);
      release_readout_reset();
      repeat (gap) @(posedge clk_rd640);
      assert_readout_reset();
      repeat (4) @(posedge clk_rd320);
      release_readout_reset();
    end
    wait_delivered(8);
    finish_run();
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    bit err;
    configure(16, NBANKS, 1, 1);
    fill_count = -1;
    wait_crossings(20);
    trigger_outstanding = 8;
    wait_delivered(10);

    @(posedge pclk);
    #17.0;
    presetn = 0;
    model.apb_reset_assert($realtime);
    repeat (6) @(posedge pclk);
    #1.0;
    presetn = 1;
    apb_access(0, ADDR_RATE, '0, rdata, err, 1);
    read_all();
    wait_delivered(10);
    if (switches_to_320 == 0) fail("the link did not return to 320 Mb/s after the APB reset");
    rate_reset_phases();
    finish_run();
  endtask

  // core reset released zero, one or two cycles ahead of a strobe, then with a
  // strobe in every cycle of the two that are ignored
  task automatic core_release_phases();
    localparam int LATENCY_AFTER = 80;
    logic [31:0] rdata;
    bit err;
    plan_t plan;

    for (int variant = 0; variant < 6; variant++) begin
      trigger_outstanding = 6;
      wait_delivered(3);
      while (!(model.rx_open && model.rx_bytes <= 2)) @(negedge ro_clk);
      assert_core_reset();
      trigger_outstanding = 0;

      // the first three crossings after the release and the triggers that select them
      for (int index = 0; index < 3; index++) plan_at[index] = crossing_plan(index == 0 ? NBANKS : 2 * index + 1);
      for (int index = LATENCY_AFTER - 1; index <= LATENCY_AFTER + 2; index++) begin
        plan = crossing_plan();
        plan.l1a = 1;
        plan_at[index] = plan;
      end

      // penable late while the core is in reset
      repeat (4) @(posedge pclk);
      apb_unordered(0, ADDR_CAP, '0, 0, variant + 1, 0, rdata, err);
      repeat (20) @(posedge clk_core);

      release_lead = variant % 3;
      release_strobes = variant >= 3;
      release_core_reset();
      repeat (5) @(posedge pclk);
      release_lead = 0;
      release_strobes = 0;
      write_reg(ADDR_LATENCY, LATENCY_AFTER);
      write_reg(ADDR_CTRL, 32'h3);
      while (model.crossings < LATENCY_AFTER + 6) @(posedge clk_core);
      wait_drained();
    end
  endtask

  // ro_clk pulses seen while the rate falls back after presetn
  bit drop_watch = 0;
  real drop_rises[$];
  real drop_widths[$];
  real rd640_rise = -1.0;

  always @(posedge clk_rd640) rd640_rise = $realtime;

  always @(negedge ro_clk) begin
    if (drop_watch) begin
      drop_rises.push_back(ro_rise);
      drop_widths.push_back($realtime - ro_rise);
    end
  end

  // presetn at 640 Mb/s: no clk_rd640 pulse on ro_clk after the third clk_rd640
  // edge after the fall, clk_rd320 pulses from the sixth clk_rd320 edge at the latest
  task automatic check_rate_drop(int phase);
    real fall;
    real fast_edges[$];
    real slow_edges[$];
    int last_fast;
    int first_slow;

    fall = $realtime;
    drop_rises.delete();
    drop_widths.delete();
    drop_watch = 1;
    presetn = 0;
    model.apb_reset_assert(fall);
    fork
      while (slow_edges.size() < 8) begin
        @(posedge clk_rd320);
        slow_edges.push_back($realtime);
      end
      while (slow_edges.size() < 8) begin
        @(posedge clk_rd640);
        fast_edges.push_back($realtime);
      end
    join
    drop_watch = 0;

    last_fast = 0;
    first_slow = 0;
    foreach (drop_rises[i]) begin
      int edge_count;
      if (drop_rises[i] <= fall) continue;
      if (drop_widths[i] < 9.0) begin
        edge_count = 0;
        foreach (fast_edges[j]) if (fast_edges[j] <= drop_rises[i] + 0.001) edge_count++;
        if (edge_count > 3)
          fail($sformatf("presetn at phase %0d: ro_clk pulse from clk_rd640 on its edge %0d after the fall", phase,
                         edge_count));
        last_fast = edge_count;
      end else if (first_slow == 0) begin
        foreach (slow_edges[j]) if (slow_edges[j] <= drop_rises[i] + 0.001) first_slow++;
      end
    end
    if (first_slow == 0 || first_slow > 6)
      fail($sformatf("presetn at phase %0d: ro_clk not on clk_rd320 by its sixth edge after the fall", phase));
    $display("notes: presetn at phase %0d (%0.3f ns after a clk_rd320 edge): last clk_rd640 pulse on edge %0d, first clk_rd320 pulse on edge %0d",
             phase, fall - slow_edges[0] + RD320_PERIOD, last_fast, first_slow);
  endtask

  // presetn alone at 640 Mb/s under readout, just after each of six clk_core
  // edges that follow a clk_rd320 edge
  task automatic rate_reset_phases();
    logic [31:0] rdata;
    bit err;

    for (int phase = 0; phase < 6; phase++) begin
      write_reg(ADDR_RATE, 1);
      #1600.0;
      if (stable_class != 1) fail("the link did not reach 640 Mb/s before the APB reset");
      while (!model.rx_open) @(posedge clk_core);

      @(posedge clk_rd320);
      repeat (phase + 1) @(posedge clk_core);
      #0.3;

      // keep the fall clear of a clk_rd640 edge, where the edge count is not defined
      if ($realtime - rd640_rise < 0.1 || rd640_rise + RD640_PERIOD - $realtime < 0.1) #0.5;
      check_rate_drop(phase);

      @(posedge pclk);
      #1.0;
      presetn = 1;
      apb_access(0, ADDR_RATE, '0, rdata, err, 1);
      #1600.0;
      check_reg(ADDR_RATE);
    end
  endtask

  // each unordered access follows one refused with pslverr, so that a wrong
  // pslverr in its wait cycles shows
  task automatic run_apb_order();
    logic [31:0] rdata;
    bit err;

    configure(40, NBANKS, 0, 1);
    fill_count = -1;
    wait_crossings(45);
    trigger_outstanding = 4;
    wait_delivered(2);

    // penable already high in the setup cycle
    write_reg(ADDR_INFO, 32'h3);
    apb_unordered(0, ADDR_RATE, '0, 1, 0, 0, rdata, err);
    apb_unordered(1, ADDR_INFO, 32'h1, 1, 0, 0, rdata, err);

    // penable late by one to six cycles
    for (int late = 1; late <= 6; late++) begin
      write_reg(8'h40, late);
      case (late % 3)
        0: apb_unordered(0, ADDR_CAP, '0, 0, late, 0, rdata, err);
        1: apb_unordered(1, ADDR_RATE, late % 2, 0, late, 0, rdata, err);
        default: apb_unordered(0, ADDR_LATENCY, '0, 0, late, 0, rdata, err);
      endcase
      apb_unordered(late % 2, 8'h7C, late, 0, late, 0, rdata, err);
      apb_unordered(1, ADDR_LATENCY, 32'd7, 0, late, 0, rdata, err);
    end

    // penable falling before pready and rising again
    for (int drop = 1; drop <= 4; drop++) begin
      write_reg(ADDR_DROPPED, drop);
      if (drop % 2) apb_unordered(0, ADDR_INFO, '0, 0, 0, drop, rdata, err);
      else apb_unordered(1, ADDR_STATUS_CLEAR, 32'h1, 0, 0, drop, rdata, err);
      apb_unordered(1, ADDR_CAP, NBANKS + drop, 0, 0, drop, rdata, err);
      check_reg(ADDR_CAP);
    end

    // penable two cycles late still ends in cycle 5, then an access in order
    apb_unordered(1, ADDR_TRIGGER_LATENCY, 32'h1, 0, 2, 0, rdata, err);
    check_reg(ADDR_RATE);
    finish_run();
  endtask

  task automatic flip_and_trigger(logic [31:0] pattern, int count);
    plan_t plan;
    write_reg(ADDR_ECC_TEST, pattern);
    check_reg(ADDR_ECC_TEST);
    plan = crossing_plan(count);
    plan.mark = 1;
    plans.push_back(plan);
    wait_crossings(8);
    check_reg(ADDR_ECC_TEST);
    wait_crossings(model.latency);
  endtask

  task automatic run_ecc();
    plan_t plan;
    int flipped;

    configure(20, NBANKS, 1, 1);
    fill_count = 0;
    wait_crossings(25);

    // single errors in the cluster, the tag and the check bits
    flip_and_trigger(32'h0000_0008, NBANKS);
    flip_and_trigger(32'h0010_0000, 5);
    flip_and_trigger(32'h2000_0000, NBANKS);

    // double errors
    flip_and_trigger(32'h0000_0204, NBANKS);
    flip_and_trigger(32'h0040_0040, 3);
    flip_and_trigger(32'h8800_0000, NBANKS);

    // a second write replaces the pattern
    write_reg(ADDR_ECC_TEST, 32'h0000_0002);
    flip_and_trigger(32'h0000_0030, NBANKS);

    // cluster 0 is still sent with the cap at one
    write_reg(ADDR_CAP, 1);
    flip_and_trigger(32'h0000_4000, NBANKS);
    write_reg(ADDR_CAP, NBANKS);

    // one word read for two triggers counts twice
    write_reg(ADDR_ECC_TEST, 32'h0000_0800);
    flipped = model.crossings + 20;
    plan = crossing_plan(NBANKS);
    plan.mark = 1;
    plan_at[flipped] = plan;
    wait_crossings(50);
    write_reg(ADDR_CTRL, 32'h2);
    write_latency(150);
    write_reg(ADDR_CTRL, 32'h3);
    plan = crossing_plan(0);
    plan.l1a = 1;
    plan_at[flipped + 150] = plan;
    while (model.crossings < flipped + 160) @(posedge clk_core);

    // every bit of the word in every even bank, where cluster 0 of a crossing lands
    write_reg(ADDR_CTRL, 32'h2);
    write_latency(20);
    write_reg(ADDR_CTRL, 32'h3);
    bit_banks.delete();
    for (int pass = 0; pass < PAIRS; pass++) begin
      plans.push_back(crossing_plan(pass_lead(35)));
      for (int bit_index = 0; bit_index < 32; bit_index++) flip_crossing(32'h1 << bit_index);
      flip_crossing(32'h0000_0003 << (2 * pass));
      flip_crossing(32'h0000_4000 | 32'h0000_8000 << (3 * pass));
      flip_crossing(32'h0400_0000 << pass | 32'h8000_0000);
    end
    check_bit_banks(0);
    wait_crossings(30);
    wait_drained();
    ecc_patterns();
    ecc_follow();
    finish_run();
  endtask

  // banks in which each single-bit pattern has landed
  bit bit_banks[int][int];

  task automatic flip_crossing(logic [31:0] pattern);
    plan_t plan;
    write_reg(ADDR_ECC_TEST, pattern);
    plan = crossing_plan(2);
    plan.mark = 1;
    plans.push_back(plan);
    wait_crossings(2);
    if ($countones(pattern) == 1 && model.ecc_pattern == 0 && model.ecc_used_crossing >= model.crossings - 2)
      bit_banks[model.ecc_used_entry % NBANKS][$clog2(pattern)] = 1;
  endtask

  // A pass of two-cluster crossings moves the start by one pair for each. The
  // crossing ahead of a pass of that many is chosen so that each pass starts one
  // pair on from the last, and the passes visit every pair.
  function automatic int pass_lead(int crossings);
    return 2 * wrap(1 - crossings, PAIRS);
  endfunction

  function automatic void check_bit_banks(int parity);
    for (int bank = parity; bank < NBANKS; bank += 2) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (!bit_banks.exists(bank) || !bit_banks[bank].exists(bit_index))
          fail($sformatf("stimulus: no single error in bit %0d of bank %0d", bit_index, bank));
      end
    end
  endfunction

  // a data bit inverted with the check bits of its column is a codeword
  function automatic logic [31:0] codeword(int data_bit);
    return (32'h1 << data_bit) | (32'(ecc_column(data_bit)) << RING_CHECK_LSB);
  endfunction

  // three cluster bits whose syndrome is the given one
  function automatic logic [31:0] three_bits(logic [5:0] syndrome);
    for (int first = 0; first < 15; first++) begin
      for (int second = first + 1; second < 15; second++) begin
        for (int third = second + 1; third < 15; third++) begin
          if ((ecc_column(first) ^ ecc_column(second) ^ ecc_column(third)) == syndrome)
            return (32'h1 << first) | (32'h1 << second) | (32'h1 << third);
        end
      end
    end
    fail($sformatf("no three cluster bits give syndrome 0x%02h", syndrome));
    return '0;
  endfunction

  task automatic check_ecc_counters(int corrected, int uncorrectable, int mismatches);
    logic [31:0] value;
    wait_crossings(model.latency + 4);
    wait_drained();
    read_reg(ADDR_ECC_CORRECTED, value);
    if (value != corrected) fail($sformatf("ECC_CORRECTED reads %0d, the patterns give %0d", value, corrected));
    read_reg(ADDR_ECC_UNCORRECTABLE, value);
    if (value != uncorrectable)
      fail($sformatf("ECC_UNCORRECTABLE reads %0d, the patterns give %0d", value, uncorrectable));
    read_reg(ADDR_TAG_MISMATCH, value);
    if (value != mismatches) fail($sformatf("TAG_MISMATCH reads %0d, the patterns give %0d", value, mismatches));
  endtask

  task automatic ecc_patterns();
    int corrected;
    int uncorrectable;
    int mismatches;

    configure(20, NBANKS, 1, 1);
    fill_count = 0;
    wait_crossings(25);
    write_reg(ADDR_STATUS_CLEAR, 32'h1);
    corrected = 0;
    uncorrectable = 0;
    mismatches = 0;

    // codewords of one data bit: wrong tag flagged, wrong cluster not
    for (int data_bit = 0; data_bit < RING_DATA_BITS; data_bit++) begin
      flip_crossing(codeword(data_bit));
      if (data_bit >= RING_TAG_LSB) mismatches++;
    end
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // two codewords, and all 32 bits
    flip_crossing(codeword(3) ^ codeword(22));
    flip_crossing(codeword(14) ^ codeword(7));
    flip_crossing(32'hFFFF_FFFF);
    mismatches += 2;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // a tag codeword with one more bit, corrected while the tag stays wrong
    flip_crossing(codeword(16) | 32'h0000_0200);
    flip_crossing(codeword(24) | 32'h0800_0000);
    corrected += 2;
    mismatches += 2;

    // three bits, miscorrected
    flip_crossing(three_bits(ecc_column(3)));
    flip_crossing(three_bits(ecc_column(15)));
    flip_crossing(three_bits(6'h01));
    flip_crossing(32'h1C00_0000);
    corrected += 4;
    mismatches += 1;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // even patterns that are not codewords
    flip_crossing(32'h0000_000F);
    flip_crossing(codeword(20) | 32'h0000_0001 | 32'h0001_0000);
    uncorrectable += 2;
    check_ecc_counters(corrected, uncorrectable, mismatches);
  endtask

  // a single error, a double error and a tag codeword for each bank
  function automatic logic [31:0] bank_pattern(int kind, int bank);
    int low;
    case (kind)
      0: return 32'h1 << ((9 * bank + 2) % 32);
      1: begin
        low = (4 * bank + 1) % 32;
        return (32'h1 << low) | (32'h1 << ((low + 11 + bank) % 32));
      end
      default: return codeword(RING_TAG_LSB + (3 * bank) % 11);
    endcase
  endfunction

  function automatic void expect_applied(int index, int bank);
    int seen;
    if (model.ecc_pattern != 0 || model.ecc_used_crossing != model.crossings - 1) begin
      fail($sformatf("stimulus: pattern for cluster %0d not applied to crossing %0d", index, model.crossings - 1));
      return;
    end
    seen = model.ecc_used_entry % NBANKS;
    if (bank >= 0 && seen != bank)
      fail($sformatf("stimulus: pattern for cluster %0d landed in bank %0d, not %0d", index, seen, bank));
  endfunction

  // A crossing of as many clusters as the index leaves the pattern waiting and
  // a larger one takes it. The crossing ahead of them moves the start so that
  // the pattern lands in the given bank.
  task automatic flip_in_bank(logic [31:0] pattern, int bank, int index, int count);
    int filler;

    filler = wrap(bank - index - (index + (index & 1)) - model.write_pointer, NBANKS);
    if (filler > 0) begin
      plans.push_back(crossing_plan(filler));
      wait_crossings(1);
    end

    write_reg(ADDR_ECC_TEST, pattern);
    if (index != model.ecc_index) write_reg(ADDR_ECC_TEST_CLUSTER, index);
    if (index > 0) begin
      mark_crossing(index, 0);
      wait_crossings(1);
      check_reg(ADDR_ECC_TEST);
    end
    mark_crossing(count, 0);
    wait_crossings(1);
    expect_applied(index, bank);
  endtask

  task automatic run_ecc_banks();
    logic [31:0] rdata;
    bit err;
    int corrected;
    int uncorrectable;
    int mismatches;
    int dropped;
    int limit;

    configure(20, NBANKS, 1, 1);
    fill_count = 0;
    wait_crossings(25);
    write_reg(ADDR_STATUS_CLEAR, 32'h1);
    corrected = 0;
    uncorrectable = 0;
    mismatches = 0;

    // reset value, read-back and refused writes
    check_reg(ADDR_ECC_TEST_CLUSTER);
    write_reg(ADDR_ECC_TEST_CLUSTER, NBANKS - 1);
    check_reg(ADDR_ECC_TEST_CLUSTER);
    for (int bit_index = 3; bit_index < 32; bit_index++)
      write_reg(ADDR_ECC_TEST_CLUSTER, (32'h1 << bit_index) | bit_index % NBANKS);
    write_reg(ADDR_ECC_TEST_CLUSTER, 32'hFFFF_FFFF);
    for (int value = NBANKS; value < 1 << 3; value++) write_reg(ADDR_ECC_TEST_CLUSTER, value);
    check_reg(ADDR_ECC_TEST_CLUSTER);
    write_reg(ADDR_ECC_TEST_CLUSTER | 8'h3, 5);
    check_reg(ADDR_ECC_TEST_CLUSTER | 8'h1);

    // every kind in every bank, from every even start bank
    for (int kind = 0; kind < 3; kind++) begin
      for (int bank = 0; bank < NBANKS; bank++) begin
        int index;
        index = (3 * bank + 2 * kind) % NBANKS;
        flip_in_bank(bank_pattern(kind, bank), bank, index, (bank + kind) % 2 == 0 ? index + 1 : NBANKS);
      end
    end
    corrected += NBANKS;
    uncorrectable += NBANKS;
    mismatches += NBANKS;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // every bit of the word in every odd bank, cluster 1 of two
    write_reg(ADDR_ECC_TEST_CLUSTER, 1);
    bit_banks.delete();
    for (int pass = 0; pass < PAIRS; pass++) begin
      plans.push_back(crossing_plan(pass_lead(32)));
      for (int bit_index = 0; bit_index < 32; bit_index++) flip_crossing(32'h1 << bit_index);
    end
    check_bit_banks(1);
    corrected += 32 * PAIRS;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // a write of the index moves the waiting pattern, down and then up
    write_reg(ADDR_ECC_TEST, 32'h0081_0000);
    write_reg(ADDR_ECC_TEST_CLUSTER, NBANKS - 1);
    mark_crossing(NBANKS - 3, 0);
    wait_crossings(1);
    write_reg(ADDR_ECC_TEST_CLUSTER, 2);
    check_reg(ADDR_ECC_TEST);
    mark_crossing(3, 0);
    wait_crossings(1);
    expect_applied(2, -1);
    write_reg(ADDR_ECC_TEST, 32'h0000_0040);
    write_reg(ADDR_ECC_TEST_CLUSTER, 1);
    mark_crossing(1, 0);
    wait_crossings(1);
    write_reg(ADDR_ECC_TEST_CLUSTER, NBANKS - 2);
    mark_crossing(NBANKS - 4, 0);
    mark_crossing(LANES - 1, 0);
    wait_crossings(2);
    expect_applied(NBANKS - 2, -1);
    uncorrectable++;
    corrected++;

    // truncated crossings hold NBANKS clusters
    write_reg(ADDR_ECC_TEST, codeword(23));
    write_reg(ADDR_ECC_TEST_CLUSTER, NBANKS - 1);
    mark_crossing(NBANKS - 1, 1);
    wait_crossings(1);
    check_reg(ADDR_ECC_TEST);
    mark_crossing(NBANKS, 1);
    wait_crossings(1);
    expect_applied(NBANKS - 1, -1);
    mismatches++;

    // the last index on every lane valid, from bank 0, lands in the last bank
    flip_in_bank(32'h0000_1000, NBANKS - 1, NBANKS - 1, LANES);
    corrected++;

    // an APB reset keeps the index and the waiting pattern
    write_reg(ADDR_ECC_TEST, 32'h0000_2000);
    write_reg(ADDR_ECC_TEST_CLUSTER, 4);
    @(posedge pclk);
    #17.0;
    presetn = 0;
    model.apb_reset_assert($realtime);
    repeat (6) @(posedge pclk);
    #1.0;
    presetn = 1;
    apb_access(0, ADDR_ECC_TEST_CLUSTER, '0, rdata, err, 1);
    check_reg(ADDR_ECC_TEST);
    write_reg(ADDR_RATE, 1);
    mark_crossing(5, 0);
    wait_crossings(1);
    expect_applied(4, -1);
    corrected++;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // The cap decides whether the word is read. With CAP at or below the
    // index the pattern is used up but never decoded or counted.
    write_reg(ADDR_ECC_TEST_CLUSTER, 5);
    for (int cap = 4; cap <= 6; cap++) begin
      write_reg(ADDR_CAP, cap);
      write_reg(ADDR_ECC_TEST, 32'h0000_0001);
      mark_crossing(NBANKS, 0);
      wait_crossings(1);
      expect_applied(5, -1);
      wait_crossings(6);
      check_reg(ADDR_ECC_TEST);
      if (cap > 5) corrected++;
      check_ecc_counters(corrected, uncorrectable, mismatches);
      if (model.last_trigger == null || model.last_trigger.selected != model.ecc_used_crossing)
        fail($sformatf("stimulus: no trigger read crossing %0d with CAP %0d", model.ecc_used_crossing, cap));
    end
    write_reg(ADDR_CAP, NBANKS);

    // Dropped crossings leave the pattern waiting. The queue is held behind a
    // full FIFO until the ring fills, and released once the pattern is armed.
    fill_count = NBANKS;
    fill_adaptive = 1;
    write_reg(ADDR_CTRL, 32'h1);
    wait_link_idle();
    #1200.0;
    fill_fifo(4);
    trigger_every = 4;
    trigger_budget = 2;
    while (trigger_budget != 0) @(posedge clk_core);
    trigger_every = 0;
    dropped = model.crossings_dropped;
    limit = model.crossings + 700;
    while (model.crossings_dropped == dropped && model.crossings < limit) @(posedge clk_core);
    write_reg(ADDR_ECC_TEST, 32'h0000_0400);
    write_reg(ADDR_ECC_TEST_CLUSTER, 5);
    dropped = model.crossings_dropped;
    wait_crossings(6);
    if (model.crossings_dropped == dropped) fail("stimulus: no crossing was dropped while the pattern waited");
    check_reg(ADDR_ECC_TEST);
    check_reg(ADDR_DROPPED);
    write_reg(ADDR_CTRL, 32'h3);
    limit = model.crossings + 1000;
    while (model.ecc_pattern != 0 && model.crossings < limit) @(posedge clk_core);
    if (model.ecc_pattern != 0) fail("stimulus: the pattern was not applied after the drops");
    else marked[model.ecc_used_crossing] = 1;
    fill_count = 0;
    fill_adaptive = 0;
    corrected++;
    check_ecc_counters(corrected, uncorrectable, mismatches);

    // a core reset discards the waiting pattern and clears the index
    write_reg(ADDR_ECC_TEST, 32'h0000_0001);
    write_reg(ADDR_ECC_TEST_CLUSTER, 3);
    plans.push_back(crossing_plan(2));
    wait_crossings(1);
    assert_core_reset();
    repeat (6) @(posedge pclk);
    check_reg(ADDR_ECC_TEST_CLUSTER);
    repeat (40) @(posedge clk_core);
    release_core_reset();
    repeat (6) @(posedge pclk);
    check_reg(ADDR_ECC_TEST);
    check_reg(ADDR_ECC_TEST_CLUSTER);
    configure(20, NBANKS, 1, 1);
    wait_crossings(25);
    mark_crossing(NBANKS, 0);
    wait_crossings(1);
    write_reg(ADDR_ECC_TEST, 32'h0000_0001);
    mark_crossing(NBANKS, 0);
    wait_crossings(1);
    expect_applied(0, -1);
    check_ecc_counters(1, 0, 0);
    finish_run();
  endtask

  // The packets of the marked crossings in [first, last) against the lanes sent.
  // A crossing beyond NBANKS valid lanes or with clu_ovf is flagged truncated and
  // keeps its first NBANKS clusters.
  task automatic check_marked_packets(int first, int last, int cap, output int truncated);
    truncated = 0;
    wait_drained();
    for (int index = first; index < last; index++) begin
      int stored;
      bit flagged;
      logic [31:0] header;

      if (!marked_lanes.exists(index)) continue;
      flagged = marked_lanes[index] > NBANKS || marked_overflow[index];
      stored = marked_lanes[index] > NBANKS ? NBANKS : marked_lanes[index];
      if (flagged) truncated++;
      if (packet_of(index, header) < 0) begin
        fail($sformatf("no packet for crossing %0d of %0d valid lanes", index, marked_lanes[index]));
        continue;
      end
      if (header[29:28] != 2'b00) fail($sformatf("stimulus: crossing %0d of %0d valid lanes not stored", index,
                                                 marked_lanes[index]));
      if (header[30] != flagged)
        fail($sformatf("crossing %0d of %0d valid lanes, clu_ovf %0b: header truncated flag %0b", index,
                       marked_lanes[index], marked_overflow[index], header[30]));
      if (header[26:23] != (stored < cap ? stored : cap))
        fail($sformatf("crossing %0d of %0d valid lanes with CAP %0d: packet of %0d clusters", index,
                       marked_lanes[index], cap, header[26:23]));
    end
  endtask

  task automatic mark_crossing(int count, bit overflow);
    plan_t plan;
    plan = crossing_plan(count);
    plan.overflow = overflow;
    plan.mark = 1;
    plans.push_back(plan);
  endtask

  task automatic run_queue();
    plan_t plan;
    int first;
    int truncated;
    logic [31:0] value;

    configure(20, NBANKS, 1, 1);
    fill_count = NBANKS;
    wait_crossings(25);

    // truncation and upstream overflow, and every lane valid
    first = model.crossings;
    mark_crossing(NBANKS, 1);
    mark_crossing(3, 1);
    mark_crossing(0, 1);
    mark_crossing(5, 0);
    mark_crossing(LANES - 1, 0);
    mark_crossing(LANES, 0);
    wait_crossings(30);
    check_marked_packets(first, model.crossings, NBANKS, truncated);
    read_reg(ADDR_TRUNCATED, value);
    if (value != truncated) fail($sformatf("TRUNCATED reads %0d after %0d truncated crossings", value, truncated));

    // cap
    write_reg(ADDR_CAP, 3);
    first = model.crossings;
    mark_crossing(NBANKS, 0);
    mark_crossing(2, 0);
    mark_crossing(3, 1);
    mark_crossing(LANES, 0);
    wait_crossings(30);
    check_marked_packets(first, model.crossings, 3, truncated);
    write_reg(ADDR_CAP, 0);
    mark_crossing(NBANKS, 0);
    mark_crossing(0, 0);
    wait_crossings(30);
    write_reg(ADDR_CAP, NBANKS);

    // clear while TRUNCATED counts
    for (int i = 0; i < 40; i++) begin
      plan = crossing_plan(NBANKS);
      plan.overflow = 1;
      plans.push_back(plan);
    end
    wait_crossings(10);
    write_reg(ADDR_STATUS_CLEAR, 32'h1);
    check_reg(ADDR_TRUNCATED);
    wait_crossings(30);
    check_reg(ADDR_TRUNCATED);
    wait_drained();

    // queue full with the FIFO held, and a cap write while triggers wait
    write_reg(ADDR_CTRL, 32'h1);
    wait_link_idle();
    #1200.0;
    fill_fifo(10);
    mark_crossing(0, 0);
    mark_crossing(0, 0);
    wait_crossings(model.latency + 4);
    trigger_every = 2;
    trigger_budget = 8;
    while (trigger_budget != 0) @(posedge clk_core);
    write_reg(ADDR_CAP, 5);
    trigger_budget = 12;
    while (trigger_budget != 0) @(posedge clk_core);
    trigger_every = 0;
    wait_crossings(10);
    check_reg(ADDR_LOST_TRIGGERS);

    // lost triggers still take event numbers, enough of them to wrap
    fill_count = 0;
    trigger_every = 1;
    trigger_budget = EVENT_MODULUS + 60;
    while (trigger_budget != 0) @(posedge clk_core);
    trigger_every = 0;
    wait_crossings(10);
    check_reg(ADDR_LOST_TRIGGERS);
    fill_count = NBANKS;
    write_reg(ADDR_CTRL, 32'h3);
    wait_drained();
    send_trigger();
    wait_crossings(30);

    // every cap value through every queue entry
    for (int value = 0; value < NBANKS; value++) begin
      write_reg(ADDR_CAP, value);
      trigger_every = 2;
      trigger_budget = QUEUE_DEPTH;
      while (trigger_budget != 0) @(posedge clk_core);
      trigger_every = 0;
      wait_drained();
    end

    // two BCRs less than one latency apart
    write_reg(ADDR_CAP, NBANKS);
    fill_count = -1;
    plan = crossing_plan();
    plan.bcr = 1;
    plans.push_back(plan);
    for (int i = 0; i < 7; i++) plans.push_back(crossing_plan());
    plans.push_back(plan);
    trigger_every = 3;
    trigger_budget = 20;
    wait_crossings(70);
    latency_in_flight();
    finish_run();
  endtask

  task automatic run_orbit();
    plan_t plan;
    int first;

    configure(500, NBANKS, 1, 1);
    fill_count = -1;
    overflow_percent = 10;
    first = last_bcr;

    // BCRs one orbit apart, the second with a trigger, then ECRs
    plan = crossing_plan();
    plan.bcr = 1;
    plan.l1a = 1;
    plan_at[first + 3564] = plan;
    plan = crossing_plan();
    plan.ecr = 1;
    plan_at[first + 1000] = plan;
    plan.l1a = 1;
    plan_at[first + 1501] = plan;
    trigger_every = 16;
    while (model.crossings < first + 3564 + 540) @(posedge clk_core);
    if (model.unchecked_numbers != 0) fail($sformatf("%0d crossing numbers were not checked",
                                                     model.unchecked_numbers));
    finish_run();
  endtask

  // The marked triggers come one latency after their crossings, and each
  // needs a queue entry that only a packet sent on the link can free. The link
  // is started so that it can send one packet for each of them, and three
  // more for its start and the queue's release, before the first one.
  task automatic wait_link_lead();
    int first;
    int packets;
    int target;
    real byte_period;
    real lead;

    void'(marked.first(first));
    packets = marked.size() + 3;
    byte_period = model.rate ? RD640_PERIOD : RD320_PERIOD;
    lead = 0.0;
    foreach (model.pending[i]) begin
      if (i < packets) lead += (2 + 4 * model.pending[i].size) * byte_period;
    end
    target = first + model.latency - int'($ceil(lead / (3.0 * core_period)));
    if (marked.size() == 0 || target < model.crossings)
      fail($sformatf("stimulus: no time to free the queue for %0d marked triggers", marked.size()));
    while (model.crossings < target) @(posedge clk_core);
  endtask

  task automatic run_ring_full();
    int taken_before;

    configure(500, NBANKS, 1, 1);
    fill_count = NBANKS;
    fill_adaptive = 1;
    wait_crossings(530);

    // full occupancy with short queue waits drops nothing
    trigger_every = 40;
    trigger_budget = 5;
    while (trigger_budget != 0) @(posedge clk_core);
    wait_drained();
    if (model.crossings_dropped != 0) fail("crossings dropped with short queue waits");

    // hold the queue behind a full FIFO
    write_reg(ADDR_CTRL, 32'h1);
    wait_link_idle();
    #1200.0;
    fill_fifo(10);
    taken_before = model.triggers_taken;
    trigger_every = 2;
    trigger_budget = 17;
    while (model.triggers_taken == taken_before) @(posedge clk_core);

    // fill the ring to one pair short, then an empty crossing and a full one
    pair_short = 1;
    while (trigger_budget != 0) @(posedge clk_core);
    while (pair_short != 0) @(posedge clk_core);
    wait_link_lead();
    if (model.triggers_lost != 1) fail($sformatf("%0d triggers lost with the queue full, expected 1",
                                                 model.triggers_lost));

    // release the FIFO, let the ring empty, then fill it again
    fill_count = 0;
    write_reg(ADDR_CTRL, 32'h3);
    wait_crossings(520);
    for (int i = 0; i < 6; i++) mark_crossing(NBANKS, 0);
    fill_count = NBANKS;
    wait_crossings(540);
    if (model.crossings_dropped == 0) fail("no crossing was dropped at full occupancy");

    wrap_crossing();
    ring_budget();
    finish_run();
  endtask

  function automatic int packet_of(int index, output logic [31:0] header);
    int found;
    found = -1;
    foreach (model.packet_selected_seen[i]) begin
      if (model.packet_selected_seen[i] == index) found = i;
    end
    header = found < 0 ? '0 : model.packet_header_seen[found];
    return found;
  endfunction

  // A crossing of every lane valid that starts in the last pair of the ring, so
  // that its clusters run on from the last row into row 0. A filler crossing
  // brings the write pointer to that pair.
  task automatic wrap_crossing();
    int distance;
    int index;
    int truncated;

    distance = wrap(RING_ENTRIES - 2 - model.write_pointer, RING_ENTRIES);
    while (distance > NBANKS || plans.size() > 0) begin
      wait_crossings(1);
      distance = wrap(RING_ENTRIES - 2 - model.write_pointer, RING_ENTRIES);
    end
    if (distance > 0) plans.push_back(crossing_plan(distance));
    index = model.crossings + plans.size();
    mark_crossing(LANES, 0);
    wait_crossings(index + 1 - model.crossings);
    if (model.history[index].dropped || model.history[index].start != RING_ENTRIES - 2)
      fail($sformatf("stimulus: crossing %0d starts at entry %0d, not in the last pair", index,
                     model.history[index].start));
    $display("notes: crossing %0d stored from ring entry %0d of %0d on", index, model.history[index].start,
             RING_ENTRIES);
    wait_crossings(model.latency + 4);
    check_marked_packets(index, index + 1, NBANKS, truncated);
  endtask

  // With one trigger held and NBANKS clusters in every crossing, the crossings
  // from the trigger's own on fit while NBANKS x (L + W) <= RING_ENTRIES - 2.
  // The last one that fits and the first one dropped are triggered later.
  task automatic ring_budget();
    int held;
    int fits;
    logic [31:0] header;
    plan_t plan;

    write_reg(ADDR_CTRL, 32'h1);
    wait_link_idle();
    #1200.0;
    fill_fifo(10);
    wait_crossings(12);
    held = model.crossings;
    fits = (RING_ENTRIES - 2) / NBANKS - model.latency;
    send_trigger();
    plan = crossing_plan();
    plan.mark = 1;
    plan_at[held + fits - 1] = plan;
    plan_at[held + fits] = plan;
    wait_crossings(fits + 4);
    for (int index = held - model.latency; index < held; index++) begin
      if (model.history[index].stored != NBANKS) begin
        fail($sformatf("stimulus: crossing %0d holds %0d clusters ahead of the budget check", index,
                       model.history[index].stored));
        break;
      end
    end
    for (int index = held; index <= held + fits; index++) begin
      if (!model.history[index].dropped && model.history[index].stored != NBANKS)
        fail($sformatf("stimulus: crossing %0d sent with %0d clusters in the budget check", index,
                       model.history[index].stored));
      else if (model.history[index].dropped != (index == held + fits))
        fail($sformatf("model: crossing %0d of %0d from the held trigger's %s", index - held + 1, fits + 1,
                       model.history[index].dropped ? "dropped" : "stored"));
    end
    $display("notes: ring budget at latency %0d, %0d clusters a crossing: %0d crossings fit after the held trigger",
             model.latency, NBANKS, fits);
    check_reg(ADDR_DROPPED);
    write_reg(ADDR_CTRL, 32'h3);
    while (model.crossings < held + fits + model.latency + 4) @(posedge clk_core);
    wait_drained();
    for (int index = held + fits - 1; index <= held + fits; index++) begin
      if (packet_of(index, header) < 0) fail($sformatf("no packet for crossing %0d", index));
      else if (header[29] != (index == held + fits) || header[26:23] != (header[29] ? 0 : NBANKS))
        fail($sformatf("crossing %0d, %0d after the held trigger's: header 0x%08h, with %0d crossings of wait in the budget",
                       index, index - held, header, fits));
    end
  endtask

  // LATENCY written while triggers are in flight

  task automatic retry_latency(int value);
    logic [31:0] rdata;
    bit err;
    int tries;
    tries = 0;
    do begin
      apb_access(1, ADDR_LATENCY, value, rdata, err);
      tries++;
      if (err) wait_crossings(20);
    end while (err && tries < 400);
    if (err) fail($sformatf("LATENCY %0d still refused after %0d writes", value, tries));
    $display("notes: LATENCY %0d taken at write %0d", value, tries);
  endtask

  function automatic int held_triggers();
    int count;
    count = 0;
    foreach (model.pending[i]) begin
      if (!model.pending[i].started && !model.pending[i].maybe_flushed && !model.pending[i].possibly_released) count++;
    end
    return count;
  endfunction

  task automatic trigger_when_decided();
    while (model.trigger_fate($realtime) == UNDECIDED) wait_crossings(1);
    send_trigger();
    wait_crossings(1);
  endtask

  // Packets of NBANKS clusters fill the FIFO with the link stopped and the
  // rest of the triggers stay queued. The first write of the new latency must
  // be refused, then the trigger after the taken write reads an old crossing.
  task automatic latency_in_flight();
    int queued;
    logic [31:0] rdata;
    bit err;

    stop_triggers();
    fill_adaptive = 1;
    for (int round = 0; round < 4; round++) begin
      queued = round == 0 ? 2 : $urandom_range(11, 2);
      write_reg(ADDR_CTRL, 32'h2);
      write_latency(24);
      if (model.cap != NBANKS) write_reg(ADDR_CAP, NBANKS);
      if (model.rate != round % 2) write_reg(ADDR_RATE, round % 2);
      wait_drained();
      wait_link_idle();
      write_reg(ADDR_CTRL, 32'h1);
      fill_count = NBANKS;
      wait_crossings(round == 0 ? 520 : 60);
      for (int i = 0; i < FIFO_SURE_WORDS / (NBANKS + 1) + queued; i++) begin
        trigger_when_decided();
        wait_crossings($urandom_range(4, 1));
      end

      // short packets of crossings sent empty can leave room in the FIFO
      while (held_triggers() < 2 && model.outstanding() < QUEUE_DEPTH + FIFO_SURE_WORDS / 2) begin
        trigger_when_decided();
        wait_crossings($urandom_range(4, 1));
      end
      wait_crossings(4);
      write_reg(ADDR_CTRL, 32'h0);
      apb_access(1, ADDR_LATENCY, 369, rdata, err);
      check_reg(ADDR_LATENCY);
      write_reg(ADDR_CTRL, 32'h2);
      retry_latency(369);
      write_reg(ADDR_CTRL, round % 2 ? 32'h1 : 32'h3);
      send_trigger();
      wait_crossings($urandom_range(40, 4));
      send_trigger();
      wait_crossings(round == 0 ? 600 : 100);
      write_reg(ADDR_CTRL, 32'h3);
      wait_drained();
      check_reg(ADDR_TAG_MISMATCH);
      check_reg(ADDR_DROPPED);
    end

    // the same with the link running and the queue full
    for (int round = 0; round < 2; round++) begin
      write_reg(ADDR_CTRL, 32'h2);
      write_latency(13);
      if (model.rate != 0) write_reg(ADDR_RATE, 0);
      write_reg(ADDR_CTRL, 32'h3);
      fill_count = NBANKS;
      wait_crossings(20);
      trigger_every = 1;
      trigger_budget = round == 0 ? 80 : $urandom_range(90, 30);
      while (trigger_budget != 0) @(posedge clk_core);
      stop_triggers();
      wait_crossings(4);
      write_reg(ADDR_CTRL, 32'h2);
      retry_latency(round == 0 ? 491 : $urandom_range(480, 300));
      write_reg(ADDR_CTRL, 32'h3);
      send_trigger();
      wait_crossings(20);
      wait_drained();
      check_reg(ADDR_TAG_MISMATCH);
    end
    fill_adaptive = 0;
  endtask

  // LATENCY lowered within the first latency after a core reset

  int table_start[int];

  task automatic reset_for_plans();
    assert_core_reset();
    plans.delete();
    plan_at.delete();
  endtask

  task automatic release_for_plans();
    repeat (40) @(posedge clk_core);
    release_core_reset();
    repeat (8) @(posedge pclk);
  endtask

  // counts whose pairs add up to total over a number of crossings
  task automatic steer(int total, int count);
    int left;
    int low;
    int high;
    int pair;
    plan_t plan;
    left = total;
    for (int i = 0; i < count; i++) begin
      low = left - NBANKS * (count - 1 - i);
      if (low < 0) low = 0;
      high = left < NBANKS ? left : NBANKS;
      pair = 2 * $urandom_range(high / 2, (low + 1) / 2);
      plan = crossing_plan(pair > 0 && $urandom_range(1, 0) ? pair - 1 : pair);
      plan.overflow = $urandom_range(19, 0) == 0;
      plans.push_back(plan);
      left -= pair;
    end
  endtask

  // Before the second reset the crossings at and after target - 2 are full,
  // and after it the crossings from target - 14 to target + 18 are full and
  // start room entries before the starts that the table held at ring index
  // + 12. A tail taken from such a stale entry leaves less room than a full
  // crossing needs, wherever in that span the write is taken.
  task automatic latency_after_reset();
    int target;
    int room;
    int lowered;
    int goal;
    int first;
    plan_t plan;

    stop_triggers();
    fill_count = 0;
    fill_adaptive = 1;
    if (model.rate != 1) write_reg(ADDR_RATE, 1);
    for (int round = 0; round < 12; round++) begin
      target = round == 0 ? 218 : $urandom_range(460, 90);
      room = round == 0 ? 2 : 2 * $urandom_range(NBANKS / 2, 1);
      lowered = round == 0 ? 32 : $urandom_range(target - 50 < 120 ? target - 50 : 120, 32);

      // table contents
      wait_drained();
      reset_for_plans();
      steer(2 * $urandom_range(5 * (target - 2) / 2, target / 2), target - 2);
      for (int i = 0; i < 33; i++) plans.push_back(crossing_plan(NBANKS));
      release_for_plans();
      while (model.crossings < target + 31) @(posedge clk_core);
      table_start.delete();
      foreach (model.history[i]) table_start[i % 512] = model.history[i].start;
      goal = wrap(table_start[target - 2] - room, RING_ENTRIES);
      if (goal > NBANKS * (target - 14)) fail($sformatf("stimulus: start %0d cannot be reached", goal));

      // the same starts less room, then the write
      reset_for_plans();
      steer(goal, target - 14);
      for (int i = 0; i < 33; i++) plans.push_back(crossing_plan(NBANKS));
      release_for_plans();
      fill_count = -1;
      while (model.crossings < target - 9) @(posedge clk_core);
      write_reg(ADDR_LATENCY, lowered);
      write_reg(ADDR_CTRL, 32'h3);
      first = model.crossings + 2;
      for (int index = target - 4; index <= target + 6; index++) begin
        if (index + lowered < first) continue;
        plan = crossing_plan();
        plan.l1a = 1;
        plan_at[index + lowered] = plan;
      end
      while (model.crossings < target + 8 + lowered) @(posedge clk_core);
      write_reg(ADDR_CTRL, 32'h2);
      fill_count = 0;
      wait_drained();
      check_reg(ADDR_DROPPED);
      check_reg(ADDR_TRUNCATED);
    end
    fill_adaptive = 0;
  endtask

  // ECC_TEST written while a pattern waits, with the write edge placed
  // against the edge that ends slot R1 of the first crossing with clusters

  real pclk_edge = 0.0;

  always @(posedge pclk) pclk_edge = $realtime;

  // The write edge is the fourth clk_core edge after edge 1 of the access.
  // Edge 1 is kept 1.5 ns from every clk_core edge, so that no synchronizer
  // resolves late.
  task automatic place_ecc_write(int offset, output int crossing, output real start, output real write_edge);
    real period;
    real strobe_edge;
    real apply_edge;
    real edge_one;
    real after;
    int cycles_ahead;
    bit found;

    period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    @(posedge clk_core);
    #(core_period / 4.0);
    found = 0;
    for (int ahead = 40; ahead < 1500 && !found; ahead++) begin
      cycles_ahead = next_strobe - core_cycle + 3 * ahead;
      strobe_edge = core_edge + cycles_ahead * period;
      apply_edge = strobe_edge + 3.0 * period;
      for (int m = 0; m < 8 && !found; m++) begin
        start = pclk_edge + PCLK_PERIOD * $rtoi((apply_edge - pclk_edge - 100.0) / PCLK_PERIOD + 0.5) + m * PCLK_PERIOD - 2 * PCLK_PERIOD;
        edge_one = start + PCLK_PERIOD;
        after = $ceil((edge_one - core_edge) / period);
        if (core_edge + after * period - edge_one < 1.5 || edge_one - (core_edge + (after - 1) * period) < 1.5) continue;
        write_edge = core_edge + (after + 3) * period;
        if (write_edge > apply_edge + offset * period - 0.01 && write_edge < apply_edge + offset * period + 0.01) begin
          crossing = model.crossings + ahead;
          found = 1;
        end
      end
    end
    if (!found) fail($sformatf("stimulus: no APB start places the write edge %0d cycles from the apply edge", offset));
  endtask

  task automatic ecc_follow();
    int offsets[$] = '{0, -1, 1, 0, -2, 2, 0, -3, 3, 0};
    int crossing;
    int index;
    real start;
    real write_edge;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] rdata;
    bit err;
    plan_t plan;

    stop_triggers();
    fill_count = 0;
    write_reg(ADDR_CTRL, 32'h2);
    write_latency(20);
    if (model.cap != NBANKS) write_reg(ADDR_CAP, NBANKS);
    write_reg(ADDR_CTRL, 32'h3);
    foreach (offsets[n]) begin
      index = n == 0 ? 0 : $urandom_range(NBANKS - 1, 0);
      first = n == 0 ? 32'h1014_0000 : 32'h1 << $urandom_range(31, 0) | 32'h1 << $urandom_range(31, 0);
      second = n == 0 ? 32'h0080_2000 : 32'h1 << $urandom_range(31, 0) | 32'h1 << $urandom_range(31, 0);
      wait_crossings(10);
      write_reg(ADDR_ECC_TEST_CLUSTER, index);
      write_reg(ADDR_ECC_TEST, first);
      check_reg(ADDR_ECC_TEST);

      // first crossing with clusters, and a later one for the pattern that follows
      place_ecc_write(offsets[n], crossing, start, write_edge);
      plan_at[crossing] = crossing_plan(NBANKS);
      plan_at[crossing + 30] = crossing_plan(NBANKS);
      plan = crossing_plan();
      plan.l1a = 1;
      plan_at[crossing + model.latency] = plan;
      plan_at[crossing + 30 + model.latency] = plan;
      do @(posedge pclk); while ($realtime < start - 1.0);
      #1.0;
      model.timed_ecc_write(second, write_edge);
      apb_placed = 1;
      apb_access(1, ADDR_ECC_TEST, second, rdata, err, 1);
      apb_placed = 0;
      check_reg(ADDR_ECC_TEST);
      if (model.crossings >= crossing + 30) fail("stimulus: ECC_TEST read after the second crossing with clusters");
      while (model.crossings < crossing + 36) @(posedge clk_core);
      check_reg(ADDR_ECC_TEST);
      while (model.crossings < crossing + 32 + model.latency) @(posedge clk_core);
      wait_drained();
    end
    check_reg(ADDR_ECC_CORRECTED);
    check_reg(ADDR_ECC_UNCORRECTABLE);
    check_reg(ADDR_TAG_MISMATCH);
  endtask

  // watchdog and run selection

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    forever begin
      #1000.0;
      if (model != null && model.errors + bench_errors > 200) begin
        $display("BENCH FAIL more than 200 errors, run stopped");
        $finish;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.316;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model = new(core_period, PCLK_PERIOD);
    if ($test$plusargs("verbose")) model.verbose = 1;
    $display("run %s, clk_core period %0.3f ns", test, core_period);
    bring_up();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "rate_switch": run_rate_switch();
      "core_reset": run_core_reset();
      "readout_reset": run_readout_reset();
      "apb_reset": run_apb_reset();
      "apb_order": run_apb_order();
      "ecc": run_ecc();
      "ecc_banks": run_ecc_banks();
      "queue": run_queue();
      "orbit": run_orbit();
      "ring_full": run_ring_full();
      "latency_in_flight": begin
        latency_in_flight();
        finish_run();
      end
      "latency_after_reset": begin
        latency_after_reset();
        finish_run();
      end
      "ecc_follow": begin
        ecc_follow();
        finish_run();
      end
      default: begin
        fail($sformatf("unknown run %s", test));
        report();
      end
    endcase
  end

endmodule
