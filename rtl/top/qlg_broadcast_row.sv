// Broadcast register for one partition row

module qlg_broadcast_row #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] op_select,
  input  logic [95:0]      op_data_in,
  input  logic [COUNT-1:0] attr_select,
  input  logic [127:0]     attr_data_in,
  output logic [COUNT-1:0] op_valid,
  output logic [95:0]      op_data,
  output logic [COUNT-1:0] attr_valid,
  output logic [127:0]     attr_data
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

  // Load the shared words only when the row takes them
  always_ff @(posedge clk) begin
    if (op_select != '0) begin
      op_data <= op_data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (attr_select != '0) begin
      attr_data <= attr_data_in;
    end
  end

endmodule
