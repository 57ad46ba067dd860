// Operand collector

module qlg_collector (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][63:0] bank_data,
  input  logic [127:0]     attr_beat,
  output logic             attr_pop,

  input  logic             collect_valid,
  input  logic             collect_row,
  input  logic [1:0]       collect_group,
  input  logic             collect_last,

  input  logic             op_attr,
  input  logic             op_export,
  input  logic [1:0]       op_kind,
  input  logic [2:0]       op_read,
  input  logic [2:0]       op_immediate,
  input  logic [1:0]       op_bank_a,
  input  logic [1:0]       op_bank_b,
  input  logic [1:0]       op_bank_c,
  input  logic             op_group_b,
  input  logic [1:0]       op_group_c,
  input  logic [5:0]       op_modifiers,
  input  logic             op_saturate,
  input  logic [31:0]      op_imm,
  input  logic [2:0]       op_slot,
  input  logic [4:0]       op_dst,
  input  logic [1:0]       op_deriv,
  input  logic [3:0]       op_target,
  input  logic [3:0]       op_live,

  output logic             pipe_valid,
  output logic             pipe_move,
  output logic [63:0]      pipe_a,
  output logic [63:0]      pipe_b,
  output logic [63:0]      pipe_c,
  output logic [5:0]       pipe_modifiers,
  output logic             pipe_saturate,
  output logic [20:0]      pipe_tag
);

  logic [2:0][1:0] bank;
  logic [2:0][1:0] group;
  logic [2:0]      from_bank;
  logic [2:0]      from_other;
  logic [2:0][3:0] select;
  logic [2:0][63:0] other;
  logic [2:0][63:0] word;
  logic [63:0]     attr_word;

  // Find each operand's bank for this row
  assign bank[0] = op_bank_a + {1'b0, collect_row};
  assign bank[1] = op_bank_b + {1'b0, collect_row};
  assign bank[2] = op_bank_c + {1'b0, collect_row};
  assign group[0] = 2'd0;
  assign group[1] = {1'b0, op_group_b};
  assign group[2] = op_group_c;

  // Substitute the immediate, or the attribute beat for ATTR
  assign attr_word = collect_row ? attr_beat[127:64] : attr_beat[63:0];
  assign other[0] = op_attr ? attr_word : {op_imm, op_imm};
  assign other[1] = {op_imm, op_imm};
  assign other[2] = {op_imm, op_imm};

  // Steer bank words to the operands read in this cycle. The read data
  // arrive late in the cycle, so the selects are one-hot and the data
  // pass a single AND-OR level.
  always_comb begin
    for (int operand = 0; operand < 3; operand++) begin
      from_bank[operand] = collect_valid & op_read[operand] & (group[operand] == collect_group);
      from_other[operand] = collect_valid & collect_last & (op_immediate[operand] | (operand == 0 && op_attr));
      for (int source = 0; source < 4; source++) begin
        select[operand][source] = from_bank[operand] & (bank[operand] == 2'(source));
      end
      word[operand] = {64{from_other[operand]}} & other[operand];
      for (int source = 0; source < 4; source++) begin
        word[operand] = word[operand] | ({64{select[operand][source]}} & bank_data[source]);
      end
    end
  end

  // Hold each operand register until the row's last RD cycle has been collected
  always_ff @(posedge clk) begin
    if (from_bank[0] || from_other[0]) begin
      pipe_a <= word[0];
    end
    if (from_bank[1] || from_other[1]) begin
      pipe_b <= word[1];
    end
    if (from_bank[2] || from_other[2]) begin
      pipe_c <= word[2];
    end
  end

  // Start a row in both pipes once it is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= collect_valid & collect_last;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_valid && collect_last) begin
      pipe_move <= op_attr | op_export;
      pipe_modifiers <= op_modifiers;
      pipe_saturate <= op_saturate;
      pipe_tag <= {op_kind, collect_row, op_slot, op_dst, op_deriv, op_target, op_live};
    end
  end

  assign attr_pop = collect_valid & collect_last & collect_row & op_attr;

endmodule
