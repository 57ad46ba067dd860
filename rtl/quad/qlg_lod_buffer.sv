// LOD buffer

module qlg_lod_buffer #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reserve,
  output logic        space,
  input  logic        push,
  input  logic [29:0] push_fields,
  input  logic        credit_in,
  output logic        lod_valid,
  output logic [63:0] lod_data,
  output logic        busy
);

  logic [29:0] fields;

  qlg_credit_buffer #(
    .WIDTH  (30),
    .DEPTH  (DEPTH),
    .CREDITS(2)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .reserve  (reserve),
    .space    (space),
    .push     (push),
    .push_data(push_fields),
    .credit_in(credit_in),
    .out_valid(lod_valid),
    .out_data (fields),
    .busy     (busy)
  );

  // Upper bits of the beat are zero
  assign lod_data = {34'd0, fields};

endmodule
