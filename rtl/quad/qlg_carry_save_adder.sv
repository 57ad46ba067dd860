// Carry-save adder, 3:2

module qlg_carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  // Add each column
  assign sum = in0 ^ in1 ^ in2;
  assign majority = (in0 & in1) | (in0 & in2) | (in1 & in2);

  // Move carries one column up
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
