module table_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // plain register file in place of the table macro
  logic [15:0] memory [512];

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= write_data;
    end
    if (enable && read) begin
      read_data <= memory[address];
    end
  end

endmodule
