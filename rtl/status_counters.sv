module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ev_dropped,
  input  logic        ev_lost_trigger,
  input  logic        ev_truncated,
  input  logic [3:0]  ev_ecc_corrected,
  input  logic [3:0]  ev_ecc_uncorrectable,
  input  logic [3:0]  ev_tag_mismatch,
  input  logic        ev_flush_loss,
  input  logic        trigger_latency_valid,
  input  logic [7:0]  trigger_latency,
  output logic [15:0] dropped,
  output logic [15:0] lost_triggers,
  output logic [15:0] truncated,
  output logic [15:0] ecc_corrected,
  output logic [15:0] ecc_uncorrectable,
  output logic [15:0] tag_mismatch,
  output logic [15:0] flush_losses,
  output logic [7:0]  last_trigger_latency
);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    return sum[15:0] | {16{sum[16]}};
  endfunction

  logic counting;
  logic count_clock;
  logic latency_clock;

  // event counters, the clear wins over a count in the same cycle
  assign counting = clear || ev_dropped || ev_lost_trigger || ev_truncated || ev_flush_loss
                 || ev_ecc_corrected != '0 || ev_ecc_uncorrectable != '0 || ev_tag_mismatch != '0;

  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || counting),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      lost_triggers <= '0;
      truncated <= '0;
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      tag_mismatch <= '0;
      flush_losses <= '0;
    end else if (clear) begin
      dropped <= '0;
      lost_triggers <= '0;
      truncated <= '0;
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      tag_mismatch <= '0;
      flush_losses <= '0;
    end else begin
      dropped <= saturating_add(dropped, {3'd0, ev_dropped});
      lost_triggers <= saturating_add(lost_triggers, {3'd0, ev_lost_trigger});
      truncated <= saturating_add(truncated, {3'd0, ev_truncated});
      ecc_corrected <= saturating_add(ecc_corrected, ev_ecc_corrected);
      ecc_uncorrectable <= saturating_add(ecc_uncorrectable, ev_ecc_uncorrectable);
      tag_mismatch <= saturating_add(tag_mismatch, ev_tag_mismatch);
      flush_losses <= saturating_add(flush_losses, {3'd0, ev_flush_loss});
    end
  end

  // latency of the last trigger
  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (!rst_n || trigger_latency_valid),
    .test_enable (scan_en),
    .gclk        (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_trigger_latency <= '0;
    end else begin
      last_trigger_latency <= trigger_latency;
    end
  end

endmodule
