module config_regs
  import icecap_l1b_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rate_rst_n,
  input  logic                    apb_rst_n,
  input  logic                    scan_en,
  input  logic                    req_toggle,
  input  logic [7:0]              req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack_toggle,
  output logic [31:0]             ack_rdata,
  output logic                    ack_err,
  output logic                    cfg_trig_en,
  output logic                    cfg_ro_en,
  output logic [LATENCY_BITS-1:0] cfg_latency,
  output logic [COUNT_BITS-1:0]   cfg_cap,
  output logic                    cfg_rate,
  output logic [31:0]             ecc_test_mask,
  output logic                    ecc_test_pending,
  input  logic                    ecc_test_used,
  output logic [SLOT_BITS-1:0]    ecc_test_cluster,
  input  logic                    triggers_busy,
  input  logic                    ev_dropped,
  input  logic                    ev_lost_trigger,
  input  logic                    ev_truncated,
  input  logic [3:0]              ev_ecc_corrected,
  input  logic [3:0]              ev_ecc_uncorrectable,
  input  logic [3:0]              ev_tag_mismatch,
  input  logic                    ev_flush_loss,
  input  logic                    trigger_latency_valid,
  input  logic [7:0]              trigger_latency
);

  // register word addresses (paddr[7:2])
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_LATENCY = 6'h01;
  localparam logic [5:0] REG_CAP = 6'h02;
  localparam logic [5:0] REG_RATE = 6'h03;
  localparam logic [5:0] REG_ECC_TEST = 6'h04;
  localparam logic [5:0] REG_STATUS_CLEAR = 6'h05;
  localparam logic [5:0] REG_INFO = 6'h06;
  localparam logic [5:0] REG_ECC_TEST_CLUSTER = 6'h07;
  localparam logic [5:0] REG_DROPPED = 6'h08;
  localparam logic [5:0] REG_LOST_TRIGGERS = 6'h09;
  localparam logic [5:0] REG_TRUNCATED = 6'h0A;
  localparam logic [5:0] REG_ECC_CORRECTED = 6'h0B;
  localparam logic [5:0] REG_ECC_UNCORRECTABLE = 6'h0C;
  localparam logic [5:0] REG_TAG_MISMATCH = 6'h0D;
  localparam logic [5:0] REG_FLUSH_LOSSES = 6'h0E;
  localparam logic [5:0] REG_TRIGGER_LATENCY = 6'h0F;

  localparam logic [1:0] CTRL_RESET = 2'b10;
  localparam logic [LATENCY_BITS-1:0] LATENCY_RESET = 9'd500;
  localparam logic [COUNT_BITS-1:0] CAP_RESET = COUNT_BITS'(NBANKS);
  localparam logic [31:0] LATENCY_MIN = 32'd8;
  localparam logic [31:0] LATENCY_MAX = 32'd500;

  logic                    req_seen;
  logic                    apb_ready;
  logic                    core_settle;
  logic                    apb_settle;
  logic                    settling;
  logic                    command_valid;
  logic [5:0]              command_addr;
  logic                    command_write;
  logic [31:0]             command_wdata;
  logic [31:0]             read_value;
  logic                    mapped;
  logic                    writable;
  logic                    value_refused;
  logic                    access_error;
  logic                    write_ok;
  logic                    status_clear;
  logic                    command_take;
  logic                    command_clock;
  logic                    answer_clock;
  logic                    config_write;
  logic                    copies_differ;
  logic                    config_clock;
  logic                    rate_write;
  logic                    rates_differ;
  logic                    rate_clock;
  logic                    ecc_test_write;
  logic                    ecc_test_loaded;
  logic                    ecc_test_clock;

  logic [1:0]              ctrl_a;
  logic [1:0]              ctrl_b;
  logic [1:0]              ctrl_c;
  logic [LATENCY_BITS-1:0] latency_a;
  logic [LATENCY_BITS-1:0] latency_b;
  logic [LATENCY_BITS-1:0] latency_c;
  logic [COUNT_BITS-1:0]   cap_a;
  logic [COUNT_BITS-1:0]   cap_b;
  logic [COUNT_BITS-1:0]   cap_c;
  logic                    rate_a;
  logic                    rate_b;
  logic                    rate_c;
  logic [1:0]              ctrl_vote;
  logic [LATENCY_BITS-1:0] latency_vote;
  logic [COUNT_BITS-1:0]   cap_vote;
  logic                    rate_vote;
  logic [1:0]              ctrl_next;
  logic [LATENCY_BITS-1:0] latency_next;
  logic [COUNT_BITS-1:0]   cap_next;
  logic                    rate_next;

  logic [15:0]             dropped;
  logic [15:0]             lost_triggers;
  logic [15:0]             truncated;
  logic [15:0]             ecc_corrected;
  logic [15:0]             ecc_uncorrectable;
  logic [15:0]             tag_mismatch;
  logic [15:0]             flush_losses;
  logic [7:0]              last_trigger_latency;

  // request from the APB slave
  // The synchronizer has no reset, so that it follows req_toggle through
  // either reset.
  sync_cell u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req_toggle),
    .q(req_seen)
  );

  // APB reset on clk_core
  // presetn reaches the write path only through this synchronizer, so that
  // its assertion never meets a write edge. presetn must therefore stay low
  // for at least two clk_core cycles.
  sync_cell u_apb_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(apb_rst_n),
    .q(apb_ready)
  );

  // A core or APB reset leaves the toggles unpaired. The first cycle after
  // either answers an open request with an error and no effect, so that no
  // access is carried out twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= 1'b1;
    end else begin
      core_settle <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    apb_settle <= !apb_ready;
  end

  assign settling = core_settle | apb_settle | !apb_ready;

  // request fields, held by the slave while the request is open
  assign command_take = !settling && !command_valid && req_seen != ack_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      ack_toggle <= 1'b0;
      ack_err <= 1'b1;
    end else if (settling) begin
      command_valid <= 1'b0;
      ack_toggle <= req_seen;
      ack_err <= 1'b1;
    end else if (command_valid) begin
      command_valid <= 1'b0;
      ack_toggle <= ~ack_toggle;
      ack_err <= access_error;
    end else if (req_seen != ack_toggle) begin
      command_valid <= 1'b1;
    end
  end

  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (!rst_n || command_take),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_addr <= '0;
      command_write <= 1'b0;
      command_wdata <= '0;
    end else begin
      command_addr <= req_addr[7:2];
      command_write <= req_write;
      command_wdata <= req_wdata;
    end
  end

  // answer
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (!rst_n || settling || command_valid),
    .test_enable (scan_en),
    .gclk        (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else if (settling || command_write || access_error) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= read_value;
    end
  end

  // register decode
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (command_addr)
      REG_CTRL: begin
        read_value = 32'(ctrl_vote);
        writable = 1'b1;
      end
      REG_LATENCY: begin
        read_value = 32'(latency_vote);
        writable = 1'b1;
      end
      REG_CAP: begin
        read_value = 32'(cap_vote);
        writable = 1'b1;
      end
      REG_RATE: begin
        read_value = 32'(rate_vote);
        writable = 1'b1;
      end
      REG_ECC_TEST: begin
        read_value = ecc_test_mask;
        writable = 1'b1;
      end
      REG_STATUS_CLEAR: begin
        writable = 1'b1;
      end
      REG_INFO: read_value = 32'(NBANKS);
      REG_ECC_TEST_CLUSTER: begin
        read_value = 32'(ecc_test_cluster);
        writable = 1'b1;
      end
      REG_DROPPED: read_value = 32'(dropped);
      REG_LOST_TRIGGERS: read_value = 32'(lost_triggers);
      REG_TRUNCATED: read_value = 32'(truncated);
      REG_ECC_CORRECTED: read_value = 32'(ecc_corrected);
      REG_ECC_UNCORRECTABLE: read_value = 32'(ecc_uncorrectable);
      REG_TAG_MISMATCH: read_value = 32'(tag_mismatch);
      REG_FLUSH_LOSSES: read_value = 32'(flush_losses);
      REG_TRIGGER_LATENCY: read_value = 32'(last_trigger_latency);
      default: mapped = 1'b0;
    endcase
  end

  // refused writes
  assign value_refused = (command_addr == REG_LATENCY && (ctrl_vote[0] || triggers_busy || command_wdata < LATENCY_MIN || command_wdata > LATENCY_MAX))
                      || (command_addr == REG_CAP && command_wdata > 32'(NBANKS))
                      || (command_addr == REG_ECC_TEST_CLUSTER && command_wdata > 32'(NBANKS - 1));
  assign access_error = !mapped || (command_write && (!writable || value_refused));
  assign write_ok = command_valid && !settling && command_write && !access_error;
  assign status_clear = write_ok && command_addr == REG_STATUS_CLEAR;

  // triplicated configuration
  assign ctrl_vote = (ctrl_a & ctrl_b) | (ctrl_a & ctrl_c) | (ctrl_b & ctrl_c);
  assign latency_vote = (latency_a & latency_b) | (latency_a & latency_c) | (latency_b & latency_c);
  assign cap_vote = (cap_a & cap_b) | (cap_a & cap_c) | (cap_b & cap_c);
  assign rate_vote = (rate_a & rate_b) | (rate_a & rate_c) | (rate_b & rate_c);

  assign ctrl_next = (write_ok && command_addr == REG_CTRL) ? command_wdata[1:0] : ctrl_vote;
  assign latency_next = (write_ok && command_addr == REG_LATENCY) ? command_wdata[LATENCY_BITS-1:0] : latency_vote;
  assign cap_next = (write_ok && command_addr == REG_CAP) ? command_wdata[COUNT_BITS-1:0] : cap_vote;
  assign rate_next = (write_ok && command_addr == REG_RATE) ? command_wdata[0] : rate_vote;

  // The copies are clocked on a write or while any of them disagrees. With
  // all three equal, each would only reload its own value, so the vote still
  // corrects an upset copy on the next edge.
  // The rate copies have a gate of their own, so that their reset by presetn
  // never reaches the gate of the other copies.
  assign config_write = write_ok && (command_addr == REG_CTRL || command_addr == REG_LATENCY || command_addr == REG_CAP);
  assign copies_differ = ctrl_a != ctrl_b || ctrl_b != ctrl_c
                      || latency_a != latency_b || latency_b != latency_c
                      || cap_a != cap_b || cap_b != cap_c;
  assign rate_write = write_ok && command_addr == REG_RATE;
  assign rates_differ = rate_a != rate_b || rate_b != rate_c;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!rst_n || config_write || copies_differ),
    .test_enable (scan_en),
    .gclk        (config_clock)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (!rate_rst_n || rate_write || rates_differ),
    .test_enable (scan_en),
    .gclk        (rate_clock)
  );

  // keep stops synthesis from merging the equal copies
  (* keep *)
  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_a <= CTRL_RESET;
      latency_a <= LATENCY_RESET;
      cap_a <= CAP_RESET;
    end else begin
      ctrl_a <= ctrl_next;
      latency_a <= latency_next;
      cap_a <= cap_next;
    end
  end

  (* keep *)
  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_b <= CTRL_RESET;
      latency_b <= LATENCY_RESET;
      cap_b <= CAP_RESET;
    end else begin
      ctrl_b <= ctrl_next;
      latency_b <= latency_next;
      cap_b <= cap_next;
    end
  end

  (* keep *)
  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_c <= CTRL_RESET;
      latency_c <= LATENCY_RESET;
      cap_c <= CAP_RESET;
    end else begin
      ctrl_c <= ctrl_next;
      latency_c <= latency_next;
      cap_c <= cap_next;
    end
  end

  // the rate keeps its value through a core reset
  (* keep *)
  always_ff @(posedge rate_clock or negedge rate_rst_n) begin
    if (!rate_rst_n) begin
      rate_a <= 1'b0;
      rate_b <= 1'b0;
      rate_c <= 1'b0;
    end else begin
      rate_a <= rate_next;
      rate_b <= rate_next;
      rate_c <= rate_next;
    end
  end

  // voted outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_trig_en <= CTRL_RESET[0];
      cfg_ro_en <= CTRL_RESET[1];
      cfg_latency <= LATENCY_RESET;
      cfg_cap <= CAP_RESET;
    end else begin
      cfg_trig_en <= ctrl_vote[0];
      cfg_ro_en <= ctrl_vote[1];
      cfg_latency <= latency_vote;
      cfg_cap <= cap_vote;
    end
  end

  always_ff @(posedge clk or negedge rate_rst_n) begin
    if (!rate_rst_n) begin
      cfg_rate <= 1'b0;
    end else begin
      cfg_rate <= rate_vote;
    end
  end

  // ecc test pattern
  // ecc_test_used comes a cycle after the word takes the pattern, so a
  // pattern loaded at that edge is kept and waits for a later crossing.
  assign ecc_test_write = write_ok && command_addr == REG_ECC_TEST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_test_loaded <= 1'b0;
    end else begin
      ecc_test_loaded <= ecc_test_write;
    end
  end

  clock_gate u_ecc_test_gate (
    .clk         (clk),
    .enable      (!rst_n || ecc_test_write || (ecc_test_used && !ecc_test_loaded)),
    .test_enable (scan_en),
    .gclk        (ecc_test_clock)
  );

  always_ff @(posedge ecc_test_clock or negedge rst_n) begin
    if (!rst_n) begin
      ecc_test_mask <= '0;
      ecc_test_pending <= 1'b0;
    end else if (ecc_test_write) begin
      ecc_test_mask <= command_wdata;
      ecc_test_pending <= command_wdata != '0;
    end else begin
      ecc_test_mask <= '0;
      ecc_test_pending <= 1'b0;
    end
  end

  // ecc test cluster, one copy like the pattern, kept after use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_test_cluster <= '0;
    end else if (write_ok && command_addr == REG_ECC_TEST_CLUSTER) begin
      ecc_test_cluster <= command_wdata[SLOT_BITS-1:0];
    end
  end

  // status
  status_counters u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(status_clear),
    .ev_dropped(ev_dropped),
    .ev_lost_trigger(ev_lost_trigger),
    .ev_truncated(ev_truncated),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable),
    .ev_tag_mismatch(ev_tag_mismatch),
    .ev_flush_loss(ev_flush_loss),
    .trigger_latency_valid(trigger_latency_valid),
    .trigger_latency(trigger_latency),
    .dropped(dropped),
    .lost_triggers(lost_triggers),
    .truncated(truncated),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .tag_mismatch(tag_mismatch),
    .flush_losses(flush_losses),
    .last_trigger_latency(last_trigger_latency)
  );

endmodule
