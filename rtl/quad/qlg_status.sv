// Busy and retirement status

module qlg_status #(
  parameter int EVENTS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] retire,
  input  logic              active,
  output logic              stat_busy,
  output logic              stat_retired
);

  // Completions can coincide, so queue them and send one pulse per cycle
  logic [3:0] pending;
  logic [3:0] total;

  always_comb begin
    total = pending;
    for (int i = 0; i < EVENTS; i++) begin
      total = total + 4'(retire[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      stat_retired <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      pending <= (total != 4'd0) ? total - 4'd1 : 4'd0;
      stat_retired <= total != 4'd0;
      stat_busy <= active | (total != 4'd0);
    end
  end

endmodule
