module config_sweep_tb;
  import icecap_l1b_pkg::*;

  localparam logic [7:0] ADDRESS_CAP = 8'h08;
  localparam logic [7:0] ADDRESS_INFO = 8'h18;
  localparam logic [7:0] ADDRESS_ECC_TEST_CLUSTER = 8'h1C;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    req_toggle = 1'b0;
  logic [7:0]              req_addr = '0;
  logic                    req_write = 1'b0;
  logic [31:0]             req_wdata = '0;
  logic                    ack_toggle;
  logic [31:0]             ack_rdata;
  logic                    ack_err;
  logic [COUNT_BITS-1:0]   cfg_cap;
  logic [SLOT_BITS-1:0]    ecc_test_cluster;
  int errors = 0;
  int accesses = 0;

  config_regs u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rate_rst_n            (rst_n),
    .apb_rst_n             (rst_n),
    .scan_en               (1'b0),
    .req_toggle            (req_toggle),
    .req_addr              (req_addr),
    .req_write             (req_write),
    .req_wdata             (req_wdata),
    .ack_toggle            (ack_toggle),
    .ack_rdata             (ack_rdata),
    .ack_err               (ack_err),
    .cfg_trig_en           (),
    .cfg_ro_en             (),
    .cfg_latency           (),
    .cfg_cap               (cfg_cap),
    .cfg_rate              (),
    .ecc_test_mask         (),
    .ecc_test_pending      (),
    .ecc_test_used         (1'b0),
    .ecc_test_cluster      (ecc_test_cluster),
    .ev_dropped            (1'b0),
    .ev_lost_trigger       (1'b0),
    .ev_truncated          (1'b0),
    .ev_ecc_corrected      ('0),
    .ev_ecc_uncorrectable  ('0),
    .ev_tag_mismatch       ('0),
    .ev_flush_loss         (1'b0),
    .trigger_latency_valid (1'b0),
    .trigger_latency       ('0),
    .triggers_busy         (1'b0)
  );

  always #1 clk = !clk;

  task automatic access(input logic [7:0] address, input logic write, input logic [31:0] value,
                        output logic [31:0] answer, output logic refused);
    @(negedge clk);
    req_addr = address;
    req_write = write;
    req_wdata = value;
    req_toggle = !req_toggle;
    while (ack_toggle != req_toggle) @(negedge clk);
    answer = ack_rdata;
    refused = ack_err;
    accesses++;
  endtask

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("MISMATCH %s", what);
    end
  endtask

  // every value of the written fields and a few wider ones
  initial begin
    logic [31:0] answer;
    logic refused;
    logic [31:0] values [20];
    logic [COUNT_BITS-1:0] cap;
    logic [SLOT_BITS-1:0] cluster;
    for (int value = 0; value < 16; value++) values[value] = 32'(value);
    values[16] = 32'd16;
    values[17] = 32'h106;
    values[18] = 32'h8000_0005;
    values[19] = '1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("CAP reset value", cfg_cap == COUNT_BITS'(NBANKS));
    cap = cfg_cap;
    cluster = ecc_test_cluster;
    access(ADDRESS_INFO, 1'b0, '0, answer, refused);
    check("INFO", !refused && answer == 32'(NBANKS));
    access(ADDRESS_INFO, 1'b1, 32'd8, answer, refused);
    check("INFO write", refused);
    foreach (values[index]) begin
      access(ADDRESS_CAP, 1'b1, values[index], answer, refused);
      check("CAP write", refused == (values[index] > 32'(NBANKS)));
      if (!refused) cap = COUNT_BITS'(values[index]);
      access(ADDRESS_CAP, 1'b0, '0, answer, refused);
      check("CAP read", !refused && answer == 32'(cap) && cfg_cap == cap);
      access(ADDRESS_ECC_TEST_CLUSTER, 1'b1, values[index], answer, refused);
      check("ECC_TEST_CLUSTER write", refused == (values[index] > 32'(NBANKS - 1)));
      if (!refused) cluster = SLOT_BITS'(values[index]);
      access(ADDRESS_ECC_TEST_CLUSTER, 1'b0, '0, answer, refused);
      check("ECC_TEST_CLUSTER read", !refused && answer == 32'(cluster) && ecc_test_cluster == cluster);
    end
    $display("config sweep at NBANKS %0d: %0d accesses, largest CAP %0d, largest ECC_TEST_CLUSTER %0d, %0d errors",
             NBANKS, accesses, NBANKS, NBANKS - 1, errors);
    if (errors == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL");
    $finish;
  end

endmodule
