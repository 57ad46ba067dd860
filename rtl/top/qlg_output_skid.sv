// Two-entry skid with registered outputs

module qlg_output_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;
  logic             out_valid_next;
  logic             spare_valid_next;

  assign push = in_valid && in_ready;

  // Refill the output register when it is empty or being taken
  // out_ready reaches only these enables, so a ready from a pin needs no register of its own.
  assign advance = !out_valid || out_ready;

  always_comb begin
    out_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (advance) begin
      out_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (spare_valid || push)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && push) begin
      spare_data <= in_data;
    end
  end

endmodule
