--- a/tb/icecap_l1b_tb.sv
+++ b/tb/icecap_l1b_tb.sv
@@ -372,6 +372,10 @@
   task automatic assert_core_reset();
     do @(posedge clk_core); while (core_cycle != last_strobe);
     #(core_period * 0.4);
+    core_reset_fall();
+  endtask
+
+  task automatic core_reset_fall();
     rst_core_n = 0;
     skip_cycle = core_cycle;
     xtag_cycles.delete();
@@ -611,7 +615,7 @@
     paddr = $urandom;
     pwdata = {$urandom};
     if (model.core_in_reset != in_reset) fail("stimulus: core reset changed during an unordered APB access");
-    model.apb_end(write, addr, data, rdata, err, from, to);
+    model.apb_end(write, addr, data, rdata, err, from, to, answer + 1);
     access_from = from;
     @(negedge pclk);
     if (pready !== 1'b0) fail($sformatf("APB %s 0x%02h: pready high for more than one cycle", kind, addr));
@@ -696,7 +700,7 @@
         fail("ro_clk did not start within eight cycles after the readout reset");
         start_limit = -1.0;
       end
-      if (rate_checks && pulse_on && rst_rd_n && model != null
+      if (rate_checks && pulse_on && rst_rd_n && model != null && !model.rate_unknown
           && $realtime > readout_release_time + 1500.0 && $realtime > model.rate_changed_at + 1500.0) begin
         if (stable_class != model.rate)
           fail($sformatf("ro_clk runs at %s, RATE is %0d", stable_class == 1 ? "640 Mb/s" : "320 Mb/s", model.rate));
@@ -1104,9 +1108,200 @@
     trigger_outstanding = 8;
     wait_delivered(15);
     core_release_phases();
+    core_reset_sweep();
     finish_run();
   endtask
 
+  // core reset falling across an access
+
+  real core_edge = 0.0;
+  int sweep_accesses[3];
+  int sweep_on_link = 0;
+  int sweep_window[3];
+  int sweep_window_errors = 0;
+  int sweep_window_kept = 0;
+
+  always @(posedge clk_core) core_edge = $realtime;
+
+  // Kind 0 writes RATE, kind 1 writes CAP and kind 2 reads LATENCY or RATE.
+  // penable rises in cycle late + 2, so the access is answered at edge answer.
+  // With core_index 0 to 5 the fall is placed shift after that clk_core edge
+  // of the cycle, and with core_index -1 shift after the pclk edge that ends
+  // the cycle.
+  task automatic sweep_point(int kind, int late, int cycle, int core_index, real shift);
+    bit write;
+    logic [7:0] addr;
+    logic [31:0] data;
+    logic [31:0] rdata;
+    bit err;
+    bit first_err;
+    int answer;
+    int ready_cycle;
+    int fourth_edge;
+    real from;
+    real to;
+    real fall;
+    real start;
+    real phase;
+    real offset;
+    bit window;
+
+    write = kind != 2;
+    case (kind)
+      0: addr = ADDR_RATE;
+      1: addr = ADDR_CAP;
+      default: addr = sweep_accesses[2] % 2 ? ADDR_RATE : ADDR_LATENCY;
+    endcase
+    data = kind == 0 ? 32'(!model.rate) : 3 + (cycle + core_index) % 4;
+    answer = late + 2 > 4 ? late + 2 : 4;
+    if (kind == 1) begin
+      quiet_triggers++;
+      repeat (CONFIG_GUARD_CYCLES + 3) @(posedge clk_core);
+    end
+
+    // the setup cycle begins two pclk edges later
+    @(posedge pclk);
+    from = $realtime + 2.0 * PCLK_PERIOD;
+    if (core_index < 0) begin
+      fall = from + cycle * PCLK_PERIOD + shift;
+    end else begin
+      start = from + (cycle - 1) * PCLK_PERIOD;
+      fall = core_edge + $ceil((start - core_edge) / core_period) * core_period + core_index * core_period + shift;
+      phase = fall - from - $floor((fall - from) / PCLK_PERIOD) * PCLK_PERIOD;
+      if (phase < 0.2 || phase > PCLK_PERIOD - 0.2) fall += 0.5;
+    end
+    if (fall < $realtime + 0.5) fall += core_period;
+    if (fall > from + (answer + 1) * PCLK_PERIOD - 0.5) fall -= core_period;
+    offset = fall - from;
+
+    fork
+      begin
+        #(fall - $realtime);
+        if (model.rx_open) sweep_on_link++;
+        core_reset_fall();
+      end
+      begin
+        repeat (2) @(posedge pclk);
+        #1.0;
+        psel = 1;
+        penable = 0;
+        pwrite = write;
+        paddr = addr;
+        pwdata = write ? data : $urandom;
+        model.apb_begin(write, addr, from);
+        ready_cycle = 0;
+        for (int cycle_now = 1; cycle_now <= answer + 8; cycle_now++) begin
+          @(negedge pclk);
+          if (pready === 1'b1) begin
+            ready_cycle = cycle_now;
+            break;
+          end
+          @(posedge pclk);
+          #1.0;
+          penable = cycle_now + 1 >= late + 2;
+        end
+        rdata = prdata;
+        err = pslverr;
+        @(posedge pclk);
+        to = $realtime;
+        model.apb_end(write, addr, data, rdata, err, from, to, answer);
+        #1.0;
+        psel = 0;
+        penable = 0;
+        pwrite = 0;
+        paddr = $urandom;
+        pwdata = {$urandom};
+        @(negedge pclk);
+        if (pready !== 1'b0) fail($sformatf("APB access to 0x%02h: pready high for more than one cycle", addr));
+      end
+    join
+    sweep_accesses[kind]++;
+
+    // pready by the rule of its outcome. A fall before edge -1 is seen by edge
+    // 1, the third edge after it, so that access is answered in cycle 2.
+    if (ready_cycle == 0) begin
+      fail($sformatf("APB access to 0x%02h with the core reset %0.3f ns into it never completed", addr, offset));
+    end else if (!err && ready_cycle != answer + 1) begin
+      fail($sformatf("APB access to 0x%02h, core reset %0.3f ns into it: pready in cycle %0d without pslverr, expected %0d",
+                     addr, offset, ready_cycle, answer + 1));
+    end else if (err && offset < -PCLK_PERIOD && ready_cycle != 2) begin
+      fail($sformatf("APB access to 0x%02h, core reset %0.3f ns ahead of it: pready in cycle %0d, expected 2", addr,
+                     -offset, ready_cycle));
+    end else if (err) begin
+      fourth_edge = int'($floor(offset / PCLK_PERIOD)) + 4;
+      if (ready_cycle < 2 || ready_cycle > fourth_edge + 1)
+        fail($sformatf("APB access to 0x%02h, core reset %0.3f ns into it: pready with pslverr in cycle %0d, expected 2 to %0d",
+                       addr, offset, ready_cycle, fourth_edge + 1));
+    end
+    window = write && offset >= 1.5 * PCLK_PERIOD && offset < 4.0 * PCLK_PERIOD;
+    model.note($sformatf("sweep: access to 0x%02h, penable %0d late, core reset %0.3f ns into it, pslverr %0d in cycle %0d",
+                         addr, late, offset, err, ready_cycle));
+    if (window) sweep_window[kind]++;
+    if (window && err) sweep_window_errors++;
+    if (kind == 1) begin
+      repeat (3) @(posedge clk_core);
+      quiet_triggers--;
+    end
+
+    // an access in the first pclk cycle after the release, then the register read back
+    while ($realtime < fall + 4.0 * PCLK_PERIOD) @(posedge pclk);
+    repeat (20) @(posedge clk_core);
+    core_release_request = 1;
+    @(posedge rst_core_n);
+    @(posedge pclk);
+    #1.0;
+    apb_access(0, addr, '0, rdata, first_err, 1);
+    repeat (5) @(posedge pclk);
+    check_reg(addr);
+    if (window && err && kind == 0 && model.rate == data[0]) sweep_window_kept++;
+
+    // traffic again, with packets of the new crossings
+    write_reg(ADDR_LATENCY, 16);
+    write_reg(ADDR_CTRL, 32'h3);
+    wait_crossings(20);
+  endtask
+
+  // every pclk cycle from two ahead of the setup cycle to the one in which
+  // pready is high, near the clk_core edges at which the core can take the
+  // request, and on each side of edge 4 and of the start of the window
+  task automatic core_reset_sweep();
+    int answer;
+    real sides[2] = '{-0.3, 0.3};
+
+    write_reg(ADDR_CTRL, 32'h2);
+    write_reg(ADDR_LATENCY, 16);
+    write_reg(ADDR_CTRL, 32'h3);
+    fill_count = NBANKS;
+    trigger_outstanding = 4;
+    wait_crossings(20);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int late = 0; late <= 4; late += 4) begin
+        answer = late + 2 > 4 ? late + 2 : 4;
+        for (int cycle = -1; cycle <= answer + 1; cycle++) begin
+          if (kind == 0 && cycle >= 1 && cycle <= answer) begin
+            for (int index = 0; index < 6; index++) begin
+              foreach (sides[side]) sweep_point(kind, late, cycle, index, sides[side]);
+            end
+          end else begin
+            for (int index = (cycle + 2) % 2; index < 6; index += 2) sweep_point(kind, late, cycle, index, sides[index % 2]);
+          end
+        end
+        if (kind < 2) begin
+          foreach (sides[side]) begin
+            sweep_point(kind, late, 1, -1, 0.5 * PCLK_PERIOD + sides[side]);
+            sweep_point(kind, late, 4, -1, sides[side]);
+            if (answer > 4) sweep_point(kind, late, answer, -1, sides[side]);
+          end
+        end
+      end
+    end
+    $display("notes: core reset sweep: %0d RATE writes, %0d CAP writes, %0d reads, %0d falls with a packet on the link",
+             sweep_accesses[0], sweep_accesses[1], sweep_accesses[2], sweep_on_link);
+    $display("notes: core reset sweep: %0d RATE and %0d CAP writes with the fall in the window, %0d of them with pslverr, %0d RATE writes kept with pslverr",
+             sweep_window[0], sweep_window[1], sweep_window_errors, sweep_window_kept);
+  endtask
+
   task automatic readout_reset_pulse(int cycles);
     logic [31:0] rdata;
     bit err;
--- a/tb/l1b_model.sv
+++ b/tb/l1b_model.sv
@@ -277,6 +277,7 @@
     int latency = 0;
     int cap = 0;
     bit rate = 0;
+    bit rate_unknown = 0;
     logic [31:0] ecc_pattern;
     int ecc_index = 0;
     real ecc_armed_at = 0.0;
@@ -300,6 +301,11 @@
     bit core_in_reset = 0;
     real core_reset_from = 0.0;
     real core_reset_to = 0.0;
+    bit before_trig_en = 0;
+    bit before_ro_en = 0;
+    int before_latency = 0;
+    int before_cap = 0;
+    int before_ecc_index = 0;
     bit readout_in_reset = 0;
     real readout_reset_from = 0.0;
     bit readout_flush_open = 0;
@@ -421,15 +427,25 @@
     // resets
 
     function void core_reset_assert(real now);
+      real byte_period;
       core_in_reset = 1;
       core_reset_from = now;
+      before_trig_en = trig_en;
+      before_ro_en = ro_en;
+      before_latency = latency;
+      before_cap = cap;
+      before_ecc_index = ecc_index;
       if (rx_open) rx_stale = 1;
       foreach (pending[i]) begin
         if (!pending[i].started) stale.push_back(pending[i]);
       end
       pending.delete();
-      stale_until = now + STALE_END_CYCLES * (rate ? 12.475 : 24.95);
-      stale_start_until = now + STALE_START_CYCLES * (rate ? 12.475 : 24.95);
+
+      // the link may still be switching, or about to switch, at the slow rate
+      byte_period = 24.95;
+      if (rate && !rate_unknown && now > rate_changed_at + 1500.0) byte_period = 12.475;
+      stale_until = now + STALE_END_CYCLES * byte_period;
+      stale_start_until = now + STALE_START_CYCLES * byte_period;
       link_rule_from = NEVER;
       core_state_reset(now);
       note("core reset asserted");
@@ -448,6 +464,7 @@
 
     function void apb_reset_assert(real now);
       rate = 0;
+      rate_unknown = 0;
       rate_changed_at = now;
     endfunction
 
@@ -870,7 +887,7 @@
     endfunction
 
     function void apb_end(bit write, logic [7:0] addr, logic [31:0] data, logic [31:0] rdata, bit err,
-                          real from, real to);
+                          real from, real to, int answer_edge = 4);
       logic [7:0] word;
       bit may_fail;
       bit expect_err;
@@ -882,7 +899,7 @@
       word = {addr[7:2], 2'b00};
       what = $sformatf("%s 0x%02h", write ? "write" : "read", addr);
       if (from < core_reset_from && to >= core_reset_from) begin
-        note($sformatf("APB %s across a core reset assertion, pslverr %0d", what, err));
+        reset_outcome(write, word, data, rdata, err, from, answer_edge, what);
         return;
       end
       if (core_in_reset || (from >= core_reset_from && from <= core_reset_to)) begin
@@ -922,6 +939,7 @@
           ADDR_RATE: begin
             rate_changed_at = to;
             rate = data[0];
+            rate_unknown = 0;
           end
           ADDR_ECC_TEST: begin
             ecc_pattern = data;
@@ -942,7 +960,15 @@
           ADDR_CTRL: expect_data = {30'b0, ro_en, trig_en};
           ADDR_LATENCY: expect_data = latency;
           ADDR_CAP: expect_data = cap;
-          ADDR_RATE: expect_data = {31'b0, rate};
+          ADDR_RATE: begin
+            expect_data = {31'b0, rate};
+            if (rate_unknown && !err) begin
+              note($sformatf("RATE reads %0d after a write that met a core reset", rdata[0]));
+              rate = rdata[0];
+              rate_unknown = 0;
+              expect_data = {31'b0, rate};
+            end
+          end
           ADDR_ECC_TEST: begin
             expect_data = ecc_pattern;
             if (ecc_used_at >= from - cycles(16)) check_data = 0;
@@ -973,6 +999,95 @@
         fail($sformatf("APB %s data 0x%08h: pslverr %0d, expected %0d", what, data, err, expect_err));
       else if (!err && check_data && rdata !== expect_data)
         fail($sformatf("APB %s: read 0x%08h, expected 0x%08h", what, rdata, expect_data));
+
+      // after a wrong RATE the link is judged by the rate read
+      if (!write && word == ADDR_RATE && !err && rdata[0] !== rate) rate = rdata[0];
+    endfunction
+
+    function bit refused_before_reset(bit write, logic [7:0] word, logic [31:0] data);
+      if (!write) return word > ADDR_TRIGGER_LATENCY;
+      case (word)
+        ADDR_CTRL, ADDR_RATE, ADDR_ECC_TEST, ADDR_STATUS_CLEAR: return 0;
+        ADDR_LATENCY: return before_trig_en || data < 8 || data > 500;
+        ADDR_CAP: return data > NBANKS;
+        ADDR_ECC_TEST_CLUSTER: return data > NBANKS - 1;
+        default: return 1;
+      endcase
+    endfunction
+
+    function bit value_before_reset(logic [7:0] word, output logic [31:0] value);
+      value = '0;
+      case (word)
+        ADDR_CTRL: value = {30'b0, before_ro_en, before_trig_en};
+        ADDR_LATENCY: value = before_latency;
+        ADDR_CAP: value = before_cap;
+        ADDR_RATE: begin
+          if (rate_unknown) return 0;
+          value = {31'b0, rate};
+        end
+        ADDR_ECC_TEST_CLUSTER: value = before_ecc_index;
+        ADDR_INFO: value = NBANKS;
+        ADDR_STATUS_CLEAR: value = '0;
+        default: return 0;
+      endcase
+      return 1;
+    endfunction
+
+    // An access that rst_core_n meets, by where the fall lies. Edge n ends
+    // cycle n of the access, and the core carries out a write no earlier than
+    // 2.5 pclk cycles before edge 4. Core registers are cleared by the reset
+    // whatever the outcome, so only RATE keeps a write. prdata is not defined
+    // when the fall meets the edge that samples penable, taken as within 0.5 ns.
+    function void reset_outcome(bit write, logic [7:0] word, logic [31:0] data, logic [31:0] rdata, bit err,
+                                real from, int answer_edge, string what);
+      real fall;
+      real answer_in;
+      real answered;
+      bit refused;
+      bit known;
+      logic [31:0] expect_data;
+      string where;
+
+      fall = core_reset_from;
+      answer_in = from + 4.0 * pclk_period;
+      answered = from + answer_edge * pclk_period;
+      refused = refused_before_reset(write, word, data);
+      known = value_before_reset(word, expect_data);
+      where = $sformatf("%0.3f ns after the setup cycle began", fall - from);
+
+      // fall in the cycle in which pready is high
+      if (fall >= answered) begin
+        if (err != refused)
+          fail($sformatf("APB %s data 0x%08h, core reset %s: pslverr %0d, expected %0d", what, data, where, err,
+                         refused));
+        else if (!write && !err && known && rdata !== expect_data)
+          fail($sformatf("APB %s, core reset %s: read 0x%08h, expected 0x%08h", what, where, rdata, expect_data));
+        if (write && !err && word == ADDR_RATE) begin
+          rate = data[0];
+          rate_unknown = 0;
+        end
+        return;
+      end
+
+      if (write && !refused && fall >= answer_in - 2.5 * pclk_period) begin
+        if (fall >= answer_in && err)
+          fail($sformatf("APB %s data 0x%08h, core reset %s: pslverr, although the answer was in", what, data,
+                         where));
+        if (word == ADDR_RATE) begin
+          rate_unknown = err;
+          if (!err) rate = data[0];
+          if (err) note($sformatf("APB %s with pslverr in the window, %s", what, where));
+        end
+        return;
+      end
+
+      if (!err) begin
+        fail($sformatf("APB %s data 0x%08h, core reset %s: completed without pslverr", what, data, where));
+        if (!write && known && rdata !== expect_data)
+          fail($sformatf("APB %s, core reset %s: read 0x%08h, expected 0x%08h", what, where, rdata, expect_data));
+      end else if (fall >= answer_in && fall < answered - 0.5 && rdata !== 32'h0) begin
+        fail($sformatf("APB %s, core reset %s: prdata 0x%08h with pslverr", what, where, rdata));
+      end
     endfunction
 
     function void check_trigger_latency(logic [31:0] value, real read_from);
