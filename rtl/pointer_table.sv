module pointer_table
  import icecap_l1b_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [ROW_BITS-1:0]    write_address,
  input  logic [TABLE_BITS-1:0]  write_word,

  input  logic                   read,
  input  logic [ROW_BITS-1:0]    read_address,
  output logic [TABLE_BITS-1:0]  read_word
);

  logic                   memory_write;
  logic                   memory_read;
  logic [ROW_BITS-1:0]    memory_address;
  logic [TABLE_BITS-1:0]  memory_din;
  logic [TABLE_BITS-1:0]  memory_dout;
  logic                   din_clock;

  // slot arbiter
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

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (din_clock)
  );

  always_ff @(posedge din_clock) begin
    memory_din <= write_word;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      memory_address <= write_address;
    end else begin
      memory_address <= read_address;
    end
  end

  table_sram u_sram (
    .clk        (clk),
    .enable     (memory_write || memory_read),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data (memory_din),
    .read_data  (memory_dout)
  );

  // The macro holds its output until the next read, and reads come once
  // per crossing, so this plain register keeps the word for the next one.
  always_ff @(posedge clk) begin
    read_word <= memory_dout;
  end

endmodule
