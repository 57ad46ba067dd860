// Helper pixel masks

module qlg_helper_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  quad_id,
  input  logic [2:0]  slot,
  output logic [3:0]  live,
  input  logic        write,
  input  logic [31:0] value
);

  logic [7:0][3:0] helpers;

  // Take this partition's nibble of the MASK immediate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      helpers <= '0;
    end else if (write) begin
      helpers[slot] <= value[{quad_id, 2'b00} +: 4];
    end
  end

  assign live = ~helpers[slot];

endmodule
