// Broadcast registers for one partition row

module qlg_broadcast_row #(
  parameter int COUNT = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [COUNT-1:0]            op_select,
  input  logic [95:0]                 op_data_in,
  input  logic [COUNT-1:0]            attr_select,
  input  logic [127:0]                attr_data_in,
  output logic [COUNT-1:0]            op_valid,
  output logic [COUNT-1:0][95:0]      op_data,
  output logic [COUNT-1:0]            attr_valid,
  output logic [COUNT-1:0][127:0]     attr_data
);

  // Mark the selected partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      attr_valid <= '0;
    end else begin
      op_valid <= op_select;
      attr_valid <= attr_select;
    end
  end

  // Load each partition's words only when it is selected
  // Every partition has its own copy, which is placed beside its input
  // edge, so that the shared word crosses the channel once and no register
  // drives a whole row.
  for (genvar index = 0; index < COUNT; index++) begin : g_copy
    always_ff @(posedge clk) begin
      if (op_select[index]) begin
        op_data[index] <= op_data_in;
      end
    end

    always_ff @(posedge clk) begin
      if (attr_select[index]) begin
        attr_data[index] <= attr_data_in;
      end
    end
  end

endmodule
