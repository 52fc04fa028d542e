module bank_slice
  import icecap_l1b_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [ROW_BITS-1:0]      write_row,
  input  logic [WORD_BITS-1:0]     write_word,

  input  logic                     read,
  input  logic [ROW_BITS-1:0]      read_row,
  input  logic [INDEX_BITS-1:0]    read_tag,

  output logic [CLUSTER_BITS-1:0]  cluster,
  output logic                     corrected,
  output logic                     uncorrectable,
  output logic                     tag_mismatch
);

  logic                    memory_write;
  logic                    memory_read;
  logic [ROW_BITS-1:0]     memory_address;
  logic [WORD_BITS-1:0]    memory_din;
  logic [WORD_BITS-1:0]    memory_dout;
  logic [INDEX_BITS-1:0]   expected_tag;
  logic                    address_clock;
  logic                    tag_clock;
  logic                    din_clock;
  logic                    dout_clock;
  logic                    check_clock;
  logic                    dout_valid;
  logic                    word_valid;
  logic [WORD_BITS-1:0]    stored_word;
  logic [CHECK_BITS-1:0]   syndrome;
  logic [DATA_BITS-1:0]    fixed_data;
  logic                    double_error;

  // registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      assert ((write && read) !== 1'b1);
      memory_write <= write;
      memory_read <= read;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write || read),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (write) begin
      memory_address <= write_row;
    end else begin
      memory_address <= read_row;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gclk        (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    expected_tag <= read_tag;
  end

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (din_clock)
  );

  always_ff @(posedge din_clock) begin
    memory_din <= write_word;
  end

  bank_sram u_sram (
    .clk        (clk),
    .enable     (memory_write || memory_read),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data (memory_din),
    .read_data  (memory_dout)
  );

  // macro output register
  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_valid),
    .test_enable (scan_en),
    .gclk        (dout_clock)
  );

  always_ff @(posedge dout_clock) begin
    stored_word <= memory_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      dout_valid <= memory_read;
      word_valid <= dout_valid;
    end
  end

  // check and correct
  assign syndrome = ecc_syndrome(stored_word);
  assign fixed_data = ecc_correct(stored_word[DATA_BITS-1:0], syndrome);
  assign double_error = syndrome != '0 && !(^syndrome);

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (check_clock)
  );

  always_ff @(posedge check_clock) begin
    cluster <= fixed_data[RING_CLUSTER_LSB +: CLUSTER_BITS];
    corrected <= ^syndrome;
    uncorrectable <= double_error;
    tag_mismatch <= !double_error && fixed_data[RING_TAG_LSB +: INDEX_BITS] != expected_tag;
  end

endmodule
