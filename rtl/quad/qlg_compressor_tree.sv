// Sixteen-row compressor tree

module qlg_compressor_tree #(
  parameter int WIDTH = 76
) (
  input  logic [15:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [7:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;

  // Reduce 16 rows to 8
  for (genvar group = 0; group < 4; group++) begin : g_level1
    qlg_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) u_compressor (
      .in0  (rows[4*group]),
      .in1  (rows[4*group+1]),
      .in2  (rows[4*group+2]),
      .in3  (rows[4*group+3]),
      .sum  (level1[2*group]),
      .carry(level1[2*group+1])
    );
  end

  // Reduce 8 rows to 4
  for (genvar group = 0; group < 2; group++) begin : g_level2
    qlg_compressor_4to2 #(
      .WIDTH(WIDTH)
    ) u_compressor (
      .in0  (level1[4*group]),
      .in1  (level1[4*group+1]),
      .in2  (level1[4*group+2]),
      .in3  (level1[4*group+3]),
      .sum  (level2[2*group]),
      .carry(level2[2*group+1])
    );
  end

  // Reduce 4 rows to 2
  qlg_compressor_4to2 #(
    .WIDTH(WIDTH)
  ) u_level3 (
    .in0  (level2[0]),
    .in1  (level2[1]),
    .in2  (level2[2]),
    .in3  (level2[3]),
    .sum  (sum),
    .carry(carry)
  );

endmodule
