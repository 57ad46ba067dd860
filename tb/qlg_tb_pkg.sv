// Castro-QLG testbench package

package qlg_tb_pkg;

  // operation classes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_FMA = 4'd1;
  localparam logic [3:0] OP_DERIV = 4'd2;
  localparam logic [3:0] OP_LOD = 4'd3;
  localparam logic [3:0] OP_ATTR = 4'd4;
  localparam logic [3:0] OP_EXPORT = 4'd5;
  localparam logic [3:0] OP_MASK = 4'd6;

  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;

  // operation word, bit for bit
  typedef struct packed {
    logic [3:0] op_class;
    logic [7:0] quad_mask;
    logic [2:0] slot;
    logic [4:0] dst;
    logic [5:0] src_a;
    logic [5:0] src_b;
    logic [5:0] src_c;
    logic [1:0] mod_a;
    logic [1:0] mod_b;
    logic [1:0] mod_c;
    logic sat;
    logic [1:0] deriv;
    logic [3:0] target;
    logic [12:0] reserved;
    logic [31:0] imm;
  } op_t;

  typedef op_t op_list_t[$];

  function automatic bit writes_register(op_t op);
    return op.op_class == OP_FMA || op.op_class == OP_DERIV || op.op_class == OP_ATTR;
  endfunction

  function automatic bit is_arithmetic(op_t op);
    return op.op_class == OP_FMA || op.op_class == OP_DERIV || op.op_class == OP_LOD;
  endfunction

  function automatic int count_ones(logic [7:0] value);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(value[i]);
    return total;
  endfunction

  function automatic logic [31:0] random_word();
    return 32'($urandom);
  endfunction

  // Normal number with a biased exponent in [low, high]
  function automatic logic [31:0] random_normal(int low, int high);
    logic [31:0] value;
    value = random_word();
    value[30:23] = 8'($urandom_range(high, low));
    return value;
  endfunction

  // Zeros, infinities, NaNs, denormals and the edges of the range
  function automatic logic [31:0] random_special();
    logic [31:0] value;
    logic sign;
    sign = 1'($urandom_range(1));
    case ($urandom_range(11))
      0: value = {sign, 31'd0};
      1: value = {sign, 8'hFF, 23'd0};
      2: value = {sign, 8'hFF, 1'b1, 22'($urandom)};
      3: value = {sign, 8'hFF, 1'b0, 22'($urandom) | 22'd1};
      4: value = {sign, 8'h00, 23'($urandom) | 23'd1};
      5: value = {sign, 8'hFE, 23'h7F_FFFF};
      6: value = {sign, 8'h01, 23'($urandom_range(3))};
      7: value = {sign, FLOAT_ONE[30:0]};
      8: value = {sign, 8'h7F, 23'($urandom_range(7))};
      9: value = {sign, 8'h7E, 23'h7F_FFFF - 23'($urandom_range(7))};
      10: value = {sign, 8'($urandom_range(2, 1)), 23'($urandom)};
      default: value = {sign, 8'($urandom_range(254, 240)), 23'($urandom)};
    endcase
    return value;
  endfunction

  // Operand for random streams: mostly close exponents, so that sums cancel and round
  function automatic logic [31:0] random_operand(int special_pct);
    int pick;
    pick = $urandom_range(99);
    if (pick < special_pct) return random_special();
    if (pick < special_pct + 10) return random_normal(1, 254);
    return random_normal(120, 134);
  endfunction

  function automatic logic [127:0] random_beat(int special_pct);
    return {random_operand(special_pct), random_operand(special_pct), random_operand(special_pct), random_operand(special_pct)};
  endfunction

  // Arithmetic cases with results from the rules of the specification
  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0] mod_a;
    logic [1:0] mod_b;
    logic [1:0] mod_c;
    logic sat;
    logic [31:0] result;
  } arith_case_t;

  typedef arith_case_t arith_case_list_t[$];

  function automatic void add_case(ref arith_case_list_t cases, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, input logic [5:0] mods, input logic sat, input logic [31:0] result);
    arith_case_t item;
    item.a = a;
    item.b = b;
    item.c = c;
    item.mod_a = mods[5:4];
    item.mod_b = mods[3:2];
    item.mod_c = mods[1:0];
    item.sat = sat;
    item.result = result;
    cases.push_back(item);
  endfunction

  function automatic arith_case_list_t arithmetic_cases();
    arith_case_list_t cases;
    // flush after rounding
    add_case(cases, 32'h3F7F_FFFF, 32'h0080_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h0000_0000);
    add_case(cases, 32'h0080_0001, 32'h3F7F_FFFE, 32'h0000_0000, 6'b000000, 1'b0, 32'h0080_0000);
    add_case(cases, 32'h0080_0000, 32'h3F00_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h0000_0000);
    add_case(cases, 32'h8080_0000, 32'h3F00_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h8000_0000);
    // ties to even and sticky bits
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000, 6'b000000, 1'b0, 32'h3F80_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'h3440_0000, 6'b000000, 1'b0, 32'h3F80_0002);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'h3380_0001, 6'b000000, 1'b0, 32'h3F80_0001);
    add_case(cases, 32'h3FFF_FFFF, 32'h3FFF_FFFF, 32'h0000_0000, 6'b000000, 1'b0, 32'h407F_FFFE);
    // fused cancellation
    add_case(cases, 32'h3FFF_FFFF, 32'h3FFF_FFFF, 32'hC07F_FFFE, 6'b000000, 1'b0, 32'h2880_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'hBF7F_FFFF, 6'b000000, 1'b0, 32'h3380_0000);
    // signed zeros
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 6'b000000, 1'b0, 32'h0000_0000);
    add_case(cases, 32'hBF80_0000, 32'h3F80_0000, 32'h3F80_0000, 6'b000000, 1'b0, 32'h0000_0000);
    add_case(cases, 32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 6'b000000, 1'b0, 32'h8000_0000);
    add_case(cases, 32'h0000_0000, 32'hBF80_0000, 32'h8000_0000, 6'b000000, 1'b0, 32'h8000_0000);
    add_case(cases, 32'h0000_0000, 32'hBF80_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h0000_0000);
    // NaNs and infinities
    add_case(cases, 32'h7F80_0001, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'hFFC0_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'hFFA0_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h0000_0000, 32'hFF80_0000, 32'h3F80_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h7F80_0000, 32'h4000_0000, 32'h40A0_0000, 6'b000000, 1'b0, 32'h7F80_0000);
    add_case(cases, 32'hFF80_0000, 32'h4000_0000, 32'h7F80_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'hFF80_0000, 6'b000000, 1'b0, 32'hFF80_0000);
    add_case(cases, 32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000, 6'b000000, 1'b0, 32'h7F80_0000);
    add_case(cases, 32'h0000_0000, 32'h7F80_0000, 32'h7F80_0000, 6'b000000, 1'b0, 32'h7FC0_0000);
    // denormal inputs
    add_case(cases, 32'h0000_0001, 32'h7F00_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h0000_0000);
    add_case(cases, 32'h8000_0001, 32'h3F80_0000, 32'h8000_0000, 6'b000000, 1'b0, 32'h8000_0000);
    add_case(cases, 32'h0080_0000, 32'h3F80_0000, 32'h0040_0000, 6'b000000, 1'b0, 32'h0080_0000);
    // overflow
    add_case(cases, 32'h7F7F_FFFF, 32'h4000_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'h7F80_0000);
    add_case(cases, 32'h7F7F_FFFF, 32'h3F80_0000, 32'h7300_0000, 6'b000000, 1'b0, 32'h7F80_0000);
    add_case(cases, 32'h7F7F_FFFF, 32'h3F80_0000, 32'h72FF_FFFF, 6'b000000, 1'b0, 32'h7F7F_FFFF);
    add_case(cases, 32'hFF7F_FFFF, 32'h4000_0000, 32'h0000_0000, 6'b000000, 1'b0, 32'hFF80_0000);

    // saturation
    add_case(cases, 32'h7FC0_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h0000_0000);
    add_case(cases, 32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 6'b000000, 1'b1, 32'h0000_0000);
    add_case(cases, 32'hFF80_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h0000_0000);
    add_case(cases, 32'h3FC0_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h3F80_0000);
    add_case(cases, 32'h7F80_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h3F80_0000);
    add_case(cases, 32'h3F00_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h3F00_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h3F80_0000);
    add_case(cases, 32'hC000_0000, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h0000_0000);
    add_case(cases, 32'h3F80_0001, 32'h3F80_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h3F80_0000);
    add_case(cases, 32'h0080_0000, 32'h3F00_0000, 32'h0000_0000, 6'b000000, 1'b1, 32'h0000_0000);
    add_case(cases, 32'h3F7F_FFFF, 32'h3F80_0000, 32'h3380_0000, 6'b000000, 1'b1, 32'h3F80_0000);

    // modifiers: a abs, b negate, c abs then negate
    add_case(cases, 32'hC000_0000, 32'h4040_0000, 32'h40A0_0000, 6'b011011, 1'b0, 32'hC130_0000);
    add_case(cases, 32'h8000_0000, 32'h3F80_0000, 32'h0000_0000, 6'b011011, 1'b0, 32'h8000_0000);
    add_case(cases, 32'h8000_0001, 32'h3F80_0000, 32'h0000_0000, 6'b011011, 1'b0, 32'h8000_0000);
    add_case(cases, 32'hFFC0_0001, 32'h3F80_0000, 32'h0000_0000, 6'b011011, 1'b0, 32'h7FC0_0000);
    add_case(cases, 32'hFF80_0000, 32'hBF80_0000, 32'h0000_0000, 6'b011011, 1'b0, 32'h7F80_0000);
    add_case(cases, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000, 6'b011011, 1'b0, 32'hC000_0000);
    add_case(cases, 32'hBF80_0000, 32'hBF80_0000, 32'hBF80_0000, 6'b011011, 1'b0, 32'h0000_0000);
    add_case(cases, 32'h0000_0001, 32'hFF80_0000, 32'h3F80_0000, 6'b011011, 1'b0, 32'h7FC0_0000);
    // modifiers with saturation: a negate, b abs then negate, c abs
    add_case(cases, 32'h3F80_0000, 32'hBF80_0000, 32'hBF00_0000, 6'b101101, 1'b1, 32'h3F80_0000);
    add_case(cases, 32'hBF80_0000, 32'h3F80_0000, 32'hBF00_0000, 6'b101101, 1'b1, 32'h0000_0000);
    add_case(cases, 32'h3E80_0000, 32'hBF80_0000, 32'h3F00_0000, 6'b101101, 1'b1, 32'h3F40_0000);
    return cases;
  endfunction

  // Quads of pixel values for the derivative network (p0 in bits 31:0)
  function automatic logic [127:0] derivative_beat(int index);
    case (index)
      0: return {32'h4040_0000, 32'h4000_0000, 32'h3F80_0001, 32'h3F80_0000};
      1: return {32'h3F80_0000, 32'hFF80_0000, 32'h7F80_0000, 32'h7F80_0000};
      2: return {32'h0080_0000, 32'h00A0_0000, 32'h00C0_0000, 32'h0080_0000};
      3: return {32'h4040_0000, 32'h4000_0000, 32'h3F80_0000, 32'h7FC0_0000};
      4: return {32'h7F7F_FFFE, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_FFFF};
      5: return {4{32'h3F80_0000}};
      6: return {32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 32'h8000_0000};
      default: return random_beat(10);
    endcase
  endfunction

  // Four pixels close to each other, so that their differences cancel or shift far
  function automatic logic [127:0] close_beat();
    logic [127:0] beat;
    logic [31:0] base;
    logic [31:0] value;
    base = random_normal(100, 150);
    beat[31:0] = base;
    for (int p = 1; p < 4; p++) begin
      value = base;
      case ($urandom_range(6))
        0: value[22:0] = base[22:0] ^ (23'd1 << $urandom_range(22));
        1: value[22:0] = 23'($urandom);
        2: value[30:23] = base[30:23] + 8'($urandom_range(1)) - 8'($urandom_range(1));
        3: value[30:23] = base[30:23] + 8'($urandom_range(30, 2));
        4: value[30:23] = base[30:23] - 8'($urandom_range(30, 2));
        5: value = {~base[31], base[30:0]};
        default: value[3:0] = 4'($urandom);
      endcase
      if ($urandom_range(3) == 0) value[31] = ~value[31];
      beat[32*p +: 32] = value;
    end
    return beat;
  endfunction

  // Two values whose sum or difference falls on a rounding tie
  // The lesser value lies d places below the greater one. Its low d bits
  // are exactly one half of the greater value's last place, or one unit
  // above or below that, so the result needs the round and sticky bits
  // of the aligned lesser operand. Half of the pairs are exact ties of a
  // difference whose even neighbour is the upper one, with the lesser
  // operand inside the adder's guard bits.
  function automatic void tie_pair(output logic [31:0] greater, output logic [31:0] lesser);
    int exponent;
    int d;
    bit exact;
    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] low;
    logic [23:0] whole;
    exponent = $urandom_range(150, 100);
    exact = $urandom_range(1);
    if (exact) d = $urandom_range(4, 2);
    else if ($urandom_range(1) == 0) d = $urandom_range(5, 1);
    else d = $urandom_range(27, 6);
    x = {1'b1, 23'($urandom)};
    case ($urandom_range(5))
      0: x[22:0] = 23'd0;
      1: x[22:0] = 23'h7F_FFFF;
      2: x[22:0] = 23'($urandom_range(3));
      default: ;
    endcase
    y = {1'b1, 23'($urandom)};
    if (d <= 24) begin
      low = (24'd1 << d) - 24'd1;
      y = y & ~low;
      case (exact ? 0 : $urandom_range(3))
        0, 1: y = y | (24'd1 << (d - 1));
        2: y = y | (24'd1 << (d - 1)) | 24'd1;
        default: y = y | ((24'd1 << (d - 1)) - 24'd1);
      endcase
      y[23] = 1'b1;
    end
    greater = {1'($urandom_range(1)), 8'(exponent), x[22:0]};
    lesser = {1'($urandom_range(1)), 8'(exponent - d), y[22:0]};

    // keep the difference in the upper binade and make its upper neighbour even
    if (exact) begin
      whole = y >> d;
      x[22] = 1'b1;
      x[0] = whole[0];
      greater = {greater[31], 8'(exponent), x[22:0]};
      lesser[31] = greater[31];
    end
  endfunction

  // Four pixels whose differences along rows or columns fall on ties
  function automatic logic [127:0] tie_beat();
    logic [31:0] p [4];
    logic [31:0] greater;
    logic [31:0] lesser;
    int pairs [2][2];
    if ($urandom_range(1) == 0) pairs = '{'{1, 0}, '{3, 2}};
    else pairs = '{'{2, 0}, '{3, 1}};
    for (int i = 0; i < 2; i++) begin
      tie_pair(greater, lesser);
      if ($urandom_range(1) == 0) begin
        p[pairs[i][0]] = greater;
        p[pairs[i][1]] = lesser;
      end else begin
        p[pairs[i][0]] = lesser;
        p[pairs[i][1]] = greater;
      end
    end
    return {p[3], p[2], p[1], p[0]};
  endfunction

  // Two values of nearly equal magnitude, so that their difference cancels
  // The significands agree above a random bit and the carry or borrow of
  // their difference runs through a random span of equal bits.
  function automatic void near_pair(output logic [31:0] x, output logic [31:0] y);
    logic [23:0] m;
    logic [23:0] n;
    int exponent;
    int low;
    int high;
    exponent = $urandom_range(150, 100);
    m = {1'b1, 23'($urandom)};
    low = $urandom_range(22);
    high = $urandom_range(22, low);
    case ($urandom_range(4))
      // a run of ones that the carry of one unit crosses
      0: begin
        for (int i = low; i <= high; i++) m[i] = 1'b1;
        n = m + (24'd1 << low);
        if (n[23] == 1'b0) n = m - (24'd1 << low);
      end
      // a run of zeros that the borrow of one unit crosses
      1: begin
        for (int i = low; i <= high; i++) m[i] = 1'b0;
        n = m - (24'd1 << low);
        if (n[23] == 1'b0) n = m + (24'd1 << low);
      end
      // equal above a bit, random below it
      2: begin
        n = m;
        n[low] = ~m[low];
        for (int i = 0; i < low; i++) n[i] = 1'($urandom);
      end
      // the same value
      3: n = m;
      // one binade apart: just above and just below a power of two
      default: begin
        m = {1'b1, 23'($urandom) >> (22 - low)};
        n = {1'b1, ~(23'($urandom) >> (22 - high))};
        x = {1'($urandom_range(1)), 8'(exponent), m[22:0]};
        y = {x[31], 8'(exponent - 1), n[22:0]};
        if ($urandom_range(3) == 0) y[31] = ~y[31];
        if ($urandom_range(1) == 0) begin
          logic [31:0] swap;
          swap = x;
          x = y;
          y = swap;
        end
        return;
      end
    endcase
    n[23] = 1'b1;
    x = {1'($urandom_range(1)), 8'(exponent), m[22:0]};
    y = {x[31], 8'(exponent), n[22:0]};
    if ($urandom_range(3) == 0) y[31] = ~y[31];
  endfunction

  // Four pixels whose differences cancel along rows or columns
  function automatic logic [127:0] near_beat();
    logic [31:0] p [4];
    if ($urandom_range(1) == 0) begin
      near_pair(p[1], p[0]);
      near_pair(p[3], p[2]);
    end else begin
      near_pair(p[2], p[0]);
      near_pair(p[3], p[1]);
    end
    return {p[3], p[2], p[1], p[0]};
  endfunction

  // FMA operands whose addend nearly cancels the product
  function automatic void cancelling_operands(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    logic [31:0] product;
    a = random_normal(110, 140);
    b = random_normal(110, 140);
    product = qlg_model_pkg::model_fma(a, b, 32'd0, 2'b00, 2'b00, 2'b00, 1'b0);
    c = {~product[31], product[30:0]};
    case ($urandom_range(4))
      0: c[22:0] = c[22:0] + 23'($urandom_range(3)) - 23'($urandom_range(3));
      1: c[22:0] = c[22:0] ^ (23'd1 << $urandom_range(22));
      2: c[30:23] = c[30:23] - 8'($urandom_range(26, 1));
      3: c[30:23] = c[30:23] + 8'($urandom_range(2, 1));
      default: ;
    endcase
  endfunction

  // Random operation stream with dependence and bank control
  class qlg_op_source;
    // class weights: FMA, DERIV, LOD, ATTR, EXPORT, MASK, NOP, reserved
    int weight[8];
    int conflict_pct;
    int near_pct;
    int imm_pct;
    int special_pct;
    int sat_pct;
    int modifier_pct;
    int helper_pct;
    bit no_stall;
    bit bounded;
    logic [7:0] slots;
    logic [7:0] mask;
    logic [7:0] mask_forced;
    int mask_random_pct;
    int attr_spacing;
    op_t recent[$];

    function new();
      weight = '{40, 12, 6, 10, 12, 6, 3, 2};
      conflict_pct = 30;
      near_pct = 30;
      imm_pct = 10;
      special_pct = 6;
      sat_pct = 15;
      modifier_pct = 30;
      helper_pct = 50;
      no_stall = 1'b0;
      bounded = 1'b0;
      slots = 8'h0F;
      mask = 8'hFF;
      mask_forced = 8'h00;
      mask_random_pct = 0;
      attr_spacing = 0;
    endfunction

    function void forget();
      recent.delete();
    endfunction

    function void remember(op_t op);
      recent.push_back(op);
      if (recent.size() > 12) void'(recent.pop_front());
    endfunction

    // Distance of the newest write to a register (1 is the previous operation)
    function int write_distance(logic [2:0] slot, logic [4:0] reg_index, output logic [3:0] writer);
      writer = OP_NOP;
      for (int k = recent.size() - 1; k >= 0; k--) begin
        if (writes_register(recent[k]) && recent[k].slot == slot && recent[k].dst == reg_index) begin
          writer = recent[k].op_class;
          return recent.size() - k;
        end
      end
      return 1000;
    endfunction

    // Whether reading or writing a register now would wait for an earlier write
    function bit would_stall(logic [2:0] slot, logic [4:0] reg_index);
      logic [3:0] writer;
      int distance;
      distance = write_distance(slot, reg_index, writer);
      if (writer == OP_DERIV) return distance < 7;
      return distance < 5;
    endfunction

    function logic [2:0] pick_slot();
      logic [2:0] slot;
      for (int tries = 0; tries < 64; tries++) begin
        slot = 3'($urandom);
        if (slots[slot]) return slot;
      end
      for (int s = 0; s < 8; s++) begin
        if (slots[s]) return 3'(s);
      end
      return 3'd0;
    endfunction

    function logic [7:0] pick_mask();
      logic [7:0] value;
      value = mask;
      if ($urandom_range(99) < mask_random_pct) value = 8'($urandom);
      return value | mask_forced;
    endfunction

    // Register of a slot in a bank (bank < 0: any), never stalling when asked
    function logic [4:0] pick_register(logic [2:0] slot, int bank, bit avoid_stall, bit data_only);
      logic [4:0] candidates[$];
      int top;
      top = data_only ? 27 : 31;
      for (int r = 0; r <= top; r++) begin
        if (bank >= 0 && r % 4 != bank) continue;
        if (avoid_stall && would_stall(slot, 5'(r))) continue;
        candidates.push_back(5'(r));
      end
      if (candidates.size() == 0) return 5'($urandom_range(top));
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // Destination of a recent write in the slot, for a short dependence
    function bit pick_recent(logic [2:0] slot, output logic [4:0] reg_index);
      int found[$];
      for (int k = 0; k < recent.size(); k++) begin
        if (writes_register(recent[k]) && recent[k].slot == slot && recent.size() - k <= 7) found.push_back(k);
      end
      if (found.size() == 0) return 1'b0;
      reg_index = recent[found[$urandom_range(found.size() - 1)]].dst;
      return 1'b1;
    endfunction

    function logic [5:0] pick_source(logic [2:0] slot, int bank);
      logic [4:0] reg_index;
      if (!no_stall && $urandom_range(99) < imm_pct) return {1'b1, 5'($urandom)};
      if (!no_stall && $urandom_range(99) < near_pct && pick_recent(slot, reg_index)) return {1'b0, reg_index};
      return {1'b0, pick_register(slot, bank, no_stall, 1'b0)};
    endfunction

    // Unused fields carry noise, which the design must ignore
    function op_t noise(logic [3:0] op_class);
      op_t op;
      op = op_t'({$urandom, $urandom, $urandom});
      op.op_class = op_class;
      op.quad_mask = pick_mask();
      op.slot = pick_slot();
      return op;
    endfunction

    function op_t make_arithmetic(logic [3:0] op_class);
      op_t op;
      int bank_a;
      int bank_b;
      int bank_c;
      int order[$];
      op = noise(op_class);
      op.imm = random_operand(special_pct);

      // plan the source banks
      order = '{0, 1, 2, 3};
      order.shuffle();
      bank_a = order[0];
      bank_b = order[1];
      bank_c = order[2];
      if (!no_stall && $urandom_range(99) < conflict_pct) begin
        bank_b = $urandom_range(1) ? bank_a : -1;
        bank_c = $urandom_range(1) ? bank_a : -1;
      end

      if (bounded) begin
        // a and c are data registers, b one of the coefficients in registers 28 to 31
        op.src_a = {1'b0, pick_register(op.slot, bank_a, 1'b1, 1'b1)};
        op.src_b = {1'b0, 5'(28 + bank_b)};
        op.src_c = {1'b0, pick_register(op.slot, bank_c, 1'b1, 1'b1)};
        op.mod_a = {1'($urandom_range(1)), 1'b0};
        op.mod_b = 2'b00;
        op.mod_c = {1'($urandom_range(1)), 1'b0};
        op.sat = 1'b0;
        op.dst = pick_register(op.slot, -1, 1'b1, 1'b1);
        return op;
      end

      op.src_a = pick_source(op.slot, bank_a);
      op.src_b = pick_source(op.slot, bank_b);
      op.src_c = pick_source(op.slot, bank_c);
      op.mod_a = ($urandom_range(99) < modifier_pct) ? 2'($urandom) : 2'b00;
      op.mod_b = ($urandom_range(99) < modifier_pct) ? 2'($urandom) : 2'b00;
      op.mod_c = ($urandom_range(99) < modifier_pct) ? 2'($urandom) : 2'b00;
      op.sat = ($urandom_range(99) < sat_pct);
      op.dst = pick_register(op.slot, -1, no_stall, 1'b0);
      if (!no_stall && $urandom_range(99) < near_pct / 3) begin
        logic [4:0] reg_index;
        if (pick_recent(op.slot, reg_index)) op.dst = reg_index;
      end
      return op;
    endfunction

    function op_t make(logic [3:0] op_class);
      op_t op;
      case (op_class)
        OP_FMA, OP_DERIV, OP_LOD: op = make_arithmetic(op_class);
        OP_ATTR: begin
          op = noise(op_class);
          op.dst = pick_register(op.slot, -1, no_stall, bounded);
        end
        OP_EXPORT: begin
          op = noise(op_class);
          op.src_a[4:0] = pick_register(op.slot, -1, no_stall, 1'b0);
          if (!no_stall && $urandom_range(99) < near_pct) begin
            logic [4:0] reg_index;
            if (pick_recent(op.slot, reg_index)) op.src_a[4:0] = reg_index;
          end
        end
        OP_MASK: begin
          op = noise(op_class);
          for (int q = 0; q < 8; q++) begin
            if ($urandom_range(99) >= helper_pct) op.imm[4*q +: 4] = 4'd0;
          end
        end
        default: op = noise(op_class);
      endcase
      remember(op);
      return op;
    endfunction

    function op_t next();
      int total;
      int pick;
      logic [3:0] op_class;
      total = 0;
      for (int i = 0; i < 8; i++) total += weight[i];
      pick = $urandom_range(total - 1);
      op_class = OP_NOP;
      for (int i = 0; i < 8; i++) begin
        if (pick < weight[i]) begin
          case (i)
            0: op_class = OP_FMA;
            1: op_class = OP_DERIV;
            2: op_class = OP_LOD;
            3: op_class = OP_ATTR;
            4: op_class = OP_EXPORT;
            5: op_class = OP_MASK;
            6: op_class = OP_NOP;
            default: op_class = 4'($urandom_range(15, 7));
          endcase
          break;
        end
        pick -= weight[i];
      end

      // keep ATTR operations apart, so that one attribute port can feed every quad
      for (int k = 0; k < attr_spacing && k < recent.size(); k++) begin
        if (op_class == OP_ATTR && recent[recent.size() - 1 - k].op_class == OP_ATTR) op_class = OP_FMA;
      end
      return make(op_class);
    endfunction

    // Fill every register of a slot: four (eight when bounded) from beats, the rest by FMAs
    function op_list_t fill_slot(logic [2:0] slot, logic [7:0] fill_mask);
      op_list_t ops;
      op_t op;
      int beats[$];
      beats = '{0, 1, 2, 3};
      if (bounded) beats = '{0, 1, 2, 3, 28, 29, 30, 31};
      foreach (beats[i]) begin
        op = noise(OP_ATTR);
        op.quad_mask = fill_mask;
        op.slot = slot;
        op.dst = 5'(beats[i]);
        ops.push_back(op);
        remember(op);
      end
      for (int r = 4; r < (bounded ? 28 : 32); r++) begin
        op = noise(OP_FMA);
        op.quad_mask = fill_mask;
        op.slot = slot;
        op.dst = 5'(r);
        op.src_a = {1'b0, 5'($urandom_range(r - 1))};
        op.src_b = bounded ? {1'b0, 5'($urandom_range(31, 28))} : {1'b1, 5'($urandom)};
        op.src_c = {1'b0, 5'($urandom_range(r - 1))};
        op.imm = random_normal(126, 127);
        op.mod_a = 2'b00;
        op.mod_b = 2'b00;
        op.mod_c = {1'($urandom_range(1)), 1'b0};
        op.sat = 1'b0;
        ops.push_back(op);
        remember(op);
      end
      return ops;
    endfunction

    // A DERIV, at once an FMA or ATTR whose top row takes the write cycle of
    // one DERIV row, then a reader of the DERIV result
    // The DERIV row is written a cycle late, so the reader must wait one more
    // cycle for it. A two-operation chain ahead of the DERIV makes the others
    // queue up, so that they issue back to back. Padding writes ahead of the
    // chain move the DERIV through the issue stage's in-flight entries.
    // Registers 20 to 31 are only read, and the results are exported.
    function op_list_t deferral_case(logic [2:0] slot, logic [7:0] quad_mask, int bank, bit bottom, logic [3:0] writer, int reader, bit conflict, int padding);
      op_list_t ops;
      op_t op;
      logic [4:0] result;
      logic [4:0] written;
      logic [4:0] copy;
      result = 5'(4 * $urandom_range(1) + bank);
      written = 5'(8 + 4 * $urandom_range(1) + (bank + int'(bottom)) % 4);
      copy = 5'(18 + $urandom_range(1));

      // pad, then slow the queue down
      op = noise(OP_FMA);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.src_a = 6'd28;
      op.src_b = 6'd29;
      op.src_c = 6'd30;
      for (int i = 0; i < padding; i++) begin
        op.dst = 5'(16 + i % 2);
        ops.push_back(op);
      end
      op.dst = 5'd16;
      op.src_a = 6'd28;
      op.src_b = 6'd29;
      op.src_c = 6'd30;
      ops.push_back(op);
      op.dst = 5'd17;
      op.src_a = 6'd16;
      op.src_b = 6'd29;
      op.src_c = 6'd31;
      ops.push_back(op);

      // derivative, with or without a bank conflict among its sources
      op = noise(OP_DERIV);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.dst = result;
      op.src_a = 6'd21;
      op.src_b = conflict ? 6'd25 : 6'd26;
      op.src_c = conflict ? 6'd29 : 6'd31;
      op.sat = 1'b0;
      ops.push_back(op);

      // write into the bank of one DERIV row
      op = noise(writer);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.dst = written;
      op.src_a = 6'd20;
      op.src_b = 6'd25;
      op.src_c = 6'd30;
      ops.push_back(op);

      // read the derivative as early as the interlock allows
      case (reader)
        0, 2: begin
          op = noise(reader == 0 ? OP_FMA : OP_DERIV);
          op.dst = copy;
          op.src_a = {1'b0, result};
          op.src_b = {1'b0, 5'(28 + (bank + 1) % 4)};
          op.src_c = {1'b0, 5'(28 + (bank + 2) % 4)};
          op.sat = 1'b0;
        end
        default: begin
          op = noise(OP_EXPORT);
          op.src_a = {1'b0, result};
        end
      endcase
      op.quad_mask = quad_mask;
      op.slot = slot;
      ops.push_back(op);

      // export what was written
      op = noise(OP_EXPORT);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.src_a = {1'b0, written};
      ops.push_back(op);
      if (reader != 1) begin
        op.src_a = {1'b0, copy};
        ops.push_back(op);
      end
      forget();
      return ops;
    endfunction

    // Groups of four: an FMA P that reads the last group's C, a DERIV D, an
    // FMA W that reads P and writes into the bank of one D row, and an FMA C
    // that reads D
    // W waits six cycles for P, so its write never meets D's and no D row is
    // deferred. C reads D at the edge after D is written (P at 0, D at 2,
    // written at 13, C at 14), and the next P reads C at 24: a group takes
    // 24 cycles. Registers 20 to 31 are only read.
    function op_list_t late_writer_chain(logic [2:0] slot, logic [7:0] quad_mask, int groups);
      op_list_t ops;
      op_t op;
      logic [4:0] copy;
      logic [4:0] product;
      logic [4:0] result;
      logic [4:0] written;
      copy = 5'd8;
      for (int i = 0; i < groups; i++) begin
        product = 5'(16 + i % 4);
        result = 5'(12 + (i / 2) % 4);
        written = 5'(4 * ((i / 8) % 2) + (int'(result[1:0]) + i % 2) % 4);

        op = noise(OP_FMA);
        op.quad_mask = quad_mask;
        op.slot = slot;
        op.dst = product;
        op.src_a = {1'b0, copy};
        op.src_b = {1'b0, 5'(24 + (copy + 1) % 4)};
        op.src_c = {1'b0, 5'(24 + (copy + 2) % 4)};
        op.mod_a = 2'b00;
        op.mod_b = 2'b01;
        op.mod_c = 2'b00;
        op.sat = 1'b1;
        ops.push_back(op);

        op.op_class = OP_DERIV;
        op.dst = result;
        op.src_a = 6'd21;
        op.src_b = 6'd26;
        op.src_c = 6'd31;
        op.deriv = 2'($urandom);
        op.sat = 1'b0;
        ops.push_back(op);

        op.op_class = OP_FMA;
        op.dst = written;
        op.src_a = {1'b0, product};
        op.src_b = {1'b0, 5'(28 + (product + 1) % 4)};
        op.src_c = {1'b0, 5'(28 + (product + 2) % 4)};
        op.sat = 1'b1;
        ops.push_back(op);

        copy = 5'(8 + (i + 1) % 4);
        op.dst = copy;
        op.src_a = {1'b0, result};
        op.src_b = {1'b0, 5'(28 + (result + 1) % 4)};
        op.src_c = {1'b0, 5'(28 + (result + 2) % 4)};
        ops.push_back(op);
      end
      forget();
      return ops;
    endfunction

    // A DERIV D, an FMA W into a chosen bank, and an FMA C that reads D
    // The bench sends W some cycles after D, so W issues after D with the
    // queue empty between them. W's write then never meets D's, whatever
    // its bank (0: neither D row, 1: D's top row bank, 2: D's bottom row bank).
    function op_list_t late_write_case(logic [2:0] slot, logic [7:0] quad_mask, int bank_kind);
      op_list_t ops;
      op_t op;
      logic [4:0] result;
      result = 5'(12 + $urandom_range(3));

      op = noise(OP_DERIV);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.dst = result;
      op.src_a = 6'd21;
      op.src_b = 6'd26;
      op.src_c = 6'd31;
      op.sat = 1'b0;
      ops.push_back(op);

      op = noise(OP_FMA);
      op.quad_mask = quad_mask;
      op.slot = slot;
      op.dst = 5'(4 * $urandom_range(1) + (int'(result[1:0]) + (bank_kind == 0 ? 2 : bank_kind - 1)) % 4);
      op.src_a = 6'd20;
      op.src_b = 6'd25;
      op.src_c = 6'd30;
      ops.push_back(op);

      op.dst = 5'(8 + $urandom_range(3));
      op.src_a = {1'b0, result};
      op.src_b = {1'b0, 5'(28 + (result + 1) % 4)};
      op.src_c = {1'b0, 5'(28 + (result + 2) % 4)};
      op.sat = 1'b0;
      ops.push_back(op);
      forget();
      return ops;
    endfunction

    // Beat for an ATTR operation: coefficients lie in [0.5, 1) when bounded
    function logic [127:0] beat_for(op_t op);
      logic [127:0] beat;
      if (!bounded) return random_beat(special_pct);
      for (int p = 0; p < 4; p++) beat[32*p +: 32] = (op.dst >= 5'd28) ? random_normal(126, 126) : random_normal(120, 134);
      return beat;
    endfunction
  endclass

endpackage
