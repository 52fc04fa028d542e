module intake_sweep_tb;
  import icecap_l1b_pkg::*;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic [LANES*CLUSTER_BITS-1:0]       clu_data = '0;
  logic [LANES-1:0]                    clu_valid = '0;
  logic                                clu_strobe = 1'b0;
  logic                                clu_ovf = 1'b0;
  logic                                crossing = 1'b0;
  logic [NBANKS-1:0][CLUSTER_BITS-1:0] clusters;
  logic [COUNT_BITS-1:0]               count;
  logic                                truncated;
  int errors = 0;
  int truncations = 0;

  intake u_intake (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clu_data (clu_data), .clu_valid (clu_valid),
    .clu_strobe (clu_strobe), .clu_ovf (clu_ovf), .crossing (crossing),
    .clusters (clusters), .count (count), .truncated (truncated)
  );

  always #1 clk = !clk;

  initial begin
    int valid_total;
    int slot;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int pattern = 0; pattern < 512; pattern++) begin
      @(negedge clk);
      clu_valid = pattern[LANES-1:0];
      clu_ovf = pattern[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        clu_data[lane*CLUSTER_BITS +: CLUSTER_BITS] = CLUSTER_BITS'($urandom);
      end
      clu_strobe = 1'b1;
      @(negedge clk);
      clu_strobe = 1'b0;
      crossing = 1'b1;
      @(negedge clk);
      crossing = 1'b0;
      valid_total = $countones(clu_valid);
      if (count !== COUNT_BITS'(valid_total > NBANKS ? NBANKS : valid_total)) errors++;
      if (truncated !== (clu_ovf || valid_total > NBANKS)) errors++;
      if (valid_total > NBANKS) truncations++;
      slot = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (clu_valid[lane] && slot < NBANKS) begin
          if (clusters[slot] !== clu_data[lane*CLUSTER_BITS +: CLUSTER_BITS]) errors++;
          slot++;
        end
      end
    end
    $display("intake sweep at NBANKS %0d: 512 patterns, %0d over the bank count, %0d errors", NBANKS, truncations, errors);
    if (errors == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL");
    $finish;
  end

endmodule
