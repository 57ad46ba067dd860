// Reset synchronizer

module qlg_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;

  // Shift the pin through plain flops, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first <= pin_rst_n;
    second <= first;
  end

  // Bypass in test mode
  assign sync_rst_n = test_mode ? pin_rst_n : second;

endmodule
