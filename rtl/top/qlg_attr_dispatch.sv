// Attribute input and dispatch

module qlg_attr_dispatch #(
  parameter int NUM_QUADS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 attr_valid,
  output logic                 attr_ready,
  input  logic [2:0]           attr_quad,
  input  logic [127:0]         attr_data,
  input  logic [NUM_QUADS-1:0] credit_return,
  output logic [NUM_QUADS-1:0] dispatch_select,
  output logic [127:0]         dispatch_data,
  output logic [NUM_QUADS-1:0] pending
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0]           entry_valid;
  logic [1:0]           entry_valid_next;
  logic [2:0]           entry_quad [2];
  logic [127:0]         entry_data [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 push;
  logic                 pop;
  logic                 head_valid;
  logic [2:0]           head_quad;
  logic                 head_known;
  logic [NUM_QUADS-1:0] head_select;
  logic [NUM_QUADS-1:0] credit_available;
  logic                 dispatch;
  logic [2:0]           credit_count [NUM_QUADS];

  // Fill the two-entry skid
  assign push = attr_valid && attr_ready;

  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      entry_quad[0] <= attr_quad;
      entry_data[0] <= attr_data;
    end
    if (push && write_pointer) begin
      entry_quad[1] <= attr_quad;
      entry_data[1] <= attr_data;
    end
  end

  // Send the head to its partition when that partition has a credit
  assign head_valid = entry_valid[read_pointer];
  assign head_quad = entry_quad[read_pointer];
  assign dispatch_data = entry_data[read_pointer];
  assign head_known = 32'(head_quad) < NUM_QUADS;

  always_comb begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      head_select[q] = head_quad == 3'(q);
      credit_available[q] = credit_count[q] != 3'd0;
    end
  end

  assign dispatch = head_valid && head_known && ((head_select & credit_available) != '0);
  assign dispatch_select = dispatch ? head_select : '0;

  // Drop a beat for a partition that is not built
  assign pop = dispatch || (head_valid && !head_known);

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
      attr_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      attr_ready <= !(&entry_valid_next);
    end
  end

  // Track attribute FIFO credits per partition
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (!rst_n) begin
        credit_count[q] <= CREDITS;
      end else if (dispatch_select[q] && !credit_return[q]) begin
        credit_count[q] <= credit_count[q] - 3'd1;
      end else if (credit_return[q] && !dispatch_select[q]) begin
        credit_count[q] <= credit_count[q] + 3'd1;
      end
    end
  end

  // Report beats held for each partition
  always_comb begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      pending[q] = (entry_valid[0] && entry_quad[0] == 3'(q)) || (entry_valid[1] && entry_quad[1] == 3'(q));
    end
  end

endmodule
