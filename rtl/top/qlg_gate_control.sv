// Clock gate control for one partition

module qlg_gate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       force_on,
  input  logic [7:0] holdoff,
  input  logic       reset_window,
  input  logic       traffic,
  input  logic       busy,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       gated_clk,
  output logic       enable,
  output logic       clock_ran
);

  localparam logic [8:0] FIXED_HOLD = 9'd4;

  logic [8:0] idle_count;
  logic       gate_open;

  // Keep the clock for the fixed window plus the hold-off after the last traffic leaves the top
  // The fixed 4 cycles cover the partition's boundary register, its queue write and the return of stat_busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 9'd0;
    end else if (traffic) begin
      idle_count <= FIXED_HOLD + 9'(holdoff);
    end else if (idle_count != 9'd0) begin
      idle_count <= idle_count - 9'd1;
    end
  end

  assign enable = force_on || reset_window || traffic || (idle_count != 9'd0) || busy;

  // Open the gate in test mode as well as in scan shift
  assign gate_open = enable || test_mode;

  qlg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Note whether the partition took the last edge, so that a pulse held by a stopped clock is not counted twice
  always_ff @(posedge clk) begin
    clock_ran <= gate_open || scan_en;
  end

endmodule
