module intake
  import icecap_l1b_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic [LANES*CLUSTER_BITS-1:0]            clu_data,
  input  logic [LANES-1:0]                         clu_valid,
  input  logic                                     clu_strobe,
  input  logic                                     clu_ovf,
  input  logic                                     crossing,

  output logic [NBANKS-1:0][CLUSTER_BITS-1:0]      clusters,
  output logic [COUNT_BITS-1:0]                    count,
  output logic                                     truncated
);

  logic [LANES-1:0][CLUSTER_BITS-1:0] lane_data;
  logic [LANES-1:0]                   lane_valid;
  logic                               overflow;
  logic [LANES-1:0][COUNT_BITS-1:0]   position;
  logic [COUNT_BITS-1:0]              valid_total;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] packed_clusters;
  logic                               lane_overflow;
  logic [COUNT_BITS-1:0]              stored_total;
  logic                               capture_clock;
  logic [LANES-1:0]                   lane_clock;
  logic                               valid_clock;

  // port registers
  // A lane's data is taken only with its valid at a strobe, since compaction
  // reads no other, so the random bus between strobes clocks nothing.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (clu_strobe && clu_valid[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      lane_data[lane] <= clu_data[lane*CLUSTER_BITS +: CLUSTER_BITS];
    end
  end

  // A crossing always follows a strobe cycle, so the valids and overflow are
  // loaded only at a strobe and the compaction holds still between strobes.
  // The gate is open during reset, because a simulation that starts with the
  // reset already low applies it only at a clock edge.
  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || clu_strobe),
    .test_enable (scan_en),
    .gclk        (valid_clock)
  );

  always_ff @(posedge valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      overflow <= 1'b0;
    end else begin
      lane_valid <= clu_valid;
      overflow <= clu_ovf;
    end
  end

  // rank of each valid lane
  always_comb begin
    valid_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = valid_total;
      valid_total = valid_total + COUNT_BITS'(lane_valid[lane]);
    end
  end

  // compaction in lane order
  always_comb begin
    packed_clusters = '0;
    for (int slot = 0; slot < NBANKS; slot++) begin
      for (int lane = slot; lane < LANES; lane++) begin
        if (lane_valid[lane] && position[lane] == COUNT_BITS'(slot)) begin
          packed_clusters[slot] = packed_clusters[slot] | lane_data[lane];
        end
      end
    end
  end

  // truncation to the bank count
  if (NBANKS < LANES) begin : g_truncate
    assign lane_overflow = valid_total > COUNT_BITS'(NBANKS);
    assign stored_total = lane_overflow ? COUNT_BITS'(NBANKS) : valid_total;
  end else begin : g_all_lanes
    assign lane_overflow = 1'b0;
    assign stored_total = valid_total;
  end

  // capture once per crossing
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (crossing),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    clusters <= packed_clusters;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      truncated <= 1'b0;
    end else if (crossing) begin
      count <= stored_total;
      truncated <= overflow || lane_overflow;
    end
  end

endmodule
