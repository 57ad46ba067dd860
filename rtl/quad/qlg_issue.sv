// Issue stage

module qlg_issue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            queue_valid,
  input  logic [74:0]     queue_op,
  output logic            queue_pop,

  input  logic            attr_available,
  output logic            attr_claim,
  input  logic            export_space,
  output logic            export_reserve,
  input  logic            lod_space,
  output logic            lod_reserve,

  output logic [2:0]      mask_slot,
  input  logic [3:0]      mask_live,
  output logic            mask_write,
  output logic [31:0]     mask_value,

  output logic [3:0]      read_enable,
  output logic [3:0][6:0] read_address,

  output logic            collect_valid,
  output logic            collect_row,
  output logic [1:0]      collect_group,
  output logic            collect_last,

  output logic            op_attr,
  output logic            op_export,
  output logic [1:0]      op_kind,
  output logic [2:0]      op_read,
  output logic [2:0]      op_immediate,
  output logic [1:0]      op_bank_a,
  output logic [1:0]      op_bank_b,
  output logic [1:0]      op_bank_c,
  output logic            op_group_b,
  output logic [1:0]      op_group_c,
  output logic [5:0]      op_modifiers,
  output logic            op_saturate,
  output logic [31:0]     op_imm,
  output logic [2:0]      op_slot,
  output logic [4:0]      op_dst,
  output logic [1:0]      op_deriv,
  output logic [3:0]      op_target,
  output logic [3:0]      op_live,

  output logic            retire,
  output logic            busy
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DERIV = 2'd1;
  localparam logic [1:0] KIND_LOD = 2'd2;
  localparam logic [1:0] KIND_EXPORT = 2'd3;
  localparam int ENTRIES = 8;

  // Decode the operation arriving at the head

  logic [3:0] next_class;
  logic       next_fma;
  logic       next_deriv;
  logic       next_lod;
  logic       next_attr;
  logic       next_export;
  logic       next_mask;
  logic       next_arith;
  logic [2:0] next_read;
  logic [4:0] next_reg_a;
  logic [4:0] next_reg_b;
  logic [4:0] next_reg_c;
  logic       same_ba;
  logic       same_ca;
  logic       same_cb;
  logic       clash_ba;
  logic       clash_ca;
  logic       clash_cb;
  logic       next_group_b;
  logic [1:0] next_group_c;
  logic [1:0] next_last_group;
  logic [3:0] next_first_reads;

  assign next_class = queue_op[74:71];
  assign next_fma = next_class == 4'd1;
  assign next_deriv = next_class == 4'd2;
  assign next_lod = next_class == 4'd3;
  assign next_attr = next_class == 4'd4;
  assign next_export = next_class == 4'd5;
  assign next_mask = next_class == 4'd6;
  assign next_arith = next_fma | next_deriv | next_lod;
  assign next_reg_a = queue_op[61:57];
  assign next_reg_b = queue_op[55:51];
  assign next_reg_c = queue_op[49:45];

  // Select the register sources (EXPORT always reads register a)
  assign next_read[0] = (next_arith & ~queue_op[62]) | next_export;
  assign next_read[1] = next_arith & ~queue_op[56];
  assign next_read[2] = next_arith & ~queue_op[50];

  // Group the sources so that each RD cycle of a row reads distinct banks
  assign same_ba = next_read[0] & next_read[1] & (next_reg_b == next_reg_a);
  assign same_ca = next_read[0] & next_read[2] & (next_reg_c == next_reg_a);
  assign same_cb = next_read[1] & next_read[2] & (next_reg_c == next_reg_b);
  assign clash_ba = next_read[0] & next_read[1] & ~same_ba & (next_reg_b[1:0] == next_reg_a[1:0]);
  assign clash_ca = next_read[0] & next_read[2] & ~same_ca & (next_reg_c[1:0] == next_reg_a[1:0]);
  assign clash_cb = next_read[1] & next_read[2] & ~same_ba & ~same_cb & (next_reg_c[1:0] == next_reg_b[1:0]);
  assign next_group_b = clash_ba;

  always_comb begin
    if (same_ca) begin
      next_group_c = 2'd0;
    end else if (same_cb) begin
      next_group_c = {1'b0, next_group_b};
    end else begin
      next_group_c = {1'b0, clash_ca} + {1'b0, clash_cb};
    end
  end

  assign next_last_group = (next_group_c > {1'b0, next_group_b}) ? next_group_c : {1'b0, next_group_b};

  // Precompute the banks read in the first RD cycle
  always_comb begin
    next_first_reads = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (next_read[0] && next_reg_a[1:0] == 2'(bank)) begin
        next_first_reads[bank] = 1'b1;
      end
      if (next_read[1] && !next_group_b && next_reg_b[1:0] == 2'(bank)) begin
        next_first_reads[bank] = 1'b1;
      end
      if (next_read[2] && next_group_c == 2'd0 && next_reg_c[1:0] == 2'(bank)) begin
        next_first_reads[bank] = 1'b1;
      end
    end
  end

  // Head register

  logic        head_valid;
  logic [70:0] head_op;
  logic        head_fma;
  logic        head_deriv;
  logic        head_lod;
  logic        head_attr;
  logic        head_export;
  logic        head_mask;
  logic [2:0]  head_read;
  logic        head_group_b;
  logic [1:0]  head_group_c;
  logic [1:0]  head_last_group;
  logic [3:0]  head_first_reads;
  logic        head_load;
  logic        issue;

  assign head_load = queue_valid & (~head_valid | issue);
  assign queue_pop = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_op <= queue_op[70:0];
      head_fma <= next_fma;
      head_deriv <= next_deriv;
      head_lod <= next_lod;
      head_attr <= next_attr;
      head_export <= next_export;
      head_mask <= next_mask;
      head_read <= next_read;
      head_group_b <= next_group_b;
      head_group_c <= next_group_c;
      head_last_group <= next_last_group;
      head_first_reads <= next_first_reads;
    end
  end

  logic [2:0] head_slot;
  logic [4:0] head_dst;
  logic [4:0] head_reg_a;
  logic [4:0] head_reg_b;
  logic [4:0] head_reg_c;
  logic       head_writes;
  logic       head_fixed;
  logic       head_multi;
  logic [1:0] head_kind;

  assign head_slot = head_op[70:68];
  assign head_dst = head_op[67:63];
  assign head_reg_a = head_op[61:57];
  assign head_reg_b = head_op[55:51];
  assign head_reg_c = head_op[49:45];
  assign head_fixed = head_fma | head_attr;
  assign head_writes = head_fixed | head_deriv;
  assign head_multi = head_writes | head_lod | head_export;

  always_comb begin
    if (head_deriv) begin
      head_kind = KIND_DERIV;
    end else if (head_lod) begin
      head_kind = KIND_LOD;
    end else if (head_export) begin
      head_kind = KIND_EXPORT;
    end else begin
      head_kind = KIND_WRITE;
    end
  end

  // Rows in flight, one entry per issued register write. Each row counts
  // the edges left up to and including its write edge.

  logic [ENTRIES-1:0][7:0] entry_register;
  logic [ENTRIES-1:0][3:0] entry_top;
  logic [ENTRIES-1:0][3:0] entry_bottom;
  logic [ENTRIES-1:0]      entry_busy;
  logic [ENTRIES-1:0]      entry_match;
  logic [2:0]              allocate_pointer;
  logic                    allocate;
  logic                    hazard;

  // Compare the next operation's sources and destination with every entry
  // as the head loads, so that the issue decision only ANDs registered
  // match bits with the busy flags. An entry changes only when the head
  // issues, and then the head reloads in the same cycle.

  logic [2:0] next_slot;
  logic [4:0] next_dst;
  logic       next_writes;
  logic       next_match_self;

  assign next_slot = queue_op[70:68];
  assign next_dst = queue_op[67:63];
  assign next_writes = next_fma | next_deriv | next_attr;

  function automatic logic touches(input logic [7:0] register);
    touches = (register[7:5] == next_slot)
            & ((next_read[0] & (register[4:0] == next_reg_a))
             | (next_read[1] & (register[4:0] == next_reg_b))
             | (next_read[2] & (register[4:0] == next_reg_c))
             | (next_writes & (register[4:0] == next_dst)));
  endfunction

  assign next_match_self = touches({head_slot, head_dst});

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && allocate_pointer == 3'(e)) begin
        entry_match[e] = next_match_self;
      end else begin
        entry_match[e] = touches(entry_register[e]);
      end
    end
  end

  logic [ENTRIES-1:0] head_match;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_match <= entry_match;
    end
  end

  assign hazard = |(entry_busy & head_match);

  // Fixed-latency write reservations per bank, positions 9 to 13 edges ahead.
  // Sequential issue gives every RD edge at most one row, so two fixed
  // writes never meet. The check only guards that rule.

  logic [3:0][4:0] reserved;
  logic [1:0]      head_bank_top;
  logic [1:0]      head_bank_bottom;
  logic            reserved_top;
  logic            reserved_bottom;
  logic            write_collision;

  assign head_bank_top = head_dst[1:0];
  assign head_bank_bottom = head_dst[1:0] + 2'd1;
  assign reserved_top = reserved[head_bank_top][{1'b0, head_last_group}];

  always_comb begin
    case (head_last_group)
      2'd0: reserved_bottom = reserved[head_bank_bottom][1];
      2'd1: reserved_bottom = reserved[head_bank_bottom][3];
      default: reserved_bottom = 1'b0;
    endcase
  end

  assign write_collision = head_fixed & (reserved_top | reserved_bottom);

  // Decide the issue in the cycle before the first RD edge

  logic sequence_active;
  logic live_any;
  logic resources_ready;

  assign mask_slot = head_slot;
  assign live_any = |mask_live;
  assign resources_ready = (~head_attr | attr_available)
                         & (~head_export | ~live_any | export_space)
                         & (~head_lod | lod_space);
  assign issue = head_valid & ~sequence_active & ~hazard & ~write_collision & resources_ready;
  assign allocate = issue & head_writes;

  assign attr_claim = issue & head_attr;
  assign export_reserve = issue & head_export & live_any;
  assign lod_reserve = issue & head_lod;
  assign mask_write = issue & head_mask;
  assign mask_value = head_op[31:0];
  assign retire = issue & ~head_multi;

  // A DERIV row is written 10 edges after the DERIV's last RD, unless a
  // fixed write whose RD follows at once takes its bank. That row moves
  // one edge later, so its count holds for one edge.

  logic       deriv_last;
  logic [1:0] deriv_bank;
  logic [2:0] deriv_entry;
  logic       defer_top;
  logic       defer_bottom;

  assign defer_top = issue & head_fixed & (head_last_group == 2'd0) & deriv_last
                   & (head_bank_top == deriv_bank);
  assign defer_bottom = issue & head_fixed & (head_last_group == 2'd0) & deriv_last
                      & (head_bank_top == deriv_bank + 2'd1);

  // Initial counts of a new entry
  logic [3:0] start_top;
  logic [3:0] start_bottom;

  always_comb begin
    if (head_deriv) begin
      start_top = 4'd11 + {1'b0, head_last_group, 1'b0};
      start_bottom = start_top;
    end else begin
      start_top = 4'd9 + {2'b00, head_last_group};
      start_bottom = 4'd10 + {1'b0, head_last_group, 1'b0};
    end
  end

  // Count down the rows in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_top <= '0;
      entry_bottom <= '0;
      entry_busy <= '0;
      allocate_pointer <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [3:0] top;
        logic [3:0] bottom;
        top = entry_top[e];
        bottom = entry_bottom[e];
        if (allocate && allocate_pointer == 3'(e)) begin
          top = start_top;
          bottom = start_bottom;
        end else begin
          if (top != 4'd0 && !(defer_top && deriv_entry == 3'(e))) begin
            top = top - 4'd1;
          end
          if (bottom != 4'd0 && !(defer_bottom && deriv_entry == 3'(e))) begin
            bottom = bottom - 4'd1;
          end
        end
        entry_top[e] <= top;
        entry_bottom[e] <= bottom;
        entry_busy[e] <= (top != 4'd0) | (bottom > 4'd1);
      end
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_register[allocate_pointer] <= {head_slot, head_dst};
    end
  end

  // Shift the reservations and add the new fixed writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [4:0] next;
        next = {1'b0, reserved[bank][4:1]};
        if (allocate && head_fixed) begin
          if (head_bank_top == 2'(bank) && head_last_group != 2'd0) begin
            next[{1'b0, head_last_group - 2'd1}] = 1'b1;
          end
          if (head_bank_bottom == 2'(bank)) begin
            next[{head_last_group, 1'b0}] = 1'b1;
          end
        end
        reserved[bank] <= next;
      end
    end
  end

  // Current operation, held through its RD and collect cycles

  logic       sequence_row;
  logic [1:0] sequence_group;
  logic       sequence_end_of_row;
  logic [1:0] op_last_group;
  logic [4:0] op_reg_a;
  logic [4:0] op_reg_b;
  logic [4:0] op_reg_c;
  logic [2:0] op_entry;

  // Follow the head while no sequence runs, so the last load is the issuing operation
  always_ff @(posedge clk) begin
    if (head_valid && !sequence_active) begin
      op_attr <= head_attr;
      op_export <= head_export;
      op_kind <= head_kind;
      op_read <= head_read;
      op_immediate[0] <= (head_fma | head_deriv | head_lod) & head_op[62];
      op_immediate[1] <= (head_fma | head_deriv | head_lod) & head_op[56];
      op_immediate[2] <= (head_fma | head_deriv | head_lod) & head_op[50];
      op_reg_a <= head_reg_a;
      op_reg_b <= head_reg_b;
      op_reg_c <= head_reg_c;
      op_group_b <= head_group_b;
      op_group_c <= head_group_c;
      op_last_group <= head_last_group;
      op_modifiers <= head_op[44:39];
      op_saturate <= head_op[38];
      op_imm <= head_op[31:0];
      op_slot <= head_slot;
      op_dst <= head_dst;
      op_deriv <= head_op[37:36];
      op_target <= head_op[35:32];
      op_live <= mask_live;
      op_entry <= allocate_pointer;
    end
  end

  assign op_bank_a = op_reg_a[1:0];
  assign op_bank_b = op_reg_b[1:0];
  assign op_bank_c = op_reg_c[1:0];
  assign sequence_end_of_row = sequence_group == op_last_group;

  // Step through the remaining RD cycles, row 0 groups before row 1 groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_row <= 1'b0;
      sequence_group <= 2'd0;
    end else if (issue && head_multi) begin
      sequence_active <= 1'b1;
      if (head_last_group == 2'd0) begin
        sequence_row <= 1'b1;
        sequence_group <= 2'd0;
      end else begin
        sequence_row <= 1'b0;
        sequence_group <= 2'd1;
      end
    end else if (sequence_active) begin
      if (sequence_end_of_row) begin
        sequence_active <= ~sequence_row;
        sequence_row <= 1'b1;
        sequence_group <= 2'd0;
      end else begin
        sequence_group <= sequence_group + 2'd1;
      end
    end
  end

  // Mark the edge after a DERIV's last RD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deriv_last <= 1'b0;
    end else begin
      deriv_last <= sequence_active & sequence_row & sequence_end_of_row & (op_kind == KIND_DERIV);
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_active) begin
      deriv_bank <= op_dst[1:0];
      deriv_entry <= op_entry;
    end
  end

  // Collect control for the cycle after each RD edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
      collect_row <= 1'b0;
      collect_group <= 2'd0;
      collect_last <= 1'b0;
    end else if (issue && head_multi) begin
      collect_valid <= 1'b1;
      collect_row <= 1'b0;
      collect_group <= 2'd0;
      collect_last <= head_last_group == 2'd0;
    end else begin
      collect_valid <= sequence_active;
      collect_row <= sequence_row;
      collect_group <= sequence_group;
      collect_last <= sequence_end_of_row;
    end
  end

  // Drive the bank read ports from the head for the first RD and from the sequence after it

  logic [3:0]      sequence_reads;
  logic [3:0][6:0] sequence_address;
  logic [3:0][6:0] head_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic hit_a;
      logic hit_b;
      logic hit_c;
      hit_a = op_read[0] & (sequence_group == 2'd0) & (op_bank_a + {1'b0, sequence_row} == 2'(bank));
      hit_b = op_read[1] & ({1'b0, op_group_b} == sequence_group) & (op_bank_b + {1'b0, sequence_row} == 2'(bank));
      hit_c = op_read[2] & (op_group_c == sequence_group) & (op_bank_c + {1'b0, sequence_row} == 2'(bank));
      sequence_reads[bank] = hit_a | hit_b | hit_c;
      if (hit_a) begin
        sequence_address[bank] = {op_slot, op_reg_a[4:2], sequence_row};
      end else if (hit_b) begin
        sequence_address[bank] = {op_slot, op_reg_b[4:2], sequence_row};
      end else begin
        sequence_address[bank] = {op_slot, op_reg_c[4:2], sequence_row};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (head_read[0] && head_reg_a[1:0] == 2'(bank)) begin
        head_address[bank] = {head_slot, head_reg_a[4:2], 1'b0};
      end else if (head_read[1] && head_reg_b[1:0] == 2'(bank)) begin
        head_address[bank] = {head_slot, head_reg_b[4:2], 1'b0};
      end else begin
        head_address[bank] = {head_slot, head_reg_c[4:2], 1'b0};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = (issue & head_first_reads[bank]) | (sequence_active & sequence_reads[bank]);
      read_address[bank] = sequence_active ? sequence_address[bank] : head_address[bank];
    end
  end

  assign busy = head_valid | sequence_active | collect_valid;

endmodule
