// Radix-4 Booth multiplier, carry-save output

module qlg_booth_multiplier #(
  parameter int WIDTH = 76
) (
  input  logic [23:0]      multiplicand,
  input  logic [12:0]      digit_one,
  input  logic [12:0]      digit_two,
  input  logic [12:0]      digit_negative,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Sign-extension correction, minus the sum of 2^(2i+25) for the twelve signed rows.
  // Carrying it to the full width keeps sum + carry equal to the product modulo 2^WIDTH.
  localparam logic [WIDTH-1:0] CORRECTION = {{(WIDTH - 49){1'b1}}, 24'hAAAAAB, 25'd0};

  logic [15:0][WIDTH-1:0] rows;

  // Build the signed partial products
  for (genvar row = 0; row < 12; row++) begin : g_signed_row
    logic [24:0] selected;
    logic [24:0] inverted;

    assign selected = ({25{digit_one[row]}} & {1'b0, multiplicand})
                    | ({25{digit_two[row]}} & {multiplicand, 1'b0});
    assign inverted = selected ^ {25{digit_negative[row]}};

    if (row == 0) begin : g_first
      assign rows[row] = WIDTH'({~digit_negative[row], inverted});
    end else begin : g_other
      assign rows[row] = WIDTH'({~digit_negative[row], inverted, 1'b0, digit_negative[row-1]}) << (2 * row - 2);
    end
  end

  // Add the top digit, which is never negative
  assign rows[12] = WIDTH'({{24{digit_one[12]}} & multiplicand, 1'b0, digit_negative[11]}) << 22;

  // Fill the remaining rows
  assign rows[13] = CORRECTION;
  assign rows[14] = '0;
  assign rows[15] = '0;

  // Reduce to two rows
  qlg_compressor_tree #(
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
