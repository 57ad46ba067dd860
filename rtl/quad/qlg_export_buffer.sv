// Export buffer

module qlg_export_buffer #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reserve,
  output logic         space,
  input  logic         push,
  input  logic [2:0]   push_slot,
  input  logic [3:0]   push_target,
  input  logic [3:0]   push_live,
  input  logic [127:0] push_data,
  input  logic         credit_in,
  output logic         exp_valid,
  output logic [2:0]   exp_slot,
  output logic [3:0]   exp_target,
  output logic [3:0]   exp_mask,
  output logic [127:0] exp_data,
  output logic         busy
);

  // Drop the beat of a quad with no live pixel, which reserved no entry
  logic store;

  assign store = push & (|push_live);

  qlg_credit_buffer #(
    .WIDTH  (139),
    .DEPTH  (DEPTH),
    .CREDITS(2)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .reserve  (reserve),
    .space    (space),
    .push     (store),
    .push_data({push_slot, push_target, push_live, push_data}),
    .credit_in(credit_in),
    .out_valid(exp_valid),
    .out_data ({exp_slot, exp_target, exp_mask, exp_data}),
    .busy     (busy)
  );

endmodule
