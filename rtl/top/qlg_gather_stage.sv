// Gather stage for one partition column

module qlg_gather_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             upstream_valid,
  output logic             upstream_ready,
  input  logic [WIDTH-1:0] upstream_data,
  input  logic             north_valid,
  input  logic [WIDTH-1:0] north_data,
  output logic             north_credit,
  input  logic             south_valid,
  input  logic [WIDTH-1:0] south_data,
  output logic             south_credit,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Requester order
  localparam int UPSTREAM = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;

  logic             north_head_valid;
  logic [WIDTH-1:0] north_head_data;
  logic             south_head_valid;
  logic [WIDTH-1:0] south_head_data;
  logic [2:0]       request;
  logic [2:0]       grant;
  logic [1:0]       priority_index;
  logic             granted;
  logic [1:0]       candidate;
  logic             stage_ready;
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;

  // Buffer each partition's beats, which arrive on credits
  qlg_gather_buffer #(
    .WIDTH (WIDTH)
  ) u_north_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (north_valid),
    .write_data (north_data),
    .head_valid (north_head_valid),
    .head_data  (north_head_data),
    .read       (grant[NORTH])
  );

  qlg_gather_buffer #(
    .WIDTH (WIDTH)
  ) u_south_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (south_valid),
    .write_data (south_data),
    .head_valid (south_head_valid),
    .head_data  (south_head_data),
    .read       (grant[SOUTH])
  );

  // Grant one requester per cycle, starting after the last one served
  assign request = {south_head_valid, north_head_valid, upstream_valid};

  always_comb begin
    grant = 3'b000;
    granted = 1'b0;
    for (int step = 0; step < 3; step++) begin
      candidate = 2'((int'(priority_index) + step) % 3);
      if (stage_ready && !granted && request[candidate]) begin
        grant[candidate] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_index <= 2'd0;
    end else if (grant[UPSTREAM]) begin
      priority_index <= 2'(NORTH);
    end else if (grant[NORTH]) begin
      priority_index <= 2'(SOUTH);
    end else if (grant[SOUTH]) begin
      priority_index <= 2'(UPSTREAM);
    end
  end

  assign upstream_ready = grant[UPSTREAM];

  assign stage_valid = grant != 3'b000;
  assign stage_data = ({WIDTH{grant[UPSTREAM]}} & upstream_data)
                    | ({WIDTH{grant[NORTH]}} & north_head_data)
                    | ({WIDTH{grant[SOUTH]}} & south_head_data);

  // Return a credit for each entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      north_credit <= grant[NORTH];
      south_credit <= grant[SOUTH];
    end
  end

  // Register the stage output
  qlg_output_skid #(
    .WIDTH (WIDTH)
  ) u_output_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   (stage_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
