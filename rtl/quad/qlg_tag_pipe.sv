// Result tag delay line

module qlg_tag_pipe #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_tag,
  output logic [WIDTH-1:0] out_tag,
  output logic             busy
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] tag;

  // Shift the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  // Move each tag only with its row
  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag[0] <= in_tag;
    end
    for (int stage = 1; stage < DEPTH; stage++) begin
      if (valid[stage-1]) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign out_tag = tag[DEPTH-1];
  assign busy = |valid;

endmodule
