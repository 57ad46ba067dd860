// Operation queue

module qlg_op_queue #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_op,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_op,
  input  logic             pop,
  output logic             credit,
  output logic             busy
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                     boundary_valid;
  logic [WIDTH-1:0]         boundary_op;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      boundary_op <= in_op;
    end
  end

  // Store arrivals
  always_ff @(posedge clk) begin
    if (boundary_valid) begin
      entry[write_pointer] <= boundary_op;
    end
  end

  // Track occupancy and return one credit per entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (boundary_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, boundary_valid} - {{POINTER_WIDTH{1'b0}}, pop};
      credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_op = entry[read_pointer];
  assign busy = boundary_valid | head_valid;

endmodule
