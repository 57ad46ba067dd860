// Operation input and dispatch

module qlg_op_dispatch #(
  parameter int NUM_QUADS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [95:0]          op_data,
  input  logic [NUM_QUADS-1:0] credit_return,
  output logic [NUM_QUADS-1:0] dispatch_select,
  output logic [95:0]          dispatch_data,
  output logic [NUM_QUADS-1:0] pending
);

  localparam int MASK_LSB = 84;
  localparam logic [3:0] CREDITS = 4'd8;

  logic [1:0]           entry_valid;
  logic [1:0]           entry_valid_next;
  logic [95:0]          entry_data [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 push;
  logic                 pop;
  logic                 head_valid;
  logic [NUM_QUADS-1:0] head_mask;
  logic [NUM_QUADS-1:0] credit_available;
  logic                 dispatch;
  logic [3:0]           credit_count [NUM_QUADS];

  // Fill the two-entry skid
  assign push = op_valid && op_ready;

  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      entry_data[0] <= op_data;
    end
    if (push && write_pointer) begin
      entry_data[1] <= op_data;
    end
  end

  // Issue the head once every partition in its mask has a credit
  assign head_valid = entry_valid[read_pointer];
  assign dispatch_data = entry_data[read_pointer];
  assign head_mask = dispatch_data[MASK_LSB +: NUM_QUADS];

  always_comb begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      credit_available[q] = credit_count[q] != 4'd0;
    end
  end

  assign dispatch = head_valid && (head_mask != '0) && ((head_mask & ~credit_available) == '0);
  assign dispatch_select = dispatch ? head_mask : '0;

  // Drop an operation whose mask selects no partition
  assign pop = dispatch || (head_valid && (head_mask == '0));

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      op_ready <= !(&entry_valid_next);
    end
  end

  // Track op-queue credits per partition
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (!rst_n) begin
        credit_count[q] <= CREDITS;
      end else if (dispatch_select[q] && !credit_return[q]) begin
        credit_count[q] <= credit_count[q] - 4'd1;
      end else if (credit_return[q] && !dispatch_select[q]) begin
        credit_count[q] <= credit_count[q] + 4'd1;
      end
    end
  end

  // Report operations held for each partition
  always_comb begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      pending[q] = (entry_valid[0] && entry_data[0][MASK_LSB + q]) || (entry_valid[1] && entry_data[1][MASK_LSB + q]);
    end
  end

endmodule
