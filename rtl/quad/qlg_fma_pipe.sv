// FP32 fused multiply-add pipe

module qlg_fma_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_move,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [1:0]  in_mod_a,
  input  logic [1:0]  in_mod_b,
  input  logic [1:0]  in_mod_c,
  input  logic        in_sat,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam int SUM_WIDTH = 76;

  // The top Booth digit is never doubled or negative, so product sum bits 75
  // to 50 are always ones. Those bits and the two constant digit bits are
  // left out of the pipeline registers.
  localparam int PRODUCT_WIDTH = 50;

  // F1 modifiers, special cases, exponents, Booth recoding

  logic        a_sign;
  logic        b_sign;
  logic        c_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic [22:0] c_fraction;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_sign;
  logic        product_zero;
  logic        product_inf;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic        special_sign;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;
  logic        keep_product;
  logic [8:0]  exponent_sum;
  logic [10:0] shift_raw;
  logic        addend_above;
  logic        addend_below;
  logic [6:0]  shift;
  logic        base_on_addend;
  logic [9:0]  base_exponent;

  // Apply abs, then negate
  assign a_sign = (in_a[31] & ~in_mod_a[0]) ^ in_mod_a[1];
  assign b_sign = (in_b[31] & ~in_mod_b[0]) ^ in_mod_b[1];
  assign c_sign = (in_c[31] & ~in_mod_c[0]) ^ in_mod_c[1];

  // Split the fields
  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign c_exponent = in_c[30:23];
  assign a_fraction = in_a[22:0];
  assign b_fraction = in_b[22:0];
  assign c_fraction = in_c[22:0];

  // Classify, with denormals taken as zero
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hFF) & (a_fraction == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (b_fraction == 23'd0);
  assign c_inf = (c_exponent == 8'hFF) & (c_fraction == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) & (a_fraction != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b_fraction != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) & (c_fraction != 23'd0);

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;

  // Decode special results
  assign special_nan = a_nan | b_nan | c_nan
                     | (a_inf & b_zero) | (a_zero & b_inf)
                     | (product_inf & c_inf & (product_sign ^ c_sign));
  assign special_inf = ~special_nan & (product_inf | c_inf);
  assign special_zero = ~special_nan & ~special_inf & product_zero & c_zero;
  assign special_sign = special_inf ? (product_inf ? product_sign : c_sign) : (product_sign & c_sign);

  // Recode the multiplier
  qlg_booth_encoder u_booth_encoder (
    .multiplier    ({~b_zero, b_fraction}),
    .digit_one     (digit_one),
    .digit_two     (digit_two),
    .digit_negative(digit_negative)
  );

  // Clear the digits for a zero product or a move. The addend then passes through the sum unchanged.
  assign keep_product = ~product_zero & ~in_move;

  // Compute the addend shift. Shift 0 puts the addend LSB 50 places above the product LSB.
  assign exponent_sum = {1'b0, a_exponent} + {1'b0, b_exponent};
  assign shift_raw = {2'b00, exponent_sum} - {3'b000, c_exponent} - 11'd100;
  assign addend_above = shift_raw[10];
  assign addend_below = ~shift_raw[10] & (shift_raw[9:0] > 10'd74);

  // Clamp the shift. An addend above the window or next to a zero product stays at the top.
  always_comb begin
    if (product_zero | addend_above) begin
      shift = 7'd0;
    end else if (addend_below) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // Select the biased exponent of sum bit 74
  assign base_on_addend = product_zero | (~c_zero & addend_above);
  assign base_exponent = base_on_addend ? ({2'b00, c_exponent} + 10'd1) : ({1'b0, exponent_sum} - 10'd99);

  logic        f1_valid;
  logic [23:0] f1_multiplicand;
  logic [12:0] f1_digit_one;
  logic [11:0] f1_digit_two;
  logic [11:0] f1_digit_negative;
  logic [31:0] f1_addend;
  logic [6:0]  f1_shift;
  logic [9:0]  f1_exponent;
  logic        f1_subtract;
  logic        f1_sign;
  logic        f1_special_nan;
  logic        f1_special_inf;
  logic        f1_special_zero;
  logic        f1_special_sign;
  logic        f1_saturate;
  logic        f1_move;

  // Register F1, with a move word held in the addend field
  always_ff @(posedge clk) begin
    if (in_valid) begin
      f1_multiplicand <= {~a_zero, a_fraction};
      f1_digit_one <= digit_one & {13{keep_product}};
      f1_digit_two <= digit_two[11:0] & {12{keep_product}};
      f1_digit_negative <= digit_negative[11:0] & {12{keep_product}};
      f1_addend <= in_move ? in_a : {8'd0, ~c_zero, c_fraction & {23{~c_zero}}};
      f1_shift <= shift;
      f1_exponent <= base_exponent;
      f1_subtract <= (product_sign ^ c_sign) & ~product_zero & ~c_zero & ~in_move;
      f1_sign <= product_zero ? c_sign : product_sign;
      f1_special_nan <= special_nan;
      f1_special_inf <= special_inf;
      f1_special_zero <= special_zero;
      f1_special_sign <= special_sign;
      f1_saturate <= in_sat;
      f1_move <= in_move;
    end
  end

  // F2 partial products, compressor tree, addend alignment

  logic [SUM_WIDTH-1:0] product_sum;
  logic [SUM_WIDTH-1:0] product_carry;
  logic [97:0]          addend_extended;
  logic [97:0]          addend_shifted;
  logic [SUM_WIDTH-1:0] addend_row;
  logic                 addend_sticky;

  // Multiply to carry-save form
  qlg_booth_multiplier #(
    .WIDTH(SUM_WIDTH)
  ) u_multiplier (
    .multiplicand  (f1_multiplicand),
    .digit_one     (f1_digit_one),
    .digit_two     ({1'b0, f1_digit_two}),
    .digit_negative({1'b0, f1_digit_negative}),
    .sum           (product_sum),
    .carry         (product_carry)
  );

  // Align the addend and collect the bits below the window
  assign addend_extended = {f1_addend[23:0], 74'd0};
  assign addend_shifted = addend_extended >> f1_shift;
  assign addend_sticky = |addend_shifted[23:0];

  // Invert the addend for a subtraction. A move word goes below a leading one, so that normalization leaves it in place.
  assign addend_row = f1_move ? {2'b01, f1_addend, 42'd0}
                              : {2'b00, addend_shifted[97:24]} ^ {SUM_WIDTH{f1_subtract}};

  logic                 f2_valid;
  logic [PRODUCT_WIDTH-1:0] f2_sum;
  logic [SUM_WIDTH-1:0] f2_carry;
  logic [SUM_WIDTH-1:0] f2_addend;
  logic                 f2_sticky;
  logic [9:0]           f2_exponent;
  logic                 f2_subtract;
  logic                 f2_sign;
  logic                 f2_special_nan;
  logic                 f2_special_inf;
  logic                 f2_special_zero;
  logic                 f2_special_sign;
  logic                 f2_saturate;
  logic                 f2_move;

  // Register F2
  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_sum <= product_sum[PRODUCT_WIDTH-1:0];
      f2_carry <= product_carry;
      f2_addend <= addend_row;
      f2_sticky <= addend_sticky & ~f1_move;
      f2_exponent <= f1_exponent;
      f2_subtract <= f1_subtract;
      f2_sign <= f1_sign;
      f2_special_nan <= f1_special_nan;
      f2_special_inf <= f1_special_inf;
      f2_special_zero <= f1_special_zero;
      f2_special_sign <= f1_special_sign;
      f2_saturate <= f1_saturate;
      f2_move <= f1_move;
    end
  end

  // F3 carry-propagate add

  logic [SUM_WIDTH-1:0] merged_sum;
  logic [SUM_WIDTH-1:0] merged_carry;
  logic [SUM_WIDTH-1:0] total;
  logic [SUM_WIDTH-1:0] total_plus_one;
  logic                 total_negative;
  logic [74:0]          magnitude;

  // Merge the addend into the product
  qlg_carry_save_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_merge (
    .in0  ({{(SUM_WIDTH - PRODUCT_WIDTH){1'b1}}, f2_sum}),
    .in1  (f2_carry),
    .in2  (f2_addend),
    .sum  (merged_sum),
    .carry(merged_carry)
  );

  // Add with carry-in 0 and 1
  qlg_prefix_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_adder (
    .operand_a         (merged_sum),
    .operand_b         (merged_carry),
    .sum               (total),
    .sum_plus_one      (total_plus_one),
    .carry_out         (),
    .carry_out_plus_one()
  );

  // Take the magnitude. A sticky tail on the addend takes the place of the +1 of the subtraction.
  assign total_negative = f2_subtract & total[SUM_WIDTH-1];

  always_comb begin
    if (total_negative) begin
      magnitude = ~total[74:0];
    end else if (f2_subtract & ~f2_sticky) begin
      magnitude = total_plus_one[74:0];
    end else begin
      magnitude = total[74:0];
    end
  end

  logic        f3_valid;
  logic [74:0] f3_magnitude;
  logic        f3_sticky;
  logic [9:0]  f3_exponent;
  logic        f3_sign;
  logic        f3_special_nan;
  logic        f3_special_inf;
  logic        f3_special_zero;
  logic        f3_special_sign;
  logic        f3_saturate;
  logic        f3_move;

  // Register F3
  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_magnitude <= magnitude;
      f3_sticky <= f2_sticky;
      f3_exponent <= f2_exponent;
      f3_sign <= f2_sign ^ total_negative;
      f3_special_nan <= f2_special_nan;
      f3_special_inf <= f2_special_inf;
      f3_special_zero <= f2_special_zero;
      f3_special_sign <= f2_special_sign;
      f3_saturate <= f2_saturate;
      f3_move <= f2_move;
    end
  end

  // F4 leading-zero count and normalization

  logic [6:0]  leading_zeros;
  logic        magnitude_zero;
  logic [74:0] normalized;
  logic [9:0]  normalized_exponent;

  // Count and shift out the leading zeros
  qlg_leading_zero_count #(
    .WIDTH(75)
  ) u_leading_zeros (
    .value   (f3_magnitude),
    .count   (leading_zeros),
    .all_zero(magnitude_zero)
  );

  assign normalized = f3_magnitude << leading_zeros;
  assign normalized_exponent = f3_exponent - {3'b000, leading_zeros};

  logic        f4_valid;
  logic [74:0] f4_normalized;
  logic        f4_sticky;
  logic [9:0]  f4_exponent;
  logic        f4_zero;
  logic        f4_sign;
  logic        f4_special_nan;
  logic        f4_special_inf;
  logic        f4_special_zero;
  logic        f4_special_sign;
  logic        f4_saturate;
  logic        f4_move;

  // Register F4
  always_ff @(posedge clk) begin
    if (f3_valid) begin
      f4_normalized <= normalized;
      f4_sticky <= f3_sticky;
      f4_exponent <= normalized_exponent;
      f4_zero <= magnitude_zero;
      f4_sign <= f3_sign;
      f4_special_nan <= f3_special_nan;
      f4_special_inf <= f3_special_inf;
      f4_special_zero <= f3_special_zero;
      f4_special_sign <= f3_special_sign;
      f4_saturate <= f3_saturate;
      f4_move <= f3_move;
    end
  end

  // F5 rounding, range check

  logic [23:0] significand;
  logic [23:0] significand_plus_one;
  logic        significand_full;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [22:0] rounded;
  logic [9:0]  exponent_plus_one;
  logic [9:0]  rounded_exponent;
  logic        underflow;
  logic        overflow;
  logic        special;
  logic        result_nan;
  logic        result_inf;
  logic        result_zero;
  logic        result_sign;

  // Round to nearest even
  assign significand = f4_normalized[74:51];
  assign round_bit = f4_normalized[50];
  assign sticky = (|f4_normalized[49:0]) | f4_sticky;
  assign round_up = round_bit & (sticky | significand[0]);

  qlg_prefix_adder #(
    .WIDTH(24)
  ) u_incrementer (
    .operand_a         (significand),
    .operand_b         (24'd0),
    .sum               (),
    .sum_plus_one      (significand_plus_one),
    .carry_out         (),
    .carry_out_plus_one(significand_full)
  );

  assign rounded = round_up ? significand_plus_one[22:0] : significand[22:0];

  // Step the exponent when rounding carries out
  assign exponent_plus_one = f4_exponent + 10'd1;
  assign rounded_exponent = (round_up & significand_full) ? exponent_plus_one : f4_exponent;

  // Flush below 2^-126, saturate to infinity at 2^128
  assign underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);
  assign overflow = ~rounded_exponent[9] & (rounded_exponent >= 10'd255);

  // Merge with the special results
  assign special = f4_special_nan | f4_special_inf | f4_special_zero;
  assign result_nan = f4_special_nan;
  assign result_inf = f4_special_inf | (~special & ~f4_zero & overflow);
  assign result_zero = f4_special_zero | (~special & (f4_zero | underflow));
  assign result_sign = special ? f4_special_sign : (f4_sign & ~f4_zero);

  logic        f5_valid;
  logic        f5_sign;
  logic [7:0]  f5_exponent;
  logic [22:0] f5_fraction;
  logic        f5_nan;
  logic        f5_inf;
  logic        f5_zero;
  logic        f5_saturate;
  logic        f5_move;

  // Register F5, taking a move word back from below the leading one
  always_ff @(posedge clk) begin
    if (f4_valid) begin
      f5_sign <= f4_move ? f4_normalized[73] : result_sign;
      f5_exponent <= f4_move ? f4_normalized[72:65] : rounded_exponent[7:0];
      f5_fraction <= f4_move ? f4_normalized[64:42] : rounded;
      f5_nan <= result_nan;
      f5_inf <= result_inf;
      f5_zero <= result_zero;
      f5_saturate <= f4_saturate;
      f5_move <= f4_move;
    end
  end

  // F6 result assembly, saturation

  logic [31:0] assembled;
  logic [31:0] unsaturated;
  logic        above_one;
  logic [31:0] result;

  assign assembled = {f5_sign, f5_exponent, f5_fraction};

  // Select the result encoding
  always_comb begin
    if (f5_move) begin
      unsaturated = assembled;
    end else if (f5_nan) begin
      unsaturated = 32'h7FC0_0000;
    end else if (f5_inf) begin
      unsaturated = {f5_sign, 8'hFF, 23'd0};
    end else if (f5_zero) begin
      unsaturated = {f5_sign, 31'd0};
    end else begin
      unsaturated = assembled;
    end
  end

  // Clamp to [0, 1], NaN to zero
  assign above_one = f5_inf
                   | (~f5_zero & ((f5_exponent > 8'd127) | ((f5_exponent == 8'd127) & (f5_fraction != 23'd0))));

  always_comb begin
    if (~f5_saturate | f5_move) begin
      result = unsaturated;
    end else if (f5_nan | f5_sign) begin
      result = 32'd0;
    end else if (above_one) begin
      result = 32'h3F80_0000;
    end else begin
      result = unsaturated;
    end
  end

  logic        f6_valid;
  logic [31:0] f6_result;

  // Register F6
  always_ff @(posedge clk) begin
    if (f5_valid) begin
      f6_result <= result;
    end
  end

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
      f6_valid <= 1'b0;
    end else begin
      f1_valid <= in_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
      f6_valid <= f5_valid;
    end
  end

  assign out_valid = f6_valid;
  assign out_result = f6_result;

endmodule
