// Carry-save compressor, 4:2

module qlg_compressor_4to2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] cross_out;
  logic [WIDTH-1:0] cross_in;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] carry_column;

  // Form the lateral carry from three inputs
  assign cross_out = (in0 & in1) | (in0 & in2) | (in1 & in2);
  assign cross_in = {cross_out[WIDTH-2:0], 1'b0};

  // Combine the column with the lateral carry
  assign parity = in0 ^ in1 ^ in2 ^ in3;
  assign sum = parity ^ cross_in;
  assign carry_column = (parity & cross_in) | (~parity & in3);

  // Move carries one column up
  assign carry = {carry_column[WIDTH-2:0], 1'b0};

endmodule
