// Han-Carlson compound adder

module qlg_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry_out,
  output logic             carry_out_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]           half_sum;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_transmit;
  logic [WIDTH-1:0]           prefix_generate;
  logic [WIDTH-1:0]           prefix_transmit;
  logic [WIDTH:0]             carry;
  logic [WIDTH:0]             carry_plus_one;

  // Form bit generate and transmit
  assign half_sum = operand_a ^ operand_b;
  assign group_generate[0] = operand_a & operand_b;
  assign group_transmit[0] = operand_a | operand_b;

  // Combine odd positions at doubling distances
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if ((position % 2 == 1) && (position >= DISTANCE)) begin : g_combine
        assign group_generate[level+1][position] = group_generate[level][position]
                                                 | (group_transmit[level][position] & group_generate[level][position-DISTANCE]);
        assign group_transmit[level+1][position] = group_transmit[level][position]
                                                 & group_transmit[level][position-DISTANCE];
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_transmit[level+1][position] = group_transmit[level][position];
      end
    end
  end

  // Complete even positions from their odd neighbours
  for (genvar position = 0; position < WIDTH; position++) begin : g_even
    if ((position % 2 == 0) && (position > 0)) begin : g_combine
      assign prefix_generate[position] = group_generate[LEVELS][position]
                                       | (group_transmit[LEVELS][position] & group_generate[LEVELS][position-1]);
      assign prefix_transmit[position] = group_transmit[LEVELS][position] & group_transmit[LEVELS][position-1];
    end else begin : g_pass
      assign prefix_generate[position] = group_generate[LEVELS][position];
      assign prefix_transmit[position] = group_transmit[LEVELS][position];
    end
  end

  // Select carries for carry-in 0 and 1
  assign carry = {prefix_generate, 1'b0};
  assign carry_plus_one = {prefix_generate | prefix_transmit, 1'b1};

  // Form both sums
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign sum_plus_one = half_sum ^ carry_plus_one[WIDTH-1:0];
  assign carry_out = carry[WIDTH];
  assign carry_out_plus_one = carry_plus_one[WIDTH];

endmodule
