// Derivative network

module qlg_deriv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   quad_id,

  input  logic         result_valid,
  input  logic [20:0]  result_tag,
  input  logic [63:0]  result_data,

  output logic         export_valid,
  output logic [2:0]   export_slot,
  output logic [3:0]   export_target,
  output logic [3:0]   export_live,
  output logic [127:0] export_data,

  output logic         deriv_valid,
  output logic [7:0]   deriv_register,
  output logic [63:0]  deriv_top,
  output logic [63:0]  deriv_bottom,

  output logic         lod_valid,
  output logic [29:0]  lod_fields,

  output logic         busy
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DERIV = 2'd1;
  localparam logic [1:0] KIND_LOD = 2'd2;
  localparam logic [1:0] KIND_EXPORT = 2'd3;

  logic [1:0] kind;
  logic       row;
  logic [2:0] slot;
  logic [4:0] dst;
  logic [1:0] deriv;
  logic [3:0] target;
  logic [3:0] live;

  assign kind = result_tag[20:19];
  assign row = result_tag[18];
  assign slot = result_tag[17:15];
  assign dst = result_tag[14:10];
  assign deriv = result_tag[9:8];
  assign target = result_tag[7:4];
  assign live = result_tag[3:0];

  // Hold the top row of a DERIV, LOD or EXPORT until the bottom row arrives
  logic [63:0] top_row;

  always_ff @(posedge clk) begin
    if (result_valid && !row && kind != KIND_WRITE) begin
      top_row <= result_data;
    end
  end

  logic [31:0] t0;
  logic [31:0] t1;
  logic [31:0] t2;
  logic [31:0] t3;

  assign t0 = top_row[31:0];
  assign t1 = top_row[63:32];
  assign t2 = result_data[31:0];
  assign t3 = result_data[63:32];

  // Assemble the export beat with helper pixels zeroed
  assign export_valid = result_valid & row & (kind == KIND_EXPORT);
  assign export_slot = slot;
  assign export_target = target;
  assign export_live = live;
  assign export_data = {{32{live[3]}} & t3, {32{live[2]}} & t2, {32{live[1]}} & t1, {32{live[0]}} & t0};

  // Pick the subtractor operands. Subtractor 0 forms t1-t0 for ddx and LOD and
  // t2-t0 for ddy. Subtractor 1 forms t3-t2 (fine ddx), t3-t1 (fine ddy) or
  // t2-t0 (LOD).
  logic        start;
  logic        is_lod;
  logic        wants_ddx;
  logic [31:0] sub_x [2];
  logic [31:0] sub_y [2];

  assign is_lod = kind == KIND_LOD;
  assign start = result_valid & row & ((kind == KIND_DERIV) | is_lod);
  assign wants_ddx = is_lod | ~deriv[0];
  assign sub_x[0] = wants_ddx ? t1 : t2;
  assign sub_y[0] = t0;
  assign sub_x[1] = is_lod ? t2 : t3;

  always_comb begin
    if (is_lod) begin
      sub_y[1] = t0;
    end else if (deriv == 2'd2) begin
      sub_y[1] = t2;
    end else begin
      sub_y[1] = t1;
    end
  end

  logic [1:0]  difference_valid;
  logic [31:0] difference [2];

  qlg_fp_sub u_sub_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (start),
    .in_x     (sub_x[0]),
    .in_y     (sub_y[0]),
    .out_valid(difference_valid[0]),
    .out_diff (difference[0])
  );

  qlg_fp_sub u_sub_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (start),
    .in_x     (sub_x[1]),
    .in_y     (sub_y[1]),
    .out_valid(difference_valid[1]),
    .out_diff (difference[1])
  );

  // Keep the operation's fields beside the subtractor register
  logic       stage_lod;
  logic [2:0] stage_slot;
  logic [4:0] stage_dst;
  logic [1:0] stage_deriv;
  logic [3:0] stage_target;
  logic [3:0] stage_live;

  always_ff @(posedge clk) begin
    if (start) begin
      stage_lod <= is_lod;
      stage_slot <= slot;
      stage_dst <= dst;
      stage_deriv <= deriv;
      stage_target <= target;
      stage_live <= live;
    end
  end

  // Place the differences in the two row words
  logic        difference_ready;
  logic [31:0] s0;
  logic [31:0] s1;
  logic        fine;

  assign difference_ready = difference_valid[0] & difference_valid[1];
  assign s0 = difference[0];
  assign s1 = difference[1];
  assign fine = stage_deriv[1];
  assign deriv_valid = difference_ready & ~stage_lod;
  assign deriv_register = {stage_slot, stage_dst};
  assign deriv_top = {(stage_deriv == 2'd3) ? s1 : s0, s0};
  assign deriv_bottom = {fine ? s1 : s0, (stage_deriv == 2'd2) ? s1 : s0};

  // Register both LOD differences before comparing them
  logic        lod_term_valid;
  logic [30:0] lod_ddx;
  logic [30:0] lod_ddy;
  logic [2:0]  lod_slot;
  logic [3:0]  lod_target;
  logic [3:0]  lod_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lod_term_valid <= 1'b0;
    end else begin
      lod_term_valid <= difference_ready & stage_lod;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_ready && stage_lod) begin
      lod_ddx <= s0[30:0];
      lod_ddy <= s1[30:0];
      lod_slot <= stage_slot;
      lod_target <= stage_target;
      lod_live <= stage_live;
    end
  end

  // Take the larger magnitude, where a NaN compares largest
  logic [15:0] larger;

  assign larger = (lod_ddx > lod_ddy) ? lod_ddx[30:15] : lod_ddy[30:15];
  assign lod_valid = lod_term_valid;
  assign lod_fields = {lod_target, lod_live, quad_id, lod_slot, larger};

  assign busy = (|difference_valid) | lod_term_valid;

endmodule
