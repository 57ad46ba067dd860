// Leading-zero counter

module qlg_leading_zero_count #(
  parameter  int WIDTH  = 32,
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count,
  output logic              all_zero
);

  localparam int PADDED = 1 << LEVELS;

  logic [LEVELS:0][PADDED-1:0]             node_valid;
  logic [LEVELS:0][PADDED-1:0][LEVELS-1:0] node_count;

  // Pad below the least significant bit
  assign node_valid[0] = {value, {(PADDED - WIDTH){1'b0}}};
  assign node_count[0] = '0;

  // Merge neighbouring nodes, preferring the upper one
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> (level + 1);

    for (genvar node = 0; node < PADDED; node++) begin : g_node
      if (node < NODES) begin : g_merge
        logic upper_valid;

        assign upper_valid = node_valid[level][2*node+1];
        assign node_valid[level+1][node] = upper_valid | node_valid[level][2*node];

        for (genvar position = 0; position < LEVELS; position++) begin : g_bit
          if (position < level) begin : g_select
            assign node_count[level+1][node][position] = upper_valid ? node_count[level][2*node+1][position]
                                                                     : node_count[level][2*node][position];
          end else if (position == level) begin : g_new
            assign node_count[level+1][node][position] = ~upper_valid;
          end else begin : g_unused
            assign node_count[level+1][node][position] = 1'b0;
          end
        end
      end else begin : g_unused
        assign node_valid[level+1][node] = 1'b0;
        assign node_count[level+1][node] = '0;
      end
    end
  end

  // Take the root
  assign count = node_count[LEVELS][0];
  assign all_zero = ~node_valid[LEVELS][0];

endmodule
