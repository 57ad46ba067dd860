// FP32 subtractor for derivatives

module qlg_fp_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  output logic        out_valid,
  output logic [31:0] out_diff
);

  // D1 decode, far and near datapaths

  logic        x_sign;
  logic        y_sign;
  logic [7:0]  x_exponent;
  logic [7:0]  y_exponent;
  logic [22:0] x_fraction;
  logic [22:0] y_fraction;
  logic        x_zero;
  logic        y_zero;
  logic        x_inf;
  logic        y_inf;
  logic        x_nan;
  logic        y_nan;
  logic        subtract;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic        special_sign;

  // Split and classify, with denormals taken as zero
  assign x_sign = in_x[31];
  assign y_sign = in_y[31];
  assign x_exponent = in_x[30:23];
  assign y_exponent = in_y[30:23];
  assign x_fraction = in_x[22:0];
  assign y_fraction = in_y[22:0];
  assign x_zero = x_exponent == 8'd0;
  assign y_zero = y_exponent == 8'd0;
  assign x_inf = (x_exponent == 8'hFF) & (x_fraction == 23'd0);
  assign y_inf = (y_exponent == 8'hFF) & (y_fraction == 23'd0);
  assign x_nan = (x_exponent == 8'hFF) & (x_fraction != 23'd0);
  assign y_nan = (y_exponent == 8'hFF) & (y_fraction != 23'd0);

  // Subtract magnitudes when the signs agree
  assign subtract = x_sign == y_sign;

  // Decode special results
  assign special_nan = x_nan | y_nan | (x_inf & y_inf & subtract);
  assign special_inf = ~special_nan & (x_inf | y_inf);
  assign special_zero = x_zero & y_zero;
  assign special_sign = special_inf ? (x_inf ? x_sign : ~y_sign) : (x_sign & ~y_sign);

  logic [8:0] difference_less_one;
  logic [8:0] exponent_difference;
  logic [4:0] shift_sum;
  logic [4:0] x_shift;
  logic [4:0] y_shift;
  logic       x_big;
  logic       y_big;
  logic       exponent_equal;
  logic       x_one_above;
  logic       y_one_above;
  logic [7:0] big_exponent;
  logic [7:0] result_exponent;

  // Compare the exponents, where the inverse of x - y - 1 is y - x
  qlg_prefix_adder #(
    .WIDTH(9)
  ) u_exponent_compare (
    .operand_a         ({1'b0, x_exponent}),
    .operand_b         ({1'b1, ~y_exponent}),
    .sum               (difference_less_one),
    .sum_plus_one      (exponent_difference),
    .carry_out         (),
    .carry_out_plus_one()
  );

  // Form the low five bits of both differences separately. The shifters start on these before the compare has settled.
  qlg_prefix_adder #(
    .WIDTH(5)
  ) u_shift_difference (
    .operand_a         (x_exponent[4:0]),
    .operand_b         (~y_exponent[4:0]),
    .sum               (shift_sum),
    .sum_plus_one      (y_shift),
    .carry_out         (),
    .carry_out_plus_one()
  );

  assign x_shift = ~shift_sum;
  assign x_big = ~exponent_difference[8];
  assign y_big = exponent_difference[8];
  assign exponent_equal = x_exponent == y_exponent;
  assign x_one_above = exponent_difference == 9'd1;
  assign y_one_above = difference_less_one == 9'h1FE;
  assign big_exponent = x_big ? x_exponent : y_exponent;

  // Count an addition's leading one from one place higher
  assign result_exponent = subtract ? big_exponent : big_exponent + 8'd1;

  logic [27:0] x_placed;
  logic [27:0] y_placed;
  logic [89:0] x_extended;
  logic [89:0] y_extended;
  logic [27:0] x_shifted;
  logic [27:0] y_shifted;
  logic        x_sticky;
  logic        y_sticky;
  logic [27:0] x_big_sum;
  logic [27:0] x_big_sum_plus_one;
  logic [27:0] y_big_sum;
  logic [27:0] y_big_sum_plus_one;
  logic [27:0] x_big_magnitude;
  logic [27:0] y_big_magnitude;
  logic        x_far_below;
  logic        y_far_below;
  logic [27:0] far_magnitude;
  logic        far_sticky;
  logic        far_sign;

  // Place a subtraction one bit higher. Every far result then leads at bit 27 or 26.
  assign x_placed = subtract ? {~x_zero, x_fraction & {23{~x_zero}}, 4'd0} : {1'b0, ~x_zero, x_fraction & {23{~x_zero}}, 3'd0};
  assign y_placed = subtract ? {~y_zero, y_fraction & {23{~y_zero}}, 4'd0} : {1'b0, ~y_zero, y_fraction & {23{~y_zero}}, 3'd0};

  // Shift each operand by its own raw difference, inverted and filled with ones for a subtraction
  assign x_extended = {{31{subtract}}, x_placed ^ {28{subtract}}, {31{subtract}}} >> x_shift;
  assign y_extended = {{31{subtract}}, y_placed ^ {28{subtract}}, {31{subtract}}} >> y_shift;

  // Collect the bits shifted out
  assign x_shifted = x_extended[58:31];
  assign y_shifted = y_extended[58:31];
  assign x_sticky = subtract ? ~&x_extended[30:0] : |x_extended[30:0];
  assign y_sticky = subtract ? ~&y_extended[30:0] : |y_extended[30:0];

  // Add in both orders, so that the exponent compare is needed only at the end
  qlg_prefix_adder #(
    .WIDTH(28)
  ) u_x_big_adder (
    .operand_a         (x_placed),
    .operand_b         (y_shifted),
    .sum               (x_big_sum),
    .sum_plus_one      (x_big_sum_plus_one),
    .carry_out         (),
    .carry_out_plus_one()
  );

  qlg_prefix_adder #(
    .WIDTH(28)
  ) u_y_big_adder (
    .operand_a         (y_placed),
    .operand_b         (x_shifted),
    .sum               (y_big_sum),
    .sum_plus_one      (y_big_sum_plus_one),
    .carry_out         (),
    .carry_out_plus_one()
  );

  // Complete the subtraction. A sticky tail on the smaller operand takes the place of the +1.
  assign x_big_magnitude = (subtract & ~y_sticky) ? x_big_sum_plus_one : x_big_sum;
  assign y_big_magnitude = (subtract & ~x_sticky) ? y_big_sum_plus_one : y_big_sum;

  // Keep the larger operand alone when the other lies 32 or more places below. It rounds back to itself then, and the raw shift has wrapped.
  assign x_far_below = difference_less_one[7:5] != 3'b111;
  assign y_far_below = exponent_difference[7:5] != 3'd0;

  always_comb begin
    if (x_big) begin
      far_magnitude = y_far_below ? x_placed : x_big_magnitude;
    end else begin
      far_magnitude = x_far_below ? y_placed : y_big_magnitude;
    end
  end

  assign far_sticky = x_big ? y_sticky : x_sticky;
  assign far_sign = (subtract & y_big) ? ~y_sign : x_sign;

  logic [23:0] equal_sum;
  logic [23:0] equal_difference;
  logic        x_greater;
  logic [24:0] x_above_difference;
  logic [24:0] y_above_difference;
  logic [24:0] near_value;
  logic        near_select;
  logic        near_sign;
  logic [4:0]  near_shift;
  logic        near_zero;

  // Subtract for equal exponents, in both orders
  qlg_prefix_adder #(
    .WIDTH(24)
  ) u_near_equal (
    .operand_a         ({1'b1, x_fraction}),
    .operand_b         ({1'b0, ~y_fraction}),
    .sum               (equal_sum),
    .sum_plus_one      (equal_difference),
    .carry_out         (x_greater),
    .carry_out_plus_one()
  );

  // Subtract for exponents one apart
  qlg_prefix_adder #(
    .WIDTH(25)
  ) u_near_x_above (
    .operand_a         ({1'b1, x_fraction, 1'b0}),
    .operand_b         ({2'b10, ~y_fraction}),
    .sum               (),
    .sum_plus_one      (x_above_difference),
    .carry_out         (),
    .carry_out_plus_one()
  );

  qlg_prefix_adder #(
    .WIDTH(25)
  ) u_near_y_above (
    .operand_a         ({1'b1, y_fraction, 1'b0}),
    .operand_b         ({2'b10, ~x_fraction}),
    .sum               (),
    .sum_plus_one      (y_above_difference),
    .carry_out         (),
    .carry_out_plus_one()
  );

  // Pick the exact difference. One that still fills bit 24 needs rounding and takes the far path.
  always_comb begin
    if (exponent_equal) begin
      near_value = x_greater ? {equal_difference, 1'b0} : {~equal_sum, 1'b0};
      near_sign = x_greater ? x_sign : ~y_sign;
    end else if (x_one_above) begin
      near_value = x_above_difference;
      near_sign = x_sign;
    end else begin
      near_value = y_above_difference;
      near_sign = ~y_sign;
    end
  end

  assign near_select = subtract & ~x_zero & ~y_zero
                     & (exponent_equal | ((x_one_above | y_one_above) & ~near_value[24]));

  // Count the cancelled bits
  qlg_leading_zero_count #(
    .WIDTH(25)
  ) u_near_leading_zeros (
    .value   (near_value),
    .count   (near_shift),
    .all_zero(near_zero)
  );

  logic        d1_valid;
  logic [27:0] d1_far_magnitude;
  logic        d1_far_sticky;
  logic [7:0]  d1_exponent;
  logic        d1_exponent_one;
  logic        d1_exponent_high;
  logic        d1_exponent_max;
  logic        d1_sign;
  logic [24:0] d1_near_value;
  logic [4:0]  d1_near_shift;
  logic        d1_near_zero;
  logic        d1_near_select;
  logic        d1_special_nan;
  logic        d1_special_inf;
  logic        d1_special_zero;
  logic        d1_special_sign;

  // Register D1
  always_ff @(posedge clk) begin
    if (in_valid) begin
      d1_far_magnitude <= far_magnitude;
      d1_far_sticky <= far_sticky;
      d1_exponent <= result_exponent;
      d1_exponent_one <= result_exponent == 8'd1;
      d1_exponent_high <= result_exponent >= 8'd254;
      d1_exponent_max <= result_exponent == 8'd255;
      d1_sign <= near_select ? near_sign : far_sign;
      d1_near_value <= near_value;
      d1_near_shift <= near_shift;
      d1_near_zero <= near_zero;
      d1_near_select <= near_select;
      d1_special_nan <= special_nan;
      d1_special_inf <= special_inf;
      d1_special_zero <= special_zero;
      d1_special_sign <= special_sign;
    end
  end

  // Advance the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= in_valid;
    end
  end

  // After D1 far rounding, near normalization, result select

  logic        far_top;
  logic [27:5] ones_below;
  logic [22:0] top_fraction_up;
  logic [22:0] next_fraction_up;
  logic        top_round_up;
  logic        next_round_up;
  logic        top_full;
  logic        next_full;
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic        far_underflow;
  logic        far_overflow;

  // Find runs of ones from bit 4 up for the increment
  assign far_top = d1_far_magnitude[27];
  assign ones_below[5] = d1_far_magnitude[4];

  for (genvar position = 6; position < 28; position++) begin : g_ones
    assign ones_below[position] = &d1_far_magnitude[position-1:4];
  end

  // Round to nearest even for a leading one at bit 27 or 26
  assign top_round_up = d1_far_magnitude[3] & ((|d1_far_magnitude[2:0]) | d1_far_sticky | d1_far_magnitude[4]);
  assign next_round_up = d1_far_magnitude[2] & ((|d1_far_magnitude[1:0]) | d1_far_sticky | d1_far_magnitude[3]);

  assign top_fraction_up = d1_far_magnitude[26:4] ^ {ones_below[26:5], 1'b1};
  assign next_fraction_up = d1_far_magnitude[25:3] ^ {ones_below[25:5] & {21{d1_far_magnitude[3]}}, d1_far_magnitude[3], 1'b1};
  assign top_full = ones_below[27] & d1_far_magnitude[27];
  assign next_full = ones_below[26] & d1_far_magnitude[26] & d1_far_magnitude[3];

  // Select the fraction and the exponent
  always_comb begin
    if (far_top) begin
      far_fraction = top_round_up ? top_fraction_up : d1_far_magnitude[26:4];
    end else begin
      far_fraction = next_round_up ? next_fraction_up : d1_far_magnitude[25:3];
    end
  end

  always_comb begin
    if (far_top) begin
      far_exponent = (top_round_up & top_full) ? d1_exponent + 8'd1 : d1_exponent;
      far_underflow = 1'b0;
      far_overflow = (top_round_up & top_full) ? d1_exponent_high : d1_exponent_max;
    end else begin
      far_exponent = (next_round_up & next_full) ? d1_exponent : d1_exponent - 8'd1;
      far_underflow = ~(next_round_up & next_full) & d1_exponent_one;
      far_overflow = (next_round_up & next_full) & d1_exponent_max;
    end
  end

  logic [24:0] near_normalized;
  logic [9:0]  near_exponent;
  logic        near_underflow;

  // Normalize the exact near difference, whose exponent is that of the larger operand
  assign near_normalized = d1_near_value << d1_near_shift;
  assign near_exponent = {2'b00, d1_exponent} - {5'd0, d1_near_shift};
  assign near_underflow = near_exponent[9] | (near_exponent == 10'd0);

  // Select the result
  always_comb begin
    if (d1_special_nan) begin
      out_diff = 32'h7FC0_0000;
    end else if (d1_special_inf) begin
      out_diff = {d1_special_sign, 8'hFF, 23'd0};
    end else if (d1_special_zero) begin
      out_diff = {d1_special_sign, 31'd0};
    end else if (d1_near_select) begin
      if (d1_near_zero) begin
        out_diff = 32'd0;
      end else if (near_underflow) begin
        out_diff = {d1_sign, 31'd0};
      end else begin
        out_diff = {d1_sign, near_exponent[7:0], near_normalized[23:1]};
      end
    end else if (far_underflow) begin
      out_diff = {d1_sign, 31'd0};
    end else if (far_overflow) begin
      out_diff = {d1_sign, 8'hFF, 23'd0};
    end else begin
      out_diff = {d1_sign, far_exponent, far_fraction};
    end
  end

  assign out_valid = d1_valid;

endmodule
