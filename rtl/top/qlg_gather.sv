// Gather chain along the center channel

module qlg_gather #(
  parameter int NUM_QUADS = 8,
  parameter int WIDTH = 64
) (
  input  logic                            clk,
  input  logic [(NUM_QUADS+1)/2-1:0]      column_rst_n,
  input  logic [NUM_QUADS-1:0]            beat_valid,
  input  logic [NUM_QUADS-1:0][WIDTH-1:0] beat_data,
  output logic [NUM_QUADS-1:0]            beat_credit,
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [WIDTH-1:0]                out_data
);

  localparam int COLUMNS = (NUM_QUADS + 1) / 2;

  logic [COLUMNS:0]            link_valid;
  logic [COLUMNS:0]            link_ready;
  logic [COLUMNS:0][WIDTH-1:0] link_data;

  // Nothing enters west of column 0
  assign link_valid[0] = 1'b0;
  assign link_data[0] = '0;

  // Chain the column stages from west to east
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic             south_valid;
    logic [WIDTH-1:0] south_data;
    logic             south_credit;

    if (column + COLUMNS < NUM_QUADS) begin : g_south
      assign south_valid = beat_valid[column + COLUMNS];
      assign south_data = beat_data[column + COLUMNS];
      assign beat_credit[column + COLUMNS] = south_credit;
    end else begin : g_no_south
      assign south_valid = 1'b0;
      assign south_data = '0;
    end

    qlg_gather_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk            (clk),
      .rst_n          (column_rst_n[column]),
      .upstream_valid (link_valid[column]),
      .upstream_ready (link_ready[column]),
      .upstream_data  (link_data[column]),
      .north_valid    (beat_valid[column]),
      .north_data     (beat_data[column]),
      .north_credit   (beat_credit[column]),
      .south_valid    (south_valid),
      .south_data     (south_data),
      .south_credit   (south_credit),
      .out_valid      (link_valid[column + 1]),
      .out_ready      (link_ready[column + 1]),
      .out_data       (link_data[column + 1])
    );
  end

  // Drive the port from the output skid at the east end
  qlg_output_skid #(
    .WIDTH (WIDTH)
  ) u_output_skid (
    .clk       (clk),
    .rst_n     (column_rst_n[COLUMNS-1]),
    .in_valid  (link_valid[COLUMNS]),
    .in_ready  (link_ready[COLUMNS]),
    .in_data   (link_data[COLUMNS]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
