// Quad partition

module qlg_quad (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   cfg_quad_id,

  input  logic         op_valid,
  input  logic [95:0]  op_data,
  output logic         op_credit,

  input  logic         attr_valid,
  input  logic [127:0] attr_data,
  output logic         attr_credit,

  output logic         exp_valid,
  output logic [2:0]   exp_slot,
  output logic [3:0]   exp_target,
  output logic [3:0]   exp_mask,
  output logic [127:0] exp_data,
  input  logic         exp_credit,

  output logic         lod_valid,
  output logic [63:0]  lod_data,
  input  logic         lod_credit,

  output logic         stat_busy,
  output logic         stat_retired,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Operation queue. The quad mask and the reserved bits are not stored.

  logic [74:0] queue_in;
  logic        queue_valid;
  logic [74:0] queue_op;
  logic        queue_pop;
  logic        queue_busy;

  assign queue_in = {op_data[95:92], op_data[83:45], op_data[31:0]};

  qlg_op_queue #(
    .WIDTH(75),
    .DEPTH(8)
  ) u_op_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (op_valid),
    .in_op     (queue_in),
    .head_valid(queue_valid),
    .head_op   (queue_op),
    .pop       (queue_pop),
    .credit    (op_credit),
    .busy      (queue_busy)
  );

  // Attribute FIFO

  logic [127:0] attr_beat;
  logic         attr_available;
  logic         attr_claim;
  logic         attr_pop;

  qlg_attr_fifo #(
    .DEPTH(4)
  ) u_attr_fifo (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (attr_valid),
    .in_beat  (attr_data),
    .head_beat(attr_beat),
    .available(attr_available),
    .claim    (attr_claim),
    .pop      (attr_pop),
    .credit   (attr_credit)
  );

  // Issue

  logic            export_space;
  logic            export_reserve;
  logic            lod_space;
  logic            lod_reserve;
  logic [2:0]      mask_slot;
  logic [3:0]      mask_live;
  logic            mask_write;
  logic [31:0]     mask_value;
  logic [3:0]      read_enable;
  logic [3:0][6:0] read_address;
  logic            collect_valid;
  logic            collect_row;
  logic [1:0]      collect_group;
  logic            collect_last;
  logic            op_attr;
  logic            op_export;
  logic [1:0]      op_kind;
  logic [2:0]      op_read;
  logic [2:0]      op_immediate;
  logic [1:0]      op_bank_a;
  logic [1:0]      op_bank_b;
  logic [1:0]      op_bank_c;
  logic            op_group_b;
  logic [1:0]      op_group_c;
  logic [5:0]      op_modifiers;
  logic            op_saturate;
  logic [31:0]     op_imm;
  logic [2:0]      op_slot;
  logic [4:0]      op_dst;
  logic [1:0]      op_deriv;
  logic [3:0]      op_target;
  logic [3:0]      op_live;
  logic            retire_issue;
  logic            issue_busy;

  qlg_issue u_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .queue_valid   (queue_valid),
    .queue_op      (queue_op),
    .queue_pop     (queue_pop),
    .attr_available(attr_available),
    .attr_claim    (attr_claim),
    .export_space  (export_space),
    .export_reserve(export_reserve),
    .lod_space     (lod_space),
    .lod_reserve   (lod_reserve),
    .mask_slot     (mask_slot),
    .mask_live     (mask_live),
    .mask_write    (mask_write),
    .mask_value    (mask_value),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .collect_valid (collect_valid),
    .collect_row   (collect_row),
    .collect_group (collect_group),
    .collect_last  (collect_last),
    .op_attr       (op_attr),
    .op_export     (op_export),
    .op_kind       (op_kind),
    .op_read       (op_read),
    .op_immediate  (op_immediate),
    .op_bank_a     (op_bank_a),
    .op_bank_b     (op_bank_b),
    .op_bank_c     (op_bank_c),
    .op_group_b    (op_group_b),
    .op_group_c    (op_group_c),
    .op_modifiers  (op_modifiers),
    .op_saturate   (op_saturate),
    .op_imm        (op_imm),
    .op_slot       (op_slot),
    .op_dst        (op_dst),
    .op_deriv      (op_deriv),
    .op_target     (op_target),
    .op_live       (op_live),
    .retire        (retire_issue),
    .busy          (issue_busy)
  );

  qlg_helper_mask u_helper_mask (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .quad_id(cfg_quad_id),
    .slot   (mask_slot),
    .live   (mask_live),
    .write  (mask_write),
    .value  (mask_value)
  );

  // Register banks, with row w of register R in bank (R + w) mod 4

  logic [3:0][63:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;

  qlg_bank u_bank_0 (
    .clk          (core_clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_address(write_address[0]),
    .write_data   (write_data[0])
  );

  qlg_bank u_bank_1 (
    .clk          (core_clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address[1]),
    .write_data   (write_data[1])
  );

  qlg_bank u_bank_2 (
    .clk          (core_clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address[2]),
    .write_data   (write_data[2])
  );

  qlg_bank u_bank_3 (
    .clk          (core_clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address[3]),
    .write_data   (write_data[3])
  );

  // Operand collector

  logic        pipe_valid;
  logic        pipe_move;
  logic [63:0] pipe_a;
  logic [63:0] pipe_b;
  logic [63:0] pipe_c;
  logic [5:0]  pipe_modifiers;
  logic        pipe_saturate;
  logic [20:0] pipe_tag;

  qlg_collector u_collector (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bank_data     (read_data),
    .attr_beat     (attr_beat),
    .attr_pop      (attr_pop),
    .collect_valid (collect_valid),
    .collect_row   (collect_row),
    .collect_group (collect_group),
    .collect_last  (collect_last),
    .op_attr       (op_attr),
    .op_export     (op_export),
    .op_kind       (op_kind),
    .op_read       (op_read),
    .op_immediate  (op_immediate),
    .op_bank_a     (op_bank_a),
    .op_bank_b     (op_bank_b),
    .op_bank_c     (op_bank_c),
    .op_group_b    (op_group_b),
    .op_group_c    (op_group_c),
    .op_modifiers  (op_modifiers),
    .op_saturate   (op_saturate),
    .op_imm        (op_imm),
    .op_slot       (op_slot),
    .op_dst        (op_dst),
    .op_deriv      (op_deriv),
    .op_target     (op_target),
    .op_live       (op_live),
    .pipe_valid    (pipe_valid),
    .pipe_move     (pipe_move),
    .pipe_a        (pipe_a),
    .pipe_b        (pipe_b),
    .pipe_c        (pipe_c),
    .pipe_modifiers(pipe_modifiers),
    .pipe_saturate (pipe_saturate),
    .pipe_tag      (pipe_tag)
  );

  // FMA pipes, pipe 0 for pixels 0 and 2 and pipe 1 for pixels 1 and 3

  logic [1:0]  result_valid_pipe;
  logic [63:0] result_data;
  logic        result_valid;
  logic [20:0] result_tag;
  logic        tag_busy;

  qlg_fma_pipe u_fma_0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_valid),
    .in_move   (pipe_move),
    .in_a      (pipe_a[31:0]),
    .in_b      (pipe_b[31:0]),
    .in_c      (pipe_c[31:0]),
    .in_mod_a  (pipe_modifiers[5:4]),
    .in_mod_b  (pipe_modifiers[3:2]),
    .in_mod_c  (pipe_modifiers[1:0]),
    .in_sat    (pipe_saturate),
    .out_valid (result_valid_pipe[0]),
    .out_result(result_data[31:0])
  );

  qlg_fma_pipe u_fma_1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_valid),
    .in_move   (pipe_move),
    .in_a      (pipe_a[63:32]),
    .in_b      (pipe_b[63:32]),
    .in_c      (pipe_c[63:32]),
    .in_mod_a  (pipe_modifiers[5:4]),
    .in_mod_b  (pipe_modifiers[3:2]),
    .in_mod_c  (pipe_modifiers[1:0]),
    .in_sat    (pipe_saturate),
    .out_valid (result_valid_pipe[1]),
    .out_result(result_data[63:32])
  );

  qlg_tag_pipe #(
    .WIDTH(21),
    .DEPTH(6)
  ) u_tag_pipe (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .in_valid(pipe_valid),
    .in_tag  (pipe_tag),
    .out_tag (result_tag),
    .busy    (tag_busy)
  );

  assign result_valid = result_valid_pipe[0] & result_valid_pipe[1];

  // Derivatives, export and LOD beats

  logic         export_push;
  logic [2:0]   export_slot;
  logic [3:0]   export_target;
  logic [3:0]   export_live;
  logic [127:0] export_beat;
  logic         deriv_valid;
  logic [7:0]   deriv_register;
  logic [63:0]  deriv_top;
  logic [63:0]  deriv_bottom;
  logic         lod_push;
  logic [29:0]  lod_fields;
  logic         deriv_busy;

  qlg_deriv u_deriv (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .quad_id       (cfg_quad_id),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_data   (result_data),
    .export_valid  (export_push),
    .export_slot   (export_slot),
    .export_target (export_target),
    .export_live   (export_live),
    .export_data   (export_beat),
    .deriv_valid   (deriv_valid),
    .deriv_register(deriv_register),
    .deriv_top     (deriv_top),
    .deriv_bottom  (deriv_bottom),
    .lod_valid     (lod_push),
    .lod_fields    (lod_fields),
    .busy          (deriv_busy)
  );

  // Write ports

  logic fixed_valid;
  logic retire_fixed;
  logic retire_deriv;
  logic writeback_busy;

  assign fixed_valid = result_valid & (result_tag[20:19] == 2'd0);

  qlg_writeback u_writeback (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .fixed_valid   (fixed_valid),
    .fixed_row     (result_tag[18]),
    .fixed_register(result_tag[17:10]),
    .fixed_data    (result_data),
    .deriv_valid   (deriv_valid),
    .deriv_register(deriv_register),
    .deriv_top     (deriv_top),
    .deriv_bottom  (deriv_bottom),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .retire_fixed  (retire_fixed),
    .retire_deriv  (retire_deriv),
    .busy          (writeback_busy)
  );

  // Output buffers

  logic export_busy;
  logic lod_busy;

  qlg_export_buffer #(
    .DEPTH(2)
  ) u_export_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .reserve    (export_reserve),
    .space      (export_space),
    .push       (export_push),
    .push_slot  (export_slot),
    .push_target(export_target),
    .push_live  (export_live),
    .push_data  (export_beat),
    .credit_in  (exp_credit),
    .exp_valid  (exp_valid),
    .exp_slot   (exp_slot),
    .exp_target (exp_target),
    .exp_mask   (exp_mask),
    .exp_data   (exp_data),
    .busy       (export_busy)
  );

  qlg_lod_buffer #(
    .DEPTH(2)
  ) u_lod_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .reserve    (lod_reserve),
    .space      (lod_space),
    .push       (lod_push),
    .push_fields(lod_fields),
    .credit_in  (lod_credit),
    .lod_valid  (lod_valid),
    .lod_data   (lod_data),
    .busy       (lod_busy)
  );

  // Status

  qlg_status #(
    .EVENTS(5)
  ) u_status (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .retire      ({retire_issue, retire_fixed, retire_deriv, export_push, lod_push}),
    .active      (queue_busy | issue_busy | pipe_valid | tag_busy | result_valid | deriv_busy | writeback_busy | export_busy | lod_busy),
    .stat_busy   (stat_busy),
    .stat_retired(stat_retired)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
