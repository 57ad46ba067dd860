// Castro-QLG reference model

package qlg_model_pkg;

  localparam int WIDE = 512;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;

  localparam logic [3:0] CLASS_NOP = 4'd0;
  localparam logic [3:0] CLASS_FMA = 4'd1;
  localparam logic [3:0] CLASS_DERIV = 4'd2;
  localparam logic [3:0] CLASS_LOD = 4'd3;
  localparam logic [3:0] CLASS_ATTR = 4'd4;
  localparam logic [3:0] CLASS_EXPORT = 4'd5;
  localparam logic [3:0] CLASS_MASK = 4'd6;

  typedef struct packed {
    logic [2:0] quad;
    logic [2:0] slot;
    logic [3:0] target;
    logic [3:0] mask;
    logic [127:0] data;
  } export_beat_t;

  // Field helpers

  function automatic bit is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  function automatic bit is_infinity(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  // Modify and flush one source
  function automatic logic [31:0] apply_modifier(input logic [31:0] x, input logic [1:0] modifier);
    logic [31:0] y;
    y = x;
    if (modifier[0]) y[31] = 1'b0;
    if (modifier[1]) y[31] = ~y[31];
    if (y[30:23] == 8'd0) y[22:0] = 23'd0;
    return y;
  endfunction

  function automatic logic [31:0] saturate_result(input logic [31:0] x);
    if (is_nan(x) || x[31]) return 32'd0;
    if (x[30:0] > FLOAT_ONE[30:0]) return FLOAT_ONE;
    return x;
  endfunction

  // Round an exact magnitude (mag * 2^scale) to binary32
  // The exponent is unbounded while rounding, and the range is applied to
  // the rounded value, so a result that rounds up to 2^-126 is kept and one
  // that stays below it is flushed.
  function automatic logic [31:0] round_pack(input logic sign, input logic [WIDE-1:0] mag, input int scale);
    int lead;
    int shift;
    int biased;
    logic [WIDE-1:0] below;
    logic [24:0] mantissa;
    logic round_bit;
    logic sticky;

    // find the leading one
    lead = -1;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (lead < 0 && mag[i]) lead = i;
    end
    if (lead < 0) return {sign, 31'd0};

    // keep 24 bits, round to nearest even
    if (lead > 23) begin
      shift = lead - 23;
      mantissa = 25'(mag >> shift);
      round_bit = mag[shift-1];
      below = (WIDE'(1) << (shift - 1)) - WIDE'(1);
      sticky = |(mag & below);
      if (round_bit && (sticky || mantissa[0])) mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        lead = lead + 1;
      end
    end else begin
      mantissa = 25'(mag << (23 - lead));
    end

    // apply the binary32 range
    biased = scale + lead + 127;
    if (biased < 1) return {sign, 31'd0};
    if (biased > 254) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), mantissa[22:0]};
  endfunction

  // Fused multiply-add
  function automatic logic [31:0] model_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, input logic [1:0] mod_a, input logic [1:0] mod_b, input logic [1:0] mod_c, input logic sat);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] result;
    logic product_sign;
    logic sign;
    logic [47:0] product;
    logic [23:0] addend;
    logic [WIDE-1:0] product_wide;
    logic [WIDE-1:0] addend_wide;
    logic [WIDE-1:0] mag;
    int product_scale;
    int addend_scale;
    int scale;

    x = apply_modifier(a, mod_a);
    y = apply_modifier(b, mod_b);
    z = apply_modifier(c, mod_c);
    product_sign = x[31] ^ y[31];

    // special operands
    if (is_nan(x) || is_nan(y) || is_nan(z)) begin
      result = CANONICAL_NAN;
    end else if (is_infinity(x) || is_infinity(y)) begin
      if (x[30:0] == 31'd0 || y[30:0] == 31'd0) result = CANONICAL_NAN;
      else if (is_infinity(z) && z[31] != product_sign) result = CANONICAL_NAN;
      else result = {product_sign, 8'hFF, 23'd0};
    end else if (is_infinity(z)) begin
      result = z;
    end else begin
      // exact product and addend as integers
      product = 48'd0;
      if (x[30:0] != 31'd0 && y[30:0] != 31'd0) product = {1'b1, x[22:0]} * {1'b1, y[22:0]};
      product_scale = int'(x[30:23]) + int'(y[30:23]) - 300;
      addend = 24'd0;
      if (z[30:0] != 31'd0) addend = {1'b1, z[22:0]};
      addend_scale = int'(z[30:23]) - 150;

      // align both terms to the lower scale
      if (product == 48'd0) scale = addend_scale;
      else if (addend == 24'd0) scale = product_scale;
      else if (product_scale < addend_scale) scale = product_scale;
      else scale = addend_scale;
      product_wide = WIDE'(product) << (product_scale - scale);
      addend_wide = WIDE'(addend) << (addend_scale - scale);

      // add signed magnitudes
      sign = product_sign;
      mag = '0;
      if (product_sign == z[31]) begin
        mag = product_wide + addend_wide;
      end else if (product_wide > addend_wide) begin
        mag = product_wide - addend_wide;
      end else if (addend_wide > product_wide) begin
        mag = addend_wide - product_wide;
        sign = z[31];
      end else begin
        sign = 1'b0;
      end

      // An exact zero sum of two zeros keeps a common sign, and any other
      // exact zero is +0.
      if (mag == '0) begin
        if (product == 48'd0 && addend == 24'd0 && product_sign == z[31]) result = {product_sign, 31'd0};
        else result = 32'd0;
      end else begin
        result = round_pack(sign, mag, scale);
      end
    end

    if (sat) result = saturate_result(result);
    return result;
  endfunction

  // Derivative subtraction
  function automatic logic [31:0] model_sub(input logic [31:0] x, input logic [31:0] y);
    return model_fma(x, FLOAT_ONE, y, 2'b00, 2'b00, 2'b10, 1'b0);
  endfunction

  // Exponent and leading fraction bits of the larger magnitude
  // The magnitudes are compared as unsigned integers, so a NaN wins.
  function automatic logic [15:0] model_lod_term(input logic [31:0] ddx, input logic [31:0] ddy);
    logic [30:0] larger;
    larger = (ddx[30:0] >= ddy[30:0]) ? ddx[30:0] : ddy[30:0];
    return larger[30:15];
  endfunction

  typedef struct packed {
    export_beat_t beat;
    bit data_known;
  } expected_export_t;

  typedef struct packed {
    logic [63:0] beat;
    bit term_known;
  } expected_lod_t;

  // Sequential model of the lane group
  // The bench must push a quad's attribute beat before it applies the ATTR
  // that takes it, because ATTR pops the oldest beat at once. A missing
  // beat is an $error.
  //
  // A register is known once written after a core reset by an operation
  // whose register sources were all known. An EXPORT or LOD that reads an
  // unknown register still expects its beat, and the checks skip the
  // unknown bits (live pixels, or the LOD term). Those bits read as 'x.
  class qlg_model;
    int quad_count;
    int fma_count;

    protected logic [31:0] registers [8][256][4];
    protected bit known [8][256];
    protected logic [3:0] helper [8][8];
    protected logic [127:0] attr_queue [8][$];
    protected expected_export_t export_queue [8][$];
    protected expected_lod_t lod_queue [8][$];

    function new(int num_quads);
      if (num_quads < 6 || num_quads > 8) begin
        $error("qlg_model: num_quads %0d is outside 6..8", num_quads);
      end
      if (num_quads < 1) num_quads = 1;
      if (num_quads > 8) num_quads = 8;
      quad_count = num_quads;
      fma_count = 0;
      core_reset();
    endfunction

    // Clear state lost in a core reset
    // Pending attribute beats are dropped with the partitions' FIFOs.
    // fma_count keeps counting across resets.
    function void core_reset();
      for (int q = 0; q < 8; q++) begin
        for (int s = 0; s < 8; s++) helper[q][s] = 4'd0;
        for (int r = 0; r < 256; r++) begin
          known[q][r] = 1'b0;
          for (int p = 0; p < 4; p++) registers[q][r][p] = 'x;
        end
        attr_queue[q].delete();
        export_queue[q].delete();
        lod_queue[q].delete();
      end
    endfunction

    // Beats for a quad at or above num_quads are dropped, as in the top
    function void push_attr(int quad, logic [127:0] beat);
      if (quad < 0 || quad >= quad_count) return;
      attr_queue[quad].push_back(beat);
    endfunction

    // Read one pixel of a source field
    protected function logic [31:0] read_source(int quad, logic [7:0] base, logic [5:0] source, logic [31:0] immediate, int pixel);
      if (source[5]) return immediate;
      return registers[quad][base | 8'(source[4:0])][pixel];
    endfunction

    protected function bit source_known(int quad, logic [7:0] base, logic [5:0] source);
      if (source[5]) return 1'b1;
      return known[quad][base | 8'(source[4:0])];
    endfunction

    function void apply(logic [95:0] op);
      logic [3:0] op_class;
      logic [7:0] quad_mask;
      logic [2:0] slot;
      logic [7:0] base;
      logic [7:0] destination;
      logic [5:0] src_a;
      logic [5:0] src_b;
      logic [5:0] src_c;
      logic [1:0] mod_a;
      logic [1:0] mod_b;
      logic [1:0] mod_c;
      logic sat;
      logic [1:0] deriv;
      logic [3:0] target;
      logic [31:0] immediate;
      logic [31:0] t [4];
      logic [31:0] d [4];
      logic [31:0] ddx;
      logic [31:0] ddy;
      logic [3:0] live;
      logic [127:0] beat;
      logic [127:0] data;
      logic [63:0] lod_beat;
      bit inputs_known;
      export_beat_t export_beat;
      expected_export_t expected_export;
      expected_lod_t expected_lod;

      // decode
      op_class = op[95:92];
      quad_mask = op[91:84];
      slot = op[83:81];
      base = {slot, 5'd0};
      destination = {slot, op[80:76]};
      src_a = op[75:70];
      src_b = op[69:64];
      src_c = op[63:58];
      mod_a = op[57:56];
      mod_b = op[55:54];
      mod_c = op[53:52];
      sat = op[51];
      deriv = op[50:49];
      target = op[48:45];
      immediate = op[31:0];

      for (int q = 0; q < quad_count; q++) begin
        if (!quad_mask[q]) continue;
        live = ~helper[q][slot];

        // compute the per-pixel FMA for the arithmetic classes
        inputs_known = 1'b1;
        if (op_class == CLASS_FMA || op_class == CLASS_DERIV || op_class == CLASS_LOD) begin
          inputs_known = source_known(q, base, src_a) && source_known(q, base, src_b) && source_known(q, base, src_c);
          for (int p = 0; p < 4; p++) begin
            t[p] = model_fma(read_source(q, base, src_a, immediate, p), read_source(q, base, src_b, immediate, p), read_source(q, base, src_c, immediate, p), mod_a, mod_b, mod_c, sat);
          end
          fma_count += 4;
        end

        case (op_class)
          CLASS_FMA: begin
            for (int p = 0; p < 4; p++) registers[q][destination][p] = inputs_known ? t[p] : 'x;
            known[q][destination] = inputs_known;
          end

          CLASS_DERIV: begin
            case (deriv)
              2'd0: begin
                d[0] = model_sub(t[1], t[0]);
                d[1] = d[0];
                d[2] = d[0];
                d[3] = d[0];
              end
              2'd1: begin
                d[0] = model_sub(t[2], t[0]);
                d[1] = d[0];
                d[2] = d[0];
                d[3] = d[0];
              end
              2'd2: begin
                d[0] = model_sub(t[1], t[0]);
                d[1] = d[0];
                d[2] = model_sub(t[3], t[2]);
                d[3] = d[2];
              end
              default: begin
                d[0] = model_sub(t[2], t[0]);
                d[1] = model_sub(t[3], t[1]);
                d[2] = d[0];
                d[3] = d[1];
              end
            endcase
            for (int p = 0; p < 4; p++) registers[q][destination][p] = inputs_known ? d[p] : 'x;
            known[q][destination] = inputs_known;
          end

          CLASS_LOD: begin
            ddx = model_sub(t[1], t[0]);
            ddy = model_sub(t[2], t[0]);
            lod_beat = 64'd0;
            lod_beat[15:0] = model_lod_term(ddx, ddy);
            if (!inputs_known) lod_beat[15:0] = 'x;
            lod_beat[18:16] = slot;
            lod_beat[21:19] = 3'(q);
            lod_beat[25:22] = live;
            lod_beat[29:26] = target;
            expected_lod.beat = lod_beat;
            expected_lod.term_known = inputs_known;
            lod_queue[q].push_back(expected_lod);
          end

          CLASS_ATTR: begin
            if (attr_queue[q].size() == 0) begin
              $error("qlg_model: ATTR in slot %0d for quad %0d has no attribute beat", slot, q);
              for (int p = 0; p < 4; p++) registers[q][destination][p] = 'x;
              known[q][destination] = 1'b0;
            end else begin
              beat = attr_queue[q].pop_front();
              for (int p = 0; p < 4; p++) registers[q][destination][p] = beat[32*p +: 32];
              known[q][destination] = 1'b1;
            end
          end

          // The immediate bit of src_a is ignored, so register a is always read.
          CLASS_EXPORT: begin
            if (live != 4'd0) begin
              inputs_known = known[q][base | 8'(src_a[4:0])];
              for (int p = 0; p < 4; p++) begin
                if (!live[p]) data[32*p +: 32] = 32'd0;
                else if (!inputs_known) data[32*p +: 32] = 'x;
                else data[32*p +: 32] = registers[q][base | 8'(src_a[4:0])][p];
              end
              export_beat.quad = 3'(q);
              export_beat.slot = slot;
              export_beat.target = target;
              export_beat.mask = live;
              export_beat.data = data;
              expected_export.beat = export_beat;
              expected_export.data_known = inputs_known;
              export_queue[q].push_back(expected_export);
            end
          end

          CLASS_MASK: begin
            helper[q][slot] = immediate[4*q +: 4];
          end

          CLASS_NOP: begin
          end

          default: begin
          end
        endcase
      end
    endfunction

    function int export_pending(int quad);
      if (quad < 0 || quad >= 8) return 0;
      return export_queue[quad].size();
    endfunction

    function int lod_pending(int quad);
      if (quad < 0 || quad >= 8) return 0;
      return lod_queue[quad].size();
    endfunction

    // Check an export beat against the quad's oldest expected beat
    function bit check_export(export_beat_t got, output string message);
      expected_export_t expected;
      logic [127:0] care;
      int quad;

      quad = int'(got.quad);
      message = "";
      if (export_queue[quad].size() == 0) begin
        message = $sformatf("export beat from quad %0d slot %0d target %0d was not expected", got.quad, got.slot, got.target);
        return 1'b0;
      end
      expected = export_queue[quad].pop_front();

      // skip live pixels of an unknown register
      care = '1;
      if (!expected.data_known) begin
        for (int p = 0; p < 4; p++) begin
          if (expected.beat.mask[p]) care[32*p +: 32] = 32'd0;
        end
      end

      if (got.slot !== expected.beat.slot || got.target !== expected.beat.target || got.mask !== expected.beat.mask || ((got.data ^ expected.beat.data) & care) !== 128'd0) begin
        message = $sformatf("export quad %0d: got slot %0d target %0d mask %b data %h, expected slot %0d target %0d mask %b data %h", got.quad, got.slot, got.target, got.mask, got.data, expected.beat.slot, expected.beat.target, expected.beat.mask, expected.beat.data);
        if (!expected.data_known) message = {message, " (live pixels unknown)"};
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Check an LOD beat against the oldest expected beat of its quad field
    function bit check_lod(logic [63:0] got, output string message);
      expected_lod_t expected;
      logic [63:0] care;
      int quad;

      quad = int'(got[21:19]);
      message = "";
      if (lod_queue[quad].size() == 0) begin
        message = $sformatf("LOD beat %h from quad %0d was not expected", got, quad);
        return 1'b0;
      end
      expected = lod_queue[quad].pop_front();

      // skip the term of an unknown source
      care = '1;
      if (!expected.term_known) care[15:0] = 16'd0;

      if (((got ^ expected.beat) & care) !== 64'd0) begin
        message = $sformatf("LOD quad %0d: got %h, expected %h", quad, got, expected.beat);
        if (!expected.term_known) message = {message, " (term unknown)"};
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [31:0] read_register(int quad, int slot, int reg_index, int pixel);
      return registers[quad][8'(slot * 32 + reg_index)][pixel];
    endfunction

    function bit register_known(int quad, int slot, int reg_index);
      return known[quad][8'(slot * 32 + reg_index)];
    endfunction
  endclass

endpackage
