// Radix-4 Booth recoder

module qlg_booth_encoder (
  input  logic [23:0] multiplier,
  output logic [12:0] digit_one,
  output logic [12:0] digit_two,
  output logic [12:0] digit_negative
);

  logic [26:0] extended;

  // Pad with the implicit zero below and the unsigned extension above
  assign extended = {2'b00, multiplier, 1'b0};

  // Recode overlapping bit triples
  for (genvar digit = 0; digit < 13; digit++) begin : g_digit
    logic upper;
    logic middle;
    logic lower;

    assign upper = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign lower = extended[2*digit];

    assign digit_one[digit] = middle ^ lower;
    assign digit_two[digit] = (upper & ~middle & ~lower) | (~upper & middle & lower);
    assign digit_negative[digit] = upper;
  end

endmodule
