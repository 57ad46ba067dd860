// Attribute beat FIFO

module qlg_attr_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_beat,
  output logic [127:0] head_beat,
  output logic         available,
  input  logic         claim,
  input  logic         pop,
  output logic         credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                     boundary_valid;
  logic [127:0]             boundary_beat;
  logic [127:0]             entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     claimed;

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
      boundary_beat <= in_beat;
    end
  end

  // Store arrivals
  always_ff @(posedge clk) begin
    if (boundary_valid) begin
      entry[write_pointer] <= boundary_beat;
    end
  end

  // Track occupancy and the beat that an issued ATTR still has to collect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      claimed <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (boundary_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, boundary_valid} - {{POINTER_WIDTH{1'b0}}, pop};
      claimed <= claim | (claimed & ~pop);
      credit <= pop;
    end
  end

  // An ATTR collects its beat from the head two cycles after issue, so a
  // second ATTR that issues meanwhile needs the entry behind the head.
  assign available = claimed ? (count > 1) : (count != '0);
  assign head_beat = entry[read_pointer];

endmodule
