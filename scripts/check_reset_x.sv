// Reset X check bench

`timescale 1ns/1ps

module check_reset_x #(
  parameter int NUM_QUADS = 6,
  parameter int HOLD_CYCLES = 40,
  parameter int RUN_CYCLES = 300
);

  localparam int SIGNALS = 12;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         op_ready;
  logic         attr_ready;
  logic         exp_valid;
  logic [2:0]   exp_quad;
  logic [2:0]   exp_slot;
  logic [3:0]   exp_target;
  logic [3:0]   exp_mask;
  logic [127:0] exp_data;
  logic         lod_valid;
  logic [63:0]  lod_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  // idle inputs, with the export and LOD sinks ready
  // The top comes elaborated with its partition count, so it takes no parameter here.
  qlg_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .op_valid      (1'b0),
    .op_ready      (op_ready),
    .op_data       (96'd0),
    .attr_valid    (1'b0),
    .attr_ready    (attr_ready),
    .attr_quad     (3'd0),
    .attr_data     (128'd0),
    .exp_valid     (exp_valid),
    .exp_ready     (1'b1),
    .exp_quad      (exp_quad),
    .exp_slot      (exp_slot),
    .exp_target    (exp_target),
    .exp_mask      (exp_mask),
    .exp_data      (exp_data),
    .lod_valid     (lod_valid),
    .lod_ready     (1'b1),
    .lod_data      (lod_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // partition outputs as the top sees them
  wire [NUM_QUADS-1:0] op_credit = dut.quad_op_credit;
  wire [NUM_QUADS-1:0] attr_credit = dut.quad_attr_credit;
  wire [NUM_QUADS-1:0] quad_exp_valid = dut.quad_exp_valid;
  wire [NUM_QUADS-1:0] quad_lod_valid = dut.quad_lod_valid;
  wire [NUM_QUADS-1:0] stat_busy = dut.quad_busy;
  wire [NUM_QUADS-1:0] stat_retired = dut.quad_retired;

  // clocks, asynchronous to each other
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  string  names [SIGNALS];
  integer samples [SIGNALS];
  integer unknown [SIGNALS];
  integer last_unknown [SIGNALS];
  integer core_edges = 0;
  bit     released = 1'b0;

  initial begin
    names[0] = "op_ready";
    names[1] = "attr_ready";
    names[2] = "exp_valid";
    names[3] = "lod_valid";
    names[4] = "op_credit";
    names[5] = "attr_credit";
    names[6] = "quad.exp_valid";
    names[7] = "quad.lod_valid";
    names[8] = "stat_busy";
    names[9] = "stat_retired";
    names[10] = "ahb_hreadyout";
    names[11] = "ahb_hresp";
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      last_unknown[index] = -1;
    end
  end

  // count samples that hold X or Z
  task automatic watch(input int index, input logic [7:0] value);
    if (released) begin
      samples[index]++;
    end
    if ($isunknown(value)) begin
      last_unknown[index] = core_edges;
      if (released) begin
        unknown[index]++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
  end

  // sample core outputs between core edges
  always @(negedge core_clk) begin
    watch(0, 8'(op_ready));
    watch(1, 8'(attr_ready));
    watch(2, 8'(exp_valid));
    watch(3, 8'(lod_valid));
    watch(4, 8'(op_credit));
    watch(5, 8'(attr_credit));
    watch(6, 8'(quad_exp_valid));
    watch(7, 8'(quad_lod_valid));
    watch(8, 8'(stat_busy));
    watch(9, 8'(stat_retired));
  end

  // sample bus outputs between fabric edges
  always @(negedge fab_clk) begin
    watch(10, 8'(ahb_hreadyout));
    watch(11, 8'(ahb_hresp));
  end

  // apply both resets from the start, release them apart, then idle
  initial begin
    $display("reset: both resets low for %0d core cycles", HOLD_CYCLES);
    repeat (HOLD_CYCLES) @(posedge core_clk);
    #0.31 core_rst_n = 1'b1;
    #0.52 fab_rst_n = 1'b1;
    released = 1'b1;
    $display("reset: released after core edge %0d", core_edges);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 99) begin
        $display("reset: core edge %0d", core_edges);
      end
    end
    @(negedge core_clk);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("signal %s unknown %0d of %0d last %0d", names[index], unknown[index], samples[index],
               last_unknown[index]);
    end
    $display("done");
    $finish;
  end

endmodule
