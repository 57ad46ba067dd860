// Castro-QLG top-level testbench

`timescale 1ns/1ps

module qlg_top_tb;
  import qlg_tb_pkg::*;
  import qlg_model_pkg::qlg_model;
  import qlg_model_pkg::export_beat_t;

  localparam int QUADS = 6;
  localparam logic [7:0] PRESENT = 8'((1 << QUADS) - 1);
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FORCE_ON = 12'h004;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RETIRED = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h514C_4701;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic op_valid;
  logic op_ready;
  logic [95:0] op_data;
  logic attr_valid;
  logic attr_ready;
  logic [2:0] attr_quad;
  logic [127:0] attr_data;
  logic exp_valid;
  logic exp_ready;
  logic [2:0] exp_quad;
  logic [2:0] exp_slot;
  logic [3:0] exp_target;
  logic [3:0] exp_mask;
  logic [127:0] exp_data;
  logic lod_valid;
  logic lod_ready;
  logic [63:0] lod_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qlg_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .attr_valid(attr_valid),
    .attr_ready(attr_ready),
    .attr_quad(attr_quad),
    .attr_data(attr_data),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_quad(exp_quad),
    .exp_slot(exp_slot),
    .exp_target(exp_target),
    .exp_mask(exp_mask),
    .exp_data(exp_data),
    .lod_valid(lod_valid),
    .lod_ready(lod_ready),
    .lod_data(lod_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The bench acts as the AHB interconnect.
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  real core_period = 1.25;
  real fab_period = 2.5;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start fab_clk at an odd phase, so that its edges never meet core_clk's.
  // A reset test moves the phase by stretching one half period by fab_shift.
  real fab_shift = 0.0;

  initial begin
    real half;
    fab_clk = 1'b0;
    #0.37;
    forever begin
      half = fab_period / 2.0 + fab_shift;
      fab_shift = 0.0;
      #(half);
      fab_clk = ~fab_clk;
    end
  end

  realtime last_core_edge = 0.0;
  realtime last_fab_edge = 0.0;

  always @(posedge core_clk) last_core_edge = $realtime;
  always @(posedge fab_clk) last_fab_edge = $realtime;

  // Bench state
  qlg_model model;
  qlg_op_source source;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint limit_cycles = 40000;
  int errors = 0;
  int error_limit = 20;
  bit started = 1'b0;
  bit trace = 1'b0;

  typedef struct {
    logic [2:0] quad;
    logic [127:0] data;
    int op_number;
  } attr_item_t;

  op_t op_queue[$];
  attr_item_t attr_queue[$];
  logic [7:0] attr_owed[$];
  int ops_enqueued = 0;
  int ops_accepted = 0;
  int op_base = 0;
  longint retired_expected = 0;
  longint accept_cycle[$];
  longint last_progress = 0;
  int beats_taken = 0;
  int lods_taken = 0;

  // stimulus knobs
  bit op_enable = 1'b1;
  bit attr_enable = 1'b1;
  bit attr_after_op = 1'b0;
  int op_gap_pct = 0;
  int attr_gap_pct = 0;
  int exp_ready_pct = 100;
  int lod_ready_pct = 100;
  bit exp_stall = 1'b0;
  bit lod_stall = 1'b0;
  int ready_period = 0;

  // handshakes seen by the coming edge
  bit op_fire = 1'b0;
  bit attr_fire = 1'b0;
  bit exp_fire = 1'b0;
  bit lod_fire = 1'b0;
  bit exp_waiting = 1'b0;
  bit lod_waiting = 1'b0;
  export_beat_t exp_seen;
  logic [63:0] lod_seen;

  // core reset tracking
  bit core_window = 1'b0;
  int core_window_edges = 0;
  bit core_pin_released = 1'b0;
  bit model_was_reset = 1'b0;
  bit feed_abort = 1'b0;
  int feeding = 0;

  // fabric reset tracking
  bit fab_window = 1'b0;
  int fab_window_edges = 0;
  bit fab_pin_released = 1'b0;
  bit ahb_active = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int pending_beats();
    int total = 0;
    for (int q = 0; q < QUADS; q++) total += model.export_pending(q) + model.lod_pending(q);
    return total;
  endfunction

  // Queue an operation, with its attribute beats in a shuffled quad order
  // Mask bits of absent quads get beats too, as an interpolator with eight
  // quads would send them, and the top must drop them.
  function automatic void enqueue(op_t op);
    int order[$];
    attr_item_t item;
    if (op.op_class == OP_ATTR) begin
      for (int q = 0; q < 8; q++) begin
        if (op.quad_mask[q]) order.push_back(q);
      end
      order.shuffle();
      foreach (order[i]) begin
        item.quad = 3'(order[i]);
        item.data = source.beat_for(op);
        item.op_number = ops_enqueued;
        model.push_attr(order[i], item.data);
        attr_queue.push_back(item);
      end
      attr_owed.push_back(op.quad_mask);
    end
    op_queue.push_back(op);
    ops_enqueued++;
  endfunction

  // Queue an ATTR operation with given beats
  function automatic void enqueue_attr(op_t op, logic [127:0] beats[QUADS]);
    attr_item_t item;
    op.op_class = OP_ATTR;
    for (int q = 0; q < 8; q++) begin
      if (!op.quad_mask[q]) continue;
      item.quad = 3'(q);
      item.data = (q < QUADS) ? beats[q] : random_beat(20);
      item.op_number = ops_enqueued;
      model.push_attr(q, item.data);
      attr_queue.push_back(item);
    end
    attr_owed.push_back(op.quad_mask);
    op_queue.push_back(op);
    ops_enqueued++;
  endfunction

  function automatic void enqueue_list(op_list_t ops);
    foreach (ops[i]) enqueue(ops[i]);
  endfunction

  // Registers that an operation reads must hold known values
  function automatic void check_sources_known(op_t op);
    logic [5:0] sources[3];
    int count;
    sources = '{op.src_a, op.src_b, op.src_c};
    count = 0;
    if (is_arithmetic(op)) count = 3;
    if (op.op_class == OP_EXPORT) begin
      count = 1;
      sources[0][5] = 1'b0;
    end
    for (int q = 0; q < QUADS; q++) begin
      if (!op.quad_mask[q]) continue;
      for (int i = 0; i < count; i++) begin
        if (!sources[i][5] && !model.register_known(q, op.slot, sources[i][4:0])) begin
          fail($sformatf("bench error: operation %h reads unwritten register %0d of slot %0d in quad %0d", op, sources[i][4:0], op.slot, q));
        end
      end
    end
  endfunction

  // Transfers completed at the edge just passed
  function automatic void op_accepted();
    op_t op;
    op = op_queue.pop_front();
    if (op_data !== 96'(op)) fail("bench error: op_data changed while valid");
    check_sources_known(op);
    model.apply(op);
    ops_accepted++;
    retired_expected += count_ones(op.quad_mask & PRESENT);
    accept_cycle.push_back(cycle);
    last_progress = cycle;
    op_valid = 1'b0;
  endfunction

  // The interpolator rule: every beat of one ATTR operation before any beat of a later one
  function automatic void attr_accepted();
    attr_item_t item;
    logic [7:0] owed;
    item = attr_queue.pop_front();
    while (attr_owed.size() > 0 && attr_owed[0] == 8'd0) void'(attr_owed.pop_front());
    owed = (attr_owed.size() > 0) ? attr_owed[0] : 8'd0;
    assert (owed[attr_quad] && item.quad == attr_quad) else fail($sformatf("bench error: beat for quad %0d breaks the interpolator order (owed %b)", attr_quad, owed));
    owed[attr_quad] = 1'b0;
    if (attr_owed.size() > 0) attr_owed[0] = owed;
    while (attr_owed.size() > 0 && attr_owed[0] == 8'd0) void'(attr_owed.pop_front());
    last_progress = cycle;
    attr_valid = 1'b0;
  endfunction

  // Round robin in the gathers: while the quads of fair_quads all have
  // beats waiting, none of them sends three beats in a row on a port
  logic [7:0] fair_quads = 8'h00;
  int run_quad[2] = '{-1, -1};
  int run_length[2] = '{0, 0};
  int longest_run[2] = '{0, 0};
  string port_name[2] = '{"export", "LOD"};
  longint export_cycle[8];

  function automatic void check_turns(int port, int quad);
    bit waiting;
    int pending;
    if (!fair_quads[quad]) return;
    if (trace) $display("turn %0d: port %0d quad %0d", cycle, port, quad);
    if (quad == run_quad[port]) begin
      run_length[port]++;
    end else begin
      run_quad[port] = quad;
      run_length[port] = 1;
    end
    waiting = 1'b1;
    for (int q = 0; q < QUADS; q++) begin
      pending = (port == 0) ? model.export_pending(q) : model.lod_pending(q);
      if (fair_quads[q] && q != quad && pending < 2) waiting = 1'b0;
    end
    if (!waiting) return;
    if (run_length[port] > longest_run[port]) longest_run[port] = run_length[port];
    if (run_length[port] > 2) fail($sformatf("%s port: quad %0d sent %0d beats in a row while quads %b had beats waiting", port_name[port], quad, run_length[port], fair_quads));
  endfunction

  function automatic void export_taken(export_beat_t beat);
    string message;
    if (!model.check_export(beat, message)) fail(message);
    check_turns(0, int'(beat.quad));
    export_cycle[beat.quad] = cycle;
    beats_taken++;
    last_progress = cycle;
  endfunction

  function automatic void lod_taken(logic [63:0] beat);
    string message;
    if (beat[63:30] !== 34'd0) fail($sformatf("LOD beat %h has nonzero bits 63:30", beat));
    if (!model.check_lod(beat, message)) fail(message);
    check_turns(1, int'(beat[21:19]));
    lods_taken++;
    last_progress = cycle;
  endfunction

  // Clear what a core reset loses, once the internal reset is surely active
  function automatic void core_reset_state();
    model.core_reset();
    source.forget();
    op_queue.delete();
    attr_queue.delete();
    attr_owed.delete();
    op_valid = 1'b0;
    attr_valid = 1'b0;
    op_base = ops_enqueued - ops_accepted;
    retired_expected = 0;
    feed_abort = 1'b1;
    model_was_reset = 1'b1;
  endfunction

  // Core port checks
  function automatic void check_core_outputs();
    export_beat_t beat_now;
    beat_now = {exp_quad, exp_slot, exp_target, exp_mask, exp_data};

    if (started && !core_window && $isunknown({op_ready, attr_ready, exp_valid, lod_valid})) begin
      fail($sformatf("unknown handshake output: op_ready %b attr_ready %b exp_valid %b lod_valid %b", op_ready, attr_ready, exp_valid, lod_valid));
    end

    // a beat offered stays offered and unchanged until taken
    if (!core_window && exp_waiting && (exp_valid !== 1'b1 || beat_now !== exp_seen)) begin
      fail($sformatf("export beat withdrawn or changed before it was taken: quad %0d slot %0d", exp_seen.quad, exp_seen.slot));
    end
    if (!core_window && lod_waiting && (lod_valid !== 1'b1 || lod_data !== lod_seen)) begin
      fail($sformatf("LOD beat %h withdrawn or changed before it was taken", lod_seen));
    end

    // the core reset idles every core port
    if (core_window && core_window_edges >= 5) begin
      if (op_ready !== 1'b0 || attr_ready !== 1'b0 || exp_valid !== 1'b0 || lod_valid !== 1'b0) begin
        fail($sformatf("port active during core reset: op_ready %b attr_ready %b exp_valid %b lod_valid %b", op_ready, attr_ready, exp_valid, lod_valid));
      end
    end

    if (started && exp_valid === 1'b1 && int'(exp_quad) >= QUADS) fail($sformatf("export beat from quad %0d", exp_quad));
  endfunction

  // Inputs may be offered outside a core reset, and again once the pin is released
  function automatic bit ports_open();
    return !core_window || (core_window_edges >= 5 && core_rst_n === 1'b1);
  endfunction

  // Drive the core ports for the coming edge
  function automatic void drive_core_inputs();
    if (!op_valid && op_enable && ports_open() && op_queue.size() > 0 && $urandom_range(99) >= op_gap_pct) begin
      op_valid = 1'b1;
      op_data = 96'(op_queue[0]);
    end
    if (!op_valid) op_data = {$urandom, $urandom, $urandom};

    if (!attr_valid && attr_enable && ports_open() && attr_queue.size() > 0 && $urandom_range(99) >= attr_gap_pct) begin
      if (!attr_after_op || attr_queue[0].op_number < op_base + ops_accepted) begin
        attr_valid = 1'b1;
        attr_quad = attr_queue[0].quad;
        attr_data = attr_queue[0].data;
      end
    end
    if (!attr_valid) begin
      attr_quad = 3'($urandom);
      attr_data = {$urandom, $urandom, $urandom, $urandom};
    end

    exp_ready = !exp_stall && $urandom_range(99) < exp_ready_pct;
    lod_ready = !lod_stall && $urandom_range(99) < lod_ready_pct;
    if (ready_period > 0) begin
      exp_ready = cycle % ready_period == 0;
      lod_ready = exp_ready;
    end
  endfunction

  // One core cycle, a little after the rising edge
  function automatic void core_tick();
    cycle++;
    if (trace) $display("core %0d %0t rst %b op %b/%b attr %b/%b exp %b/%b q%0d lod %b/%b window %b/%0d", cycle, $realtime, core_rst_n, op_valid, op_ready, attr_valid, attr_ready, exp_valid, exp_ready, exp_quad, lod_valid, lod_ready, core_window, core_window_edges);

    // follow the core reset pin; a pin that falls again starts a new window
    if (!core_rst_n) begin
      if (!core_window || core_pin_released) begin
        core_window = 1'b1;
        core_window_edges = 0;
        model_was_reset = 1'b0;
      end
      core_pin_released = 1'b0;
    end else if (core_window) begin
      core_pin_released = 1'b1;
    end
    if (core_window) begin
      core_window_edges++;
      if (core_window_edges > 5 && core_rst_n && op_ready === 1'b1) core_window = 1'b0;
      if (core_window_edges > 400) begin
        fail("op_ready never returned after the core reset");
        core_window = 1'b0;
      end
    end

    // transfers at the edge just passed
    if (op_fire) op_accepted();
    if (attr_fire) attr_accepted();
    if (exp_fire) export_taken(exp_seen);
    if (lod_fire) lod_taken(lod_seen);

    // Clear the model only after the fifth edge's transfers, because a beat
    // may still leave at that edge and was produced before the reset.
    if (core_window && core_window_edges == 5) core_reset_state();

    check_core_outputs();
    drive_core_inputs();

    // record what the coming edge will transfer
    op_fire = op_valid && op_ready === 1'b1 && ports_open();
    attr_fire = attr_valid && attr_ready === 1'b1 && ports_open();
    exp_seen = {exp_quad, exp_slot, exp_target, exp_mask, exp_data};
    lod_seen = lod_data;
    exp_fire = started && exp_valid === 1'b1 && exp_ready;
    lod_fire = started && lod_valid === 1'b1 && lod_ready;
    exp_waiting = started && exp_valid === 1'b1 && !exp_ready;
    lod_waiting = started && lod_valid === 1'b1 && !lod_ready;
    if (core_window && (exp_fire || lod_fire) && core_window_edges >= 5) begin
      exp_fire = 1'b0;
      lod_fire = 1'b0;
    end

    // watchdogs
    if (cycle > limit_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (started && !core_window && (op_queue.size() > 0 || pending_beats() > 0) && cycle - last_progress > 3000) begin
      fail($sformatf("no progress for 3000 cycles: %0d operations queued, %0d beats owed", op_queue.size(), pending_beats()));
      last_progress = cycle;
    end
  endfunction

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    attr_valid = 1'b0;
    attr_quad = '0;
    attr_data = '0;
    exp_ready = 1'b0;
    lod_ready = 1'b0;
    #0.01;
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      core_tick();
    end
  end

  // Fabric side: reset window and idle bus checks
  initial begin
    forever begin
      @(posedge fab_clk);
      #(fab_period * 0.2 + 0.05);
      if (trace) $display("fab %0t rst %b hsel %b htrans %b haddr %h hwrite %b hreadyout %b hresp %b hrdata %h", $realtime, fab_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_hrdata);
      // follow the fabric reset pin; a pin that falls again starts a new window
      if (!fab_rst_n) begin
        if (!fab_window || fab_pin_released) fab_window_edges = 0;
        fab_window = 1'b1;
        fab_pin_released = 1'b0;
      end else if (fab_window) begin
        fab_pin_released = 1'b1;
      end
      if (fab_window) begin
        fab_window_edges++;
        if (fab_window_edges >= 5 && !fab_rst_n && (ahb_hreadyout !== 1'b0 || ahb_hresp !== OKAY)) begin
          fail($sformatf("fabric reset: hreadyout %b hresp %b, expected 0 and OKAY", ahb_hreadyout, ahb_hresp));
        end
        if (fab_rst_n && ahb_hresp !== OKAY) fail("fabric reset: hresp not OKAY while hreadyout is low");
        // A one-edge pulse reaches the port only after the pin is high again.
        if (fab_window_edges > 5 && fab_rst_n && ahb_hreadyout === 1'b1) fab_window = 1'b0;
        if (fab_window_edges > 200) begin
          fail("ahb_hreadyout never returned after the fabric reset");
          fab_window = 1'b0;
        end
      end else if (started && !ahb_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== OKAY)) begin
        fail($sformatf("idle AHB bus: hreadyout %b hresp %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Ready outputs after a reset
  // Each stage follows one output: 0 until the pin is released and the
  // output has been seen low, 1 until it rises, 2 while it must stay up.
  // A fall in stage 2 is an error while ready_watch is set, unless it comes
  // within five edges of a pin fall, which may still find the output up.
  // An AHB wait state is no fall, so an access in progress is exempt.
  bit ready_watch = 1'b0;
  int op_ready_stage = 0;
  int hreadyout_stage = 0;
  int core_pin_edges = 0;
  int fab_pin_edges = 0;
  realtime op_ready_rise = 0.0;
  realtime hreadyout_rise = 0.0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      core_pin_edges++;
      if (!core_rst_n) begin
        op_ready_stage = 0;
        op_ready_rise = 1.0e9;
        core_pin_edges = 1;
      end else if (op_ready_stage == 0 && op_ready === 1'b0) begin
        op_ready_stage = 1;
      end else if (op_ready_stage == 1 && op_ready === 1'b1) begin
        op_ready_stage = 2;
        op_ready_rise = last_core_edge;
      end else if (op_ready_stage == 2 && op_ready !== 1'b1) begin
        if (ready_watch && core_pin_edges > 5) fail($sformatf("op_ready fell to %b after it rose at %0.3f ns, with no new core_rst_n fall", op_ready, op_ready_rise));
        op_ready_stage = 1;
      end
    end
  end

  initial begin
    forever begin
      @(posedge fab_clk);
      #(fab_period * 0.2 + 0.05);
      fab_pin_edges++;
      if (!fab_rst_n) begin
        hreadyout_stage = 0;
        hreadyout_rise = 1.0e9;
        fab_pin_edges = 1;
      end else if (hreadyout_stage == 0 && ahb_hreadyout === 1'b0) begin
        hreadyout_stage = 1;
      end else if (hreadyout_stage == 1 && ahb_hreadyout === 1'b1) begin
        hreadyout_stage = 2;
        hreadyout_rise = last_fab_edge;
      end else if (hreadyout_stage == 2 && ahb_hreadyout !== 1'b1 && !ahb_active) begin
        if (ready_watch && fab_pin_edges > 5) fail($sformatf("ahb_hreadyout fell to %b after it rose at %0.3f ns, with no new fab_rst_n fall", ahb_hreadyout, hreadyout_rise));
        hreadyout_stage = 1;
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    logic sel;
    logic [1:0] trans;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic resp;
    int waits;
    int address_waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];

  function automatic ahb_transfer_t ahb_item(logic [11:0] addr, logic write, logic [31:0] wdata, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, logic sel = 1'b1);
    ahb_transfer_t item;
    item.sel = sel;
    item.trans = trans;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.rdata = 'x;
    item.resp = 'x;
    item.waits = 0;
    item.address_waits = 0;
    return item;
  endfunction

  function automatic bit is_transfer(ahb_transfer_t item);
    return item.sel && item.trans[1];
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endfunction

  // Run ahb_list as one pipelined sequence and fill in the responses
  task automatic ahb_run();
    int presented;
    int in_data;
    int next;
    bit ready_now;
    bit resp_now;
    logic [31:0] rdata_now;
    bit error_first;
    int stuck;

    wait (!ahb_active);
    ahb_active = 1'b1;
    presented = -1;
    in_data = -1;
    next = 0;
    error_first = 1'b0;
    stuck = 0;
    @(posedge fab_clk);
    #(fab_period * 0.2);
    forever begin
      // address phase of this cycle
      if (presented < 0 && next < ahb_list.size()) begin
        presented = next;
        next++;
      end
      if (presented >= 0) begin
        ahb_hsel = ahb_list[presented].sel;
        ahb_htrans = ahb_list[presented].trans;
        ahb_haddr = ahb_list[presented].addr;
        ahb_hwrite = ahb_list[presented].write;
        ahb_hsize = ahb_list[presented].size;
      end else begin
        ahb_drive_idle();
      end
      ahb_hwdata = (in_data >= 0 && ahb_list[in_data].write) ? ahb_list[in_data].wdata : 32'($urandom);

      // responses of this cycle
      #0.05;
      ready_now = ahb_hreadyout === 1'b1;
      resp_now = ahb_hresp === 1'b1;
      rdata_now = ahb_hrdata;
      if (presented >= 0 && !ready_now) begin
        ahb_list[presented].address_waits++;
        if (ahb_list[presented].address_waits > 300) begin
          fail($sformatf("AHB: address phase to %h waits for ever", ahb_list[presented].addr));
          break;
        end
      end
      if (in_data < 0) begin
        if (!fab_window && (!ready_now || resp_now)) fail($sformatf("AHB: no data phase, yet hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (!ready_now) begin
        if (error_first) fail("AHB: ERROR response longer than two cycles");
        error_first = resp_now;
        ahb_list[in_data].waits++;
        stuck++;
        if (stuck > 300) begin
          fail($sformatf("AHB: access to %h waits for ever", ahb_list[in_data].addr));
          break;
        end
      end else begin
        if (resp_now && !error_first) fail($sformatf("AHB: one-cycle ERROR response to %h", ahb_list[in_data].addr));
        if (!resp_now && error_first) fail($sformatf("AHB: ERROR response to %h not completed", ahb_list[in_data].addr));
        ahb_list[in_data].resp = resp_now;
        ahb_list[in_data].rdata = rdata_now;
        error_first = 1'b0;
        stuck = 0;
      end

      @(posedge fab_clk);
      #(fab_period * 0.2);

      // the edge took the address phase and ended the data phase
      if (ready_now) begin
        in_data = (presented >= 0 && is_transfer(ahb_list[presented])) ? presented : -1;
        if (presented >= 0 && !is_transfer(ahb_list[presented])) ahb_list[presented].resp = OKAY;
        presented = -1;
        if (in_data < 0 && next >= ahb_list.size()) break;
      end
    end
    ahb_drive_idle();
    ahb_hwdata = 32'($urandom);
    ahb_active = 1'b0;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output logic resp);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(addr, 1'b0, 32'd0));
    ahb_run();
    data = ahb_list[0].rdata;
    resp = ahb_list[0].resp;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output logic resp);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(addr, 1'b1, data));
    ahb_run();
    resp = ahb_list[0].resp;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] care, logic expected_resp, string what);
    logic [31:0] data;
    logic resp;
    ahb_read(addr, data, resp);
    if (resp !== expected_resp) fail($sformatf("%s: read of %h ended %s", what, addr, resp ? "ERROR" : "OKAY"));
    if ((addr == ADDR_FORCE_ON || addr == ADDR_HOLDOFF) && ahb_list[0].waits != 0) fail($sformatf("%s: read of %h took %0d wait states", what, addr, ahb_list[0].waits));
    else if (resp == OKAY && ((data ^ expected) & care) !== 32'd0) fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic expected_resp, string what);
    logic resp;
    ahb_write(addr, data, resp);
    if (resp !== expected_resp) fail($sformatf("%s: write of %h to %h ended %s", what, data, addr, resp ? "ERROR" : "OKAY"));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic resp;
    ahb_read(ADDR_STATUS, status, resp);
    if (resp !== OKAY) fail("STATUS read ended with ERROR");
  endtask

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the bench owes nothing and every partition reports idle
  task automatic wait_idle(string what);
    longint start;
    logic [31:0] status;
    start = cycle;
    while (feeding > 0 || op_queue.size() != 0 || op_valid || attr_queue.size() != 0 || attr_valid || pending_beats() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 30000) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d operations queued, %0d beats owed)", what, cycle - start, op_queue.size(), pending_beats()));
        return;
      end
    end
    wait_cycles(24);
    for (int tries = 0; tries < 40; tries++) begin
      read_status(status);
      if (status[7:0] == 8'd0) return;
    end
    fail($sformatf("%s: STATUS busy %b never cleared", what, status[7:0]));
  endtask

  task automatic check_retired(string what);
    expect_read(ADDR_RETIRED, 32'(retired_expected), '1, OKAY, {what, ": RETIRED"});
  endtask

  // Keep the operation queue topped up from the random source; a core reset stops it
  task automatic feed(int count);
    feeding++;
    feed_abort = 1'b0;
    for (int i = 0; i < count && !feed_abort; i++) begin
      while (op_queue.size() >= 6 && !feed_abort) @(posedge core_clk);
      if (!feed_abort) enqueue(source.next());
    end
    feeding--;
  endtask

  task automatic feed_background(int count);
    fork
      feed(count);
    join_none
    wait (feeding > 0);
  endtask

  // Read back every register of the slots through EXPORT, with every pixel live
  task automatic check_slots(logic [7:0] slot_set, logic [7:0] quad_mask, int last_register);
    op_t op;
    for (int s = 0; s < 8; s++) begin
      if (!slot_set[s]) continue;
      op = source.noise(OP_MASK);
      op.quad_mask = quad_mask;
      op.slot = 3'(s);
      op.imm = 32'd0;
      enqueue(op);
      for (int r = 0; r <= last_register; r++) begin
        op = source.noise(OP_EXPORT);
        op.quad_mask = quad_mask;
        op.slot = 3'(s);
        op.src_a[4:0] = 5'(r);
        while (op_queue.size() >= 8) @(posedge core_clk);
        enqueue(op);
      end
    end
  endtask

  task automatic fill_slots(logic [7:0] slot_set, logic [7:0] quad_mask);
    for (int s = 0; s < 8; s++) begin
      if (slot_set[s]) enqueue_list(source.fill_slot(3'(s), quad_mask));
    end
  endtask

  task automatic set_ports(int exp_pct, int lod_pct, int op_gap, int attr_gap);
    exp_ready_pct = exp_pct;
    lod_ready_pct = lod_pct;
    op_gap_pct = op_gap;
    attr_gap_pct = attr_gap;
  endtask

  task automatic apply_resets();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_cycles(12);
    #(core_period * 0.41);
    fab_rst_n = 1'b1;
    wait_cycles(3);
    #(core_period * 0.33);
    core_rst_n = 1'b1;
    wait (!core_window);
    wait (!fab_window);
    wait_cycles(2);
    started = 1'b1;
    last_progress = cycle;
  endtask

  // Assert the core reset pin between edges for a number of edges
  task automatic pulse_core_reset(int edges);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
  endtask

  // Assert the fabric reset pin between edges for a number of edges
  task automatic pulse_fabric_reset(int edges);
    @(posedge fab_clk);
    #(fab_period * 0.37);
    fab_rst_n = 1'b0;
    repeat (edges) @(posedge fab_clk);
    #(fab_period * 0.37);
    fab_rst_n = 1'b1;
  endtask

  // Phase of fab_clk for a case: its rising edge comes this long after core_clk's
  // Twelfths of the core period keep both clocks' edges apart.
  function automatic real phase_offset(int phase);
    return core_period * real'(2 * (phase % 6) + 1) / 12.0;
  endfunction

  // Move fab_clk so that its rising edges come the given time after core_clk's
  task automatic set_fab_phase(real offset);
    real now;
    @(posedge fab_clk);
    now = $realtime - core_period / 2.0;
    now = now - core_period * $floor(now / core_period);
    fab_shift = offset - now;
    if (fab_shift < 0.0) fab_shift += core_period;
    repeat (3) @(posedge fab_clk);
  endtask

`ifdef QLG_TB_DEPOSIT
  // Deposit a start state into the handshake, with random values in the reset control's other unreset flops
  // Deposits reach inside the design, which the sign-off bench rules forbid,
  // so they are built only with QLG_TB_DEPOSIT defined. The flush counters
  // of the mended reset control are not named, so that the bench still
  // builds with the old one.
  task automatic deposit_handshake(logic [9:0] state);
    logic [10:0] other;
    other = 11'($urandom);
    force dut.u_reset_control.core_request = state[0];
    force dut.u_reset_control.u_core_request_sync.first = state[1];
    force dut.u_reset_control.u_core_request_sync.q = state[2];
    force dut.u_reset_control.u_core_acknowledge_sync.first = state[3];
    force dut.u_reset_control.u_core_acknowledge_sync.q = state[4];
    force dut.u_reset_control.fab_request = state[5];
    force dut.u_reset_control.u_fab_request_sync.first = state[6];
    force dut.u_reset_control.u_fab_request_sync.q = state[7];
    force dut.u_reset_control.u_fab_acknowledge_sync.first = state[8];
    force dut.u_reset_control.u_fab_acknowledge_sync.q = state[9];
    force dut.u_reset_control.u_core_pin_sync.first = other[0];
    force dut.u_reset_control.u_core_pin_sync.second = other[1];
    force dut.u_reset_control.u_fab_pin_sync.first = other[2];
    force dut.u_reset_control.u_fab_pin_sync.second = other[3];
    force dut.u_reset_control.core_reset_hold = other[4];
    force dut.u_reset_control.fab_reset_hold = other[5];
    force dut.u_reset_control.settle_count = other[10:6];
    #0.01;
    release dut.u_reset_control.core_request;
    release dut.u_reset_control.u_core_request_sync.first;
    release dut.u_reset_control.u_core_request_sync.q;
    release dut.u_reset_control.u_core_acknowledge_sync.first;
    release dut.u_reset_control.u_core_acknowledge_sync.q;
    release dut.u_reset_control.fab_request;
    release dut.u_reset_control.u_fab_request_sync.first;
    release dut.u_reset_control.u_fab_request_sync.q;
    release dut.u_reset_control.u_fab_acknowledge_sync.first;
    release dut.u_reset_control.u_fab_acknowledge_sync.q;
    release dut.u_reset_control.u_core_pin_sync.first;
    release dut.u_reset_control.u_core_pin_sync.second;
    release dut.u_reset_control.u_fab_pin_sync.first;
    release dut.u_reset_control.u_fab_pin_sync.second;
    release dut.u_reset_control.core_reset_hold;
    release dut.u_reset_control.fab_reset_hold;
    release dut.u_reset_control.settle_count;
  endtask

  localparam bit DEPOSITS = 1'b1;
`else
  localparam bit DEPOSITS = 1'b0;
`endif

  // Pull both pins low across exactly one rising edge of each clock, and release them in the given order
  // A pin falls only after the bench has sampled it at the previous edge,
  // so that the bench counts the edges of the reset from the covered one.
  task automatic power_up_pulse(bit fabric_first, bit deposit, logic [9:0] state);
    @(posedge fab_clk);
    #(fabric_first ? fab_period - 0.05 : 0.05);
`ifdef QLG_TB_DEPOSIT
    if (deposit) deposit_handshake(state);
`endif
    fork
      begin
        if ($realtime < last_core_edge + core_period * 0.24) #(last_core_edge + core_period * 0.24 - $realtime);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #(core_period * (fabric_first ? 0.9 : 0.37));
        core_rst_n = 1'b1;
      end
      begin
        if ($realtime < last_fab_edge + fab_period * 0.24) #(last_fab_edge + fab_period * 0.24 - $realtime);
        fab_rst_n = 1'b0;
        @(posedge fab_clk);
        #(fab_period * 0.3);
        fab_rst_n = 1'b1;
      end
    join
  endtask

  // Power up at a phase of fab_clk and wait until both domains are out of reset
  task automatic fresh_power_up(int phase, bit fabric_first);
    set_fab_phase(phase_offset(phase));
    power_up_pulse(fabric_first, 1'b0, 10'd0);
    wait (model_was_reset);
    wait (!core_window && !fab_window);
    wait_cycles(8);
  endtask

  // Measured spacing of accepted operations
  task automatic expect_span(string what, int first, int last, int expected);
    longint span;
    span = accept_cycle[last] - accept_cycle[first];
    $display("%s: %0d operations in %0d cycles (expected %0d)", what, last - first, span, expected);
    if (span != longint'(expected)) fail($sformatf("%s: operations %0d to %0d accepted over %0d cycles, expected %0d", what, first, last, span, expected));
  endtask

  function automatic op_t arith_op(logic [3:0] op_class, logic [7:0] quad_mask, logic [2:0] slot, logic [4:0] dst, logic [5:0] src_a, logic [5:0] src_b, logic [5:0] src_c);
    op_t op;
    op = source.noise(op_class);
    op.quad_mask = quad_mask;
    op.slot = slot;
    op.dst = dst;
    op.src_a = src_a;
    op.src_b = src_b;
    op.src_c = src_c;
    op.mod_a = 2'b00;
    op.mod_b = 2'b00;
    op.mod_c = 2'b00;
    op.sat = 1'b0;
    return op;
  endfunction

  function automatic op_t export_op(logic [7:0] quad_mask, logic [2:0] slot, logic [4:0] register_index);
    op_t op;
    op = source.noise(OP_EXPORT);
    op.quad_mask = quad_mask;
    op.slot = slot;
    op.src_a[4:0] = register_index;
    return op;
  endfunction

  function automatic op_t mask_op(logic [7:0] quad_mask, logic [2:0] slot, logic [31:0] helpers);
    op_t op;
    op = source.noise(OP_MASK);
    op.quad_mask = quad_mask;
    op.slot = slot;
    op.imm = helpers;
    return op;
  endfunction

  // Tests

  // Sustained FMA stream on the quads of a mask
  task automatic test_stream(logic [7:0] quad_mask, bit report_figures);
    int first;
    int last;
    longint window_start;
    longint window_end;
    real window_start_ns;
    logic [31:0] retired_start;
    logic [31:0] retired_end;
    logic [31:0] status;
    logic resp;
    longint retired_start_cycle;
    longint retired_end_cycle;
    real fma_per_cycle;
    real retired_rate;
    int stream_ops;
    int count_start;
    logic [7:0] working;
    int quads_working;

    working = quad_mask & PRESENT;
    quads_working = count_ones(working);
    source.bounded = 1'b1;
    source.no_stall = 1'b1;
    source.weight = '{100, 0, 0, 0, 0, 0, 0, 0};
    source.mask = quad_mask;
    source.slots = 8'h0F;
    set_ports(100, 100, 0, 0);

    // fill slots 0 to 3
    fill_slots(8'h0F, quad_mask);
    first = ops_enqueued + 120;
    stream_ops = 120 + 1200 + 80;
    feed_background(stream_ops);
    wait (ops_accepted >= first);

    // steady window
    count_start = ops_accepted;
    window_start = cycle;
    window_start_ns = $realtime;
    ahb_read(ADDR_RETIRED, retired_start, resp);
    retired_start_cycle = cycle;
    wait_cycles(1000);
    read_status(status);
    if (status[7:0] != working || status[15:8] != working) fail($sformatf("STATUS %h during the stream, expected busy and enabled %b", status, working));
    wait (cycle >= window_start + 2400);
    window_end = cycle;
    last = ops_accepted;
    ahb_read(ADDR_RETIRED, retired_end, resp);
    retired_end_cycle = cycle;
    fma_per_cycle = real'(last - count_start) * quads_working * 4.0 / real'(window_end - window_start);
    retired_rate = real'(retired_end - retired_start) * 4.0 / real'(retired_end_cycle - retired_start_cycle);
    $display("stream on quads %b (mask %b): %0d operations over %0d cycles, %0.3f FMAs per cycle; RETIRED gives %0.3f", working, quad_mask, last - count_start, window_end - window_start, fma_per_cycle, retired_rate);
    if (fma_per_cycle < 1.99 * quads_working) fail($sformatf("throughput %0.3f FMAs per cycle on %0d quads", fma_per_cycle, quads_working));
    if (retired_rate < 0.98 * fma_per_cycle || retired_rate > 1.02 * fma_per_cycle) fail($sformatf("RETIRED rate %0.3f differs from the port rate %0.3f", retired_rate, fma_per_cycle));
    if (report_figures) begin
      $display("FIGURE fma_per_cycle %0.4f", fma_per_cycle);
      $display("FIGURE quads %0d", QUADS);
    end
    $display("FIGURE power_from_ns %0.3f", window_start_ns);
    $display("FIGURE power_to_ns %0.3f", $realtime);

    // read back the results
    wait_idle("stream");
    source.bounded = 1'b0;
    check_slots(8'h0F, quad_mask, 27);
    wait_idle("stream read-back");
    check_retired("stream");
  endtask

  // Clock running, no work
  task automatic test_idle();
    logic [31:0] status;
    real from_ns;
    wait_cycles(40);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h while idle, expected no partition busy or enabled", status));
    from_ns = $realtime;
    wait_cycles(1500);
    $display("FIGURE power_from_ns %0.3f", from_ns);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h while idle, expected no partition busy or enabled", status));
    check_retired("idle");
    if (beats_taken != 0 || lods_taken != 0) fail("beats left the idle design");
  endtask

  // Random operations of every class with conflicts and short dependences
  task automatic test_random();
    source.weight = '{36, 12, 7, 10, 14, 7, 3, 3};
    source.conflict_pct = 40;
    source.near_pct = 40;
    source.mask = 8'hFF;
    source.mask_random_pct = 45;
    source.slots = 8'h0F;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h0F, 8'hFF);
    set_ports(80, 80, 10, 10);
    feed(700);
    // masks of no quad are accepted and dropped
    for (int i = 0; i < 4; i++) begin
      op_t op;
      op = source.next();
      op.quad_mask = 8'h00;
      enqueue(op);
    end
    set_ports(60, 90, 0, 30);
    feed(700);
    wait_idle("random");
    set_ports(100, 100, 0, 0);
    check_slots(8'h0F, 8'hFF, 31);
    wait_idle("random read-back");
    check_retired("random");
  endtask

  // Check the table against the reference model before it judges the design
  arith_case_list_t cases;

  function automatic void check_model_cases();
    logic [31:0] got;
    foreach (cases[i]) begin
      got = qlg_model_pkg::model_fma(cases[i].a, cases[i].b, cases[i].c, cases[i].mod_a, cases[i].mod_b, cases[i].mod_c, cases[i].sat);
      if (got !== cases[i].result) begin
        fail($sformatf("reference model gives %h for case %0d (%h, %h, %h, mods %b%b%b, sat %b), the specification %h", got, i, cases[i].a, cases[i].b, cases[i].c, cases[i].mod_a, cases[i].mod_b, cases[i].mod_c, cases[i].sat, cases[i].result));
      end
    end
  endfunction

  // Run the cases four per quad at a time: one pixel each, all sharing modifiers
  task automatic run_cases();
    logic [127:0] beats_a[QUADS];
    logic [127:0] beats_b[QUADS];
    logic [127:0] beats_c[QUADS];
    arith_case_t group[$];
    int index;
    op_t op;
    index = 0;
    while (index < cases.size()) begin
      group.delete();
      group.push_back(cases[index]);
      index++;
      while (index < cases.size() && group.size() < 4 * QUADS && cases[index].mod_a == group[0].mod_a && cases[index].mod_b == group[0].mod_b && cases[index].mod_c == group[0].mod_c && cases[index].sat == group[0].sat) begin
        group.push_back(cases[index]);
        index++;
      end
      for (int i = 0; i < 4 * QUADS; i++) begin
        arith_case_t item;
        item = group[i % group.size()];
        beats_a[i / 4][32*(i % 4) +: 32] = item.a;
        beats_b[i / 4][32*(i % 4) +: 32] = item.b;
        beats_c[i / 4][32*(i % 4) +: 32] = item.c;
      end
      op = source.noise(OP_ATTR);
      op.quad_mask = 8'hFF;
      op.slot = 3'd6;
      op.dst = 5'd0;
      enqueue_attr(op, beats_a);
      op.dst = 5'd1;
      enqueue_attr(op, beats_b);
      op.dst = 5'd2;
      enqueue_attr(op, beats_c);
      op = arith_op(OP_FMA, 8'hFF, 3'd6, 5'd7, 6'd0, 6'd1, 6'd2);
      op.mod_a = group[0].mod_a;
      op.mod_b = group[0].mod_b;
      op.mod_c = group[0].mod_c;
      op.sat = group[0].sat;
      enqueue(op);
      enqueue(export_op(8'hFF, 3'd6, 5'd7));
    end
  endtask

  // Derivatives over directed and random quads, under helper masks
  task automatic run_derivatives();
    logic [127:0] beats[QUADS];
    logic [127:0] zeros[QUADS];
    op_t op;
    for (int q = 0; q < QUADS; q++) beats[q] = derivative_beat(q);
    for (int q = 0; q < QUADS; q++) zeros[q] = {4{32'h8000_0000}};
    op = source.noise(OP_ATTR);
    op.quad_mask = 8'hFF;
    op.slot = 3'd5;
    op.dst = 5'd8;
    enqueue_attr(op, beats);
    op.dst = 5'd9;
    enqueue_attr(op, zeros);

    // t = r8 * 1.0 + (-0) keeps each pixel, then every kind of derivative
    for (int kind = 0; kind < 4; kind++) begin
      op = arith_op(OP_DERIV, 8'hFF, 3'd5, 5'(12 + kind), 6'd8, 6'h20, 6'd9);
      op.imm = FLOAT_ONE;
      op.deriv = 2'(kind);
      enqueue(op);
    end
    for (int kind = 0; kind < 4; kind++) enqueue(export_op(8'hFF, 3'd5, 5'(12 + kind)));

    // random derivatives under random helper masks
    source.slots = 8'h20;
    source.no_stall = 1'b0;
    for (int i = 0; i < 40; i++) begin
      if (i % 8 == 0) enqueue(mask_op(8'hFF, 3'd5, $urandom));
      op = source.make(OP_DERIV);
      op.quad_mask = 8'hFF;
      enqueue(op);
      enqueue(export_op(8'hFF, 3'd5, op.dst));
    end
  endtask

  // LOD beats over several slots, masks, targets and helper masks
  task automatic run_lods();
    op_t op;
    logic [7:0] masks[6];
    masks = '{8'h81, 8'hFF, 8'h18, 8'h01, 8'h80, 8'h5A};
    source.slots = 8'h0F;
    for (int i = 0; i < 48; i++) begin
      if (i % 6 == 0) enqueue(mask_op(8'hFF, 3'($urandom_range(3)), $urandom));
      op = source.make(OP_LOD);
      op.quad_mask = (i < 24) ? masks[i % 6] : 8'($urandom);
      enqueue(op);
    end
  endtask

  // Addends that cancel the product, and quads whose differences cancel
  task automatic run_close_values();
    logic [127:0] beats_a[QUADS];
    logic [127:0] beats_b[QUADS];
    logic [127:0] beats_c[QUADS];
    op_t op;
    for (int i = 0; i < 6; i++) begin
      for (int q = 0; q < QUADS; q++) begin
        for (int p = 0; p < 4; p++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;
          cancelling_operands(x, y, z);
          beats_a[q][32*p +: 32] = x;
          beats_b[q][32*p +: 32] = y;
          beats_c[q][32*p +: 32] = z;
        end
      end
      op = source.noise(OP_ATTR);
      op.quad_mask = 8'hFF;
      op.slot = 3'd6;
      op.dst = 5'd0;
      enqueue_attr(op, beats_a);
      op.dst = 5'd1;
      enqueue_attr(op, beats_b);
      op.dst = 5'd2;
      enqueue_attr(op, beats_c);
      enqueue(arith_op(OP_FMA, 8'hFF, 3'd6, 5'd7, 6'd0, 6'd1, 6'd2));
      enqueue(export_op(8'hFF, 3'd6, 5'd7));
    end
    for (int q = 0; q < QUADS; q++) beats_c[q] = {4{32'h8000_0000}};
    op = source.noise(OP_ATTR);
    op.quad_mask = 8'hFF;
    op.slot = 3'd6;
    op.dst = 5'd9;
    enqueue_attr(op, beats_c);
    for (int i = 0; i < 9; i++) begin
      for (int q = 0; q < QUADS; q++) begin
        case (i % 3)
          0: beats_a[q] = close_beat();
          1: beats_a[q] = tie_beat();
          default: beats_a[q] = near_beat();
        endcase
      end
      op = source.noise(OP_ATTR);
      op.quad_mask = 8'hFF;
      op.slot = 3'd6;
      op.dst = 5'd8;
      enqueue_attr(op, beats_a);
      for (int kind = 0; kind < 4; kind++) begin
        op = arith_op(OP_DERIV, 8'hFF, 3'd6, 5'(12 + kind), 6'd8, 6'h20, 6'd9);
        op.imm = FLOAT_ONE;
        op.deriv = 2'(kind);
        enqueue(op);
      end
      op = arith_op(OP_LOD, 8'hFF, 3'd6, 5'd0, 6'd8, 6'h20, 6'd9);
      op.imm = FLOAT_ONE;
      enqueue(op);
      for (int kind = 0; kind < 4; kind++) enqueue(export_op(8'hFF, 3'd6, 5'(12 + kind)));
    end
  endtask

  task automatic test_deriv_lod();
    cases = arithmetic_cases();
    check_model_cases();
    source.mask = 8'hFF;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h2F, 8'hFF);
    run_cases();
    wait_idle("arithmetic cases");
    run_derivatives();
    wait_idle("derivatives");
    run_close_values();
    wait_idle("cancelling values");
    set_ports(100, 70, 0, 0);
    run_lods();
    wait_idle("LOD");
    check_slots(8'h2F, 8'hFF, 31);
    wait_idle("derivative read-back");
    check_retired("derivatives and LOD");
  endtask

  // Two quads at a time with beats waiting at slowed ports: the quads of one
  // column meet in their own stage, neighbours in a row meet in the later one
  // A quad can have only two beats between issue and its column buffer, so
  // the ports take one beat in eight cycles to keep both buffers full.
  task automatic run_turns();
    logic [7:0] pairs[$];
    int row;
    op_t op;
    row = (QUADS + 1) / 2;
    for (int c = 0; c < QUADS - row; c++) pairs.push_back(8'((1 << c) | (1 << (c + row))));
    for (int c = 0; c + 1 < row; c++) pairs.push_back(8'(3 << c));
    for (int c = row; c + 1 < QUADS; c++) pairs.push_back(8'(3 << c));
    source.slots = 8'h01;
    enqueue(mask_op(8'hFF, 3'd0, 32'd0));
    ready_period = 8;
    foreach (pairs[i]) begin
      for (int port = 0; port < 2; port++) begin
        wait_idle("gather turns");
        fair_quads = pairs[i];
        run_quad = '{-1, -1};
        for (int k = 0; k < 16; k++) begin
          if (port == 0) begin
            op = export_op(pairs[i], 3'd0, 5'($urandom_range(31)));
          end else begin
            op = source.make(OP_LOD);
            op.quad_mask = pairs[i];
          end
          enqueue(op);
        end
        wait_idle("gather turns");
        fair_quads = 8'h00;
      end
    end
    ready_period = 0;
    $display("gather turns: longest run %0d on the export port and %0d on the LOD port", longest_run[0], longest_run[1]);
  endtask

  // Random ready patterns on both output ports
  task automatic test_backpressure();
    source.weight = '{26, 8, 20, 6, 30, 6, 2, 2};
    source.mask = 8'hFF;
    source.mask_random_pct = 50;
    source.slots = 8'h03;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h03, 8'hFF);
    set_ports(30, 50, 0, 0);
    feed(250);
    set_ports(70, 20, 0, 0);
    feed(250);
    // hold both ports for a while, then free them
    exp_stall = 1'b1;
    lod_stall = 1'b1;
    feed_background(60);
    wait_cycles(300);
    exp_stall = 1'b0;
    lod_stall = 1'b0;
    wait (feeding == 0);
    set_ports(10, 10, 0, 0);
    feed(150);
    set_ports(50, 50, 0, 0);
    wait_idle("back-pressure");
    run_turns();
    set_ports(100, 100, 0, 0);
    check_slots(8'h03, 8'hFF, 31);
    wait_idle("back-pressure read-back");
    check_retired("back-pressure");
  endtask

  // Dependent chains timed at the op port; every operation on all quads
  function automatic op_t chain_op(logic [3:0] op_class, logic [2:0] slot, logic [4:0] dst, logic [4:0] source_register);
    op_t op;
    logic [4:0] other_b;
    logic [4:0] other_c;
    other_b = 5'(24 + (source_register + 1) % 4);
    other_c = 5'(28 + (source_register + 2) % 4);
    op = arith_op(op_class, 8'hFF, slot, dst, {1'b0, source_register}, {1'b0, other_b}, {1'b0, other_c});
    op.mod_b = 2'b01;
    op.sat = 1'b1;
    return op;
  endfunction

  task automatic timed_phase(string what, op_t ops[$], int first, int last, int expected);
    int base;
    wait_idle(what);
    accept_cycle.delete();
    base = ops_accepted;
    foreach (ops[i]) enqueue(ops[i]);
    wait (ops_accepted >= base + ops.size());
    expect_span(what, first, last, expected);
  endtask

  task automatic test_latency();
    op_t ops[$];
    logic [4:0] destinations[$];
    op_t op;

    source.mask = 8'hFF;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h03, 8'hFF);

    // each FMA reads the previous result: one per 10 cycles
    ops.delete();
    for (int i = 0; i < 32; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 2 == 0 ? 4 + (i / 2) % 16 : 20 - (i / 2) % 16), i == 0 ? 5'd0 : ops[i - 1].dst));
    timed_phase("FMA chain", ops, 14, 30, 160);

    // a consumer five operations after its producer never waits
    ops.delete();
    for (int i = 0; i < 64; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 20), i < 5 ? 5'(20 + i) : ops[i - 5].dst));
    timed_phase("FMA distance 5", ops, 24, 62, 76);

    // at four operations the consumer waits: four per 10 cycles
    ops.delete();
    for (int i = 0; i < 64; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 20), i < 4 ? 5'(20 + i) : ops[i - 4].dst));
    timed_phase("FMA distance 4", ops, 24, 56, 80);

    // each DERIV reads the previous result
    ops.delete();
    for (int i = 0; i < 28; i++) begin
      op = chain_op(OP_DERIV, 3'd1, 5'(i % 16), i == 0 ? 5'd20 : ops[i - 1].dst);
      op.deriv = 2'(i);
      op.sat = 1'b0;
      op.mod_b = 2'b00;
      ops.push_back(op);
    end
    timed_phase("DERIV chain", ops, 14, 26, 144);

    // at five operations a DERIV consumer waits: five per 12 cycles
    ops.delete();
    for (int i = 0; i < 64; i++) begin
      op = chain_op(OP_DERIV, 3'd1, 5'(i % 20), i < 5 ? 5'(20 + i) : ops[i - 5].dst);
      op.deriv = 2'($urandom);
      ops.push_back(op);
    end
    timed_phase("DERIV distance 5", ops, 24, 54, 72);

    // FMA and DERIV mixed, each consumer at the least distance that never waits
    ops.delete();
    for (int i = 0; i < 80; i++) begin
      logic [4:0] read_register;
      read_register = 5'(20 + i % 4);
      if (i >= 7 && ops[i - 7].op_class == OP_DERIV) read_register = ops[i - 7].dst;
      else if (i >= 5 && ops[i - 5].op_class == OP_FMA && ops[i - 5].slot == 3'd1) read_register = ops[i - 5].dst;
      op = chain_op(($urandom_range(99) < 45) ? OP_DERIV : OP_FMA, 3'd1, 5'(i % 20), read_register);
      op.deriv = 2'($urandom);
      ops.push_back(op);
    end
    timed_phase("FMA and DERIV at distances 5 and 7", ops, 24, 78, 108);

    // each DERIV followed at once by a write to the bank of one of its rows
    ops.delete();
    for (int i = 0; i < 64; i++) begin
      op = arith_op(OP_DERIV, 8'hFF, 3'd1, 5'(8 * ((i / 2) % 4)), 6'd9, 6'd2, 6'd7);
      op.deriv = 2'($urandom);
      if (i % 2 == 1) begin
        op.op_class = (i % 16 == 15) ? OP_ATTR : OP_FMA;
        op.dst = 5'(8 * ((i / 2) % 4) + 4 + (i / 16) % 2);
      end
      ops.push_back(op);
    end
    timed_phase("DERIV then a write to its bank", ops, 24, 62, 76);

    // a write into a DERIV bank that issues late defers nothing
    timed_phase("DERIV, late write to its bank, reader", source.late_writer_chain(3'd1, 8'hFF, 12), 16, 44, 168);

    // a write sent after a DERIV has issued defers nothing, so the reader's
    // result leaves as early whichever bank the write used
    wait_idle("late writes");
    for (int q = 0; q < QUADS; q++) begin
      for (int gap = 2; gap < 7; gap++) begin
        longint latency[3];
        for (int bank_kind = 0; bank_kind < 3; bank_kind++) begin
          op_list_t ops;
          longint sent;
          ops = source.late_write_case(3'd1, 8'(1 << q), bank_kind);
          while (op_queue.size() != 0 || op_valid || pending_beats() != 0) @(posedge core_clk);
          wait_cycles(40);
          enqueue(ops[0]);
          wait (op_queue.size() == 0 && !op_valid);
          wait_cycles(gap);
          enqueue(ops[1]);
          enqueue(ops[2]);
          enqueue(export_op(8'(1 << q), 3'd1, ops[2].dst));
          wait (op_queue.size() == 0 && !op_valid);
          sent = cycle;
          while (pending_beats() != 0) @(posedge core_clk);
          latency[bank_kind] = export_cycle[q] - sent;
        end
        if (latency[1] != latency[0] || latency[2] != latency[0]) begin
          fail($sformatf("quad %0d, write %0d cycles after a DERIV: its reader's export took %0d, %0d and %0d cycles for a write to another bank, the top row's and the bottom row's", q, gap, latency[0], latency[1], latency[2]));
        end
      end
    end

    // a reader right behind a DERIV row that a write pushed a cycle late
    for (int i = 0; i < 96; i++) begin
      enqueue_list(source.deferral_case(3'd1, 8'hFF, i % 4, 1'((i / 4) % 2), ((i / 8) % 2 == 1) ? OP_ATTR : OP_FMA, (i / 16) % 3, i >= 48 && i % 3 == 0, i % 6));
      while (op_queue.size() > 16) @(posedge core_clk);
    end
    wait_idle("deferred DERIV rows");

    // FMA, DERIV and ATTR mixed with no dependence that waits: no lost issue slot
    source.no_stall = 1'b1;
    source.weight = '{50, 35, 0, 15, 0, 0, 0, 0};
    source.attr_spacing = 4;
    source.slots = 8'h03;
    source.forget();
    ops.delete();
    for (int i = 0; i < 96; i++) ops.push_back(source.next());
    timed_phase("FMA, DERIV and ATTR stream", ops, 24, 94, 140);
    source.no_stall = 1'b0;
    source.attr_spacing = 0;

    wait_idle("latency");
    check_slots(8'h03, 8'hFF, 31);
    wait_idle("latency read-back");
    check_retired("latency");
  endtask

  // Many ATTR operations on every quad with beats shuffled, all ports busy
  task automatic test_attr_order();
    source.weight = '{20, 6, 8, 40, 20, 4, 1, 1};
    source.mask = 8'hFF;
    source.mask_random_pct = 20;
    source.slots = 8'h03;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h03, 8'hFF);
    // beats as early as possible
    set_ports(70, 70, 0, 0);
    feed(200);
    // beats after their operations
    attr_after_op = 1'b1;
    set_ports(70, 70, 0, 40);
    feed(150);
    // beats far ahead of slow operations
    attr_after_op = 1'b0;
    set_ports(80, 80, 60, 0);
    feed(150);
    set_ports(100, 100, 0, 0);
    wait_idle("attribute order");
    check_slots(8'h03, 8'hFF, 31);
    wait_idle("attribute read-back");
    check_retired("attribute order");
  endtask

  // Lone operations to idle partitions with the hold-off at 0
  task automatic test_gating();
    logic [31:0] status;
    logic [127:0] beats[QUADS];
    int order[$];
    op_t op;
    longint accepted_at;

    expect_write(ADDR_HOLDOFF, 32'd0, OKAY, "gating");
    expect_write(ADDR_FORCE_ON, 32'd0, OKAY, "gating");
    source.mask = 8'hFF;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h04, 8'hFF);
    wait_idle("gating fill");
    wait_cycles(30);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h after the fill, expected every partition idle and gated", status));

    order = '{5, 0, 7, 2, 6, 1, 3, 4};
    foreach (order[i]) begin
      logic [7:0] one;
      one = 8'(1 << order[i]);
      // MASK, FMA, EXPORT, each alone
      enqueue(mask_op(one, 3'd2, 32'h4444_4444));
      wait_cycles(40);
      op = arith_op(OP_FMA, one, 3'd2, 5'd5, 6'd6, 6'd7, 6'd8);
      enqueue(op);
      wait_cycles(40);
      enqueue(export_op(one, 3'd2, 5'd5));
      wait_cycles(40);
      // ATTR before its beat
      for (int q = 0; q < QUADS; q++) beats[q] = random_beat(0);
      attr_enable = 1'b0;
      op = source.noise(OP_ATTR);
      op.quad_mask = one;
      op.slot = 3'd2;
      op.dst = 5'd9;
      enqueue_attr(op, beats);
      wait_cycles(40);
      attr_enable = 1'b1;
      wait_cycles(40);
      // beat before its ATTR
      for (int q = 0; q < QUADS; q++) beats[q] = random_beat(0);
      op_enable = 1'b0;
      op.dst = 5'd10;
      enqueue_attr(op, beats);
      wait_cycles(40);
      op_enable = 1'b1;
      wait_cycles(40);
      // LOD and the exports
      op = arith_op(OP_LOD, one, 3'd2, 5'd0, 6'd9, 6'd10, 6'd11);
      enqueue(op);
      wait_cycles(40);
      enqueue(export_op(one, 3'd2, 5'd9));
      enqueue(export_op(one, 3'd2, 5'd10));
      wait_cycles(40);
    end
    wait_idle("lone operations");

    // Fill the export path from the other partitions, so that a partition's
    // own beats wait in its column buffer while it goes idle and is gated.
    // Its credits then return to a gated partition.
    foreach (order[i]) begin
      logic [7:0] one;
      if (i % 3 != 0) continue;
      one = 8'(1 << order[i]);
      exp_stall = 1'b1;
      for (int k = 0; k < 3; k++) enqueue(export_op(~one, 3'd2, 5'(20 + k)));
      wait_cycles(60);
      enqueue(export_op(one, 3'd2, 5'd9));
      enqueue(export_op(one, 3'd2, 5'd10));
      wait_cycles(80);
      exp_stall = 1'b0;
      wait_cycles(60);
      for (int k = 0; k < 5; k++) enqueue(export_op(one, 3'd2, 5'(12 + k)));
      wait_idle("credits of a gated partition");
    end

    // FORCE_ON keeps the forced partitions enabled while idle
    expect_write(ADDR_FORCE_ON, 32'h0000_005A, OKAY, "gating");
    wait_cycles(20);
    read_status(status);
    if (status[15:0] !== {8'h5A & PRESENT, 8'h00}) fail($sformatf("STATUS %h with FORCE_ON 5A, expected %h00", status, 8'h5A & PRESENT));
    // forced partitions still work
    fill_slots(8'h08, 8'hFF);
    check_slots(8'h08, 8'h5A, 31);
    wait_idle("forced partitions");
    expect_write(ADDR_FORCE_ON, 32'h0000_0000, OKAY, "gating");
    wait_cycles(20);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h with FORCE_ON 0, expected 0000", status));

    // HOLDOFF keeps a partition enabled after its last operation
    expect_write(ADDR_HOLDOFF, 32'd255, OKAY, "gating");
    enqueue(arith_op(OP_FMA, 8'h08, 3'd2, 5'd12, 6'd6, 6'd7, 6'd8));
    wait (op_queue.size() == 0 && !op_valid);
    accepted_at = cycle;
    wait_cycles(80);
    read_status(status);
    if (status[11] !== 1'b1) fail($sformatf("STATUS %h %0d cycles after an operation with HOLDOFF 255, expected partition 3 enabled", status, cycle - accepted_at));
    wait_cycles(400);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h long after HOLDOFF 255 ran out, expected 0000", status));
    expect_write(ADDR_HOLDOFF, 32'd0, OKAY, "gating");
    enqueue(arith_op(OP_FMA, 8'h08, 3'd2, 5'd13, 6'd6, 6'd7, 6'd8));
    wait (op_queue.size() == 0 && !op_valid);
    accepted_at = cycle;
    wait_cycles(80);
    read_status(status);
    if (status[11] !== 1'b0) fail($sformatf("STATUS %h %0d cycles after an operation with HOLDOFF 0, expected partition 3 gated", status, cycle - accepted_at));

    check_slots(8'h04, 8'hFF, 31);
    wait_idle("gating read-back");
    check_retired("gating");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic resp;
    logic [127:0] beats[QUADS];
    op_t op;

    expect_write(ADDR_FORCE_ON, 32'h0000_0024, OKAY, "core reset");
    expect_write(ADDR_HOLDOFF, 32'h0000_00FF, OKAY, "core reset");
    source.mask = 8'hFF;
    source.mask_random_pct = 30;
    source.slots = 8'h03;
    source.weight = '{30, 10, 10, 10, 25, 10, 3, 2};
    set_ports(100, 100, 0, 0);
    fill_slots(8'h03, 8'hFF);
    set_ports(70, 70, 0, 0);
    feed_background(400);
    wait_cycles(500);

    // long reset, with AHB accesses while it is held
    fork
      pulse_core_reset(120);
    join_none
    wait_cycles(20);
    expect_write(ADDR_FORCE_ON, 32'h0000_00FF, ERROR, "FORCE_ON during core reset");
    expect_write(ADDR_HOLDOFF, 32'h0000_0001, ERROR, "HOLDOFF during core reset");
    expect_read(ADDR_STATUS, 32'd0, 32'd0, ERROR, "STATUS during core reset");
    expect_read(ADDR_RETIRED, 32'd0, 32'd0, ERROR, "RETIRED during core reset");
    expect_read(ADDR_FORCE_ON, 32'h0000_0024, '1, OKAY, "FORCE_ON during core reset");
    expect_read(ADDR_HOLDOFF, 32'h0000_00FF, 32'hFF, OKAY, "HOLDOFF during core reset");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID during core reset");
    if (core_rst_n !== 1'b0) fail("bench error: the core reset ended before its AHB accesses");

    // offer an operation from the first cycle after the reset pin is released
    wait (core_rst_n === 1'b1);
    wait (model_was_reset && feeding == 0);
    source.forget();
    for (int q = 0; q < QUADS; q++) beats[q] = random_beat(0);
    op = source.noise(OP_ATTR);
    op.quad_mask = 8'hFF;
    op.slot = 3'd0;
    op.dst = 5'd0;
    enqueue_attr(op, beats);
    fill_slots(8'h03, 8'hFF);
    wait_idle("after core reset");
    expect_read(ADDR_FORCE_ON, 32'h0000_0024, '1, OKAY, "FORCE_ON after core reset");
    expect_read(ADDR_HOLDOFF, 32'h0000_00FF, 32'hFF, OKAY, "HOLDOFF after core reset");
    // the core uses the copies sent again: forced partitions stay enabled, HOLDOFF keeps the others on
    enqueue(arith_op(OP_FMA, 8'h01, 3'd0, 5'd31, 6'd1, 6'd2, 6'd3));
    wait (op_queue.size() == 0 && !op_valid);
    wait_cycles(80);
    read_status(status);
    if (status[8] !== 1'b1 || status[10] !== 1'b1 || status[13] !== 1'b1) fail($sformatf("STATUS %h after core reset: FORCE_ON 24 and HOLDOFF 255 not in use", status));
    expect_write(ADDR_HOLDOFF, 32'h0000_0000, OKAY, "core reset");
    wait_cycles(320);
    read_status(status);
    if (status[15:0] !== 16'h2400) fail($sformatf("STATUS %h when idle after core reset, expected 2400", status));
    check_retired("after core reset");

    // an AHB write in flight when the core enters reset
    set_ports(70, 70, 0, 0);
    feed_background(200);
    wait_cycles(150);
    fork
      begin
        wait_cycles(1);
        pulse_core_reset(40);
      end
    join_none
    ahb_write(ADDR_FORCE_ON, 32'h0000_0081, resp);
    expect_read(ADDR_FORCE_ON, resp == OKAY ? 32'(8'h81 & PRESENT) : 32'h0000_0024, '1, OKAY, "FORCE_ON after a write that met the core reset");
    wait (core_rst_n === 1'b1);
    wait (model_was_reset && feeding == 0);
    wait (!core_window);
    wait_cycles(24);
    expect_write(ADDR_FORCE_ON, 32'h0000_0024, OKAY, "core reset");
    expect_write(ADDR_HOLDOFF, 32'h0000_0000, OKAY, "core reset");

    // helper masks set before a one-edge reset pulse must clear
    source.forget();
    fill_slots(8'h03, 8'hFF);
    enqueue(mask_op(8'hFF, 3'd0, 32'hFFFF_FFFF));
    enqueue(mask_op(8'hFF, 3'd1, 32'h5A5A_5A5A));
    feed_background(200);
    wait_cycles(200);
    pulse_core_reset(1);
    wait (model_was_reset && feeding == 0);
    source.forget();
    fill_slots(8'h03, 8'hFF);
    wait_idle("after reset pulse");
    check_slots(8'h03, 8'hFF, 31);
    wait_idle("reset pulse read-back");
    check_retired("after reset pulse");
    wait_cycles(30);
    read_status(status);
    if (status[15:0] !== 16'h2400) fail($sformatf("STATUS %h when idle after the reset pulse, expected 2400", status));
    run_reset_races();
    run_deferred_resets();
  endtask

  // One access of a sweep: FORCE_ON or HOLDOFF written, STATUS or RETIRED read
  task automatic race_access(int trial, inout logic [31:0] force_on, inout logic [31:0] holdoff, output logic [11:0] address, output logic resp);
    logic [31:0] data;
    case (trial % 4)
      0: begin
        address = ADDR_FORCE_ON;
        data = 32'($urandom);
        ahb_write(address, data, resp);
        if (resp == OKAY) force_on = 32'(data[7:0] & PRESENT);
      end
      1: begin
        address = ADDR_STATUS;
        ahb_read(address, data, resp);
      end
      2: begin
        address = ADDR_HOLDOFF;
        data = 32'($urandom);
        ahb_write(address, data, resp);
        if (resp == OKAY) holdoff = 32'(data[7:0]);
      end
      default: begin
        address = ADDR_RETIRED;
        ahb_read(address, data, resp);
      end
    endcase
  endtask

  // Accesses that meet a core reset at every phase of the crossing: as the
  // reset arrives, and while the control copies are sent again after one
  // A write that ends with ERROR changes nothing.
  task automatic run_reset_races();
    logic [31:0] force_on;
    logic [31:0] holdoff;
    logic [11:0] address;
    logic resp;
    int refused;
    force_on = 32'h24;
    holdoff = 32'h00;
    expect_write(ADDR_FORCE_ON, force_on, OKAY, "reset races");
    expect_write(ADDR_HOLDOFF, holdoff, OKAY, "reset races");
    refused = 0;
    for (int trial = 0; trial < 40; trial++) begin
      int delay;
      delay = (trial < 16) ? trial : trial - 16;
      if (trial < 16) begin
        fork
          pulse_core_reset(12);
        join_none
        repeat (delay / 2) @(posedge fab_clk);
      end else begin
        pulse_core_reset(2);
        repeat (delay) @(posedge fab_clk);
        fork
          begin
            repeat (3) @(posedge fab_clk);
            pulse_core_reset(12);
          end
        join_none
      end
      if (trial < 16 && delay % 2 == 1) #(fab_period * 0.5);
      race_access(trial, force_on, holdoff, address, resp);
      if (resp == ERROR) refused++;
      wait (core_rst_n === 1'b1);
      wait (model_was_reset && !core_window);
      wait_cycles(4);
      expect_read(ADDR_FORCE_ON, force_on, '1, OKAY, $sformatf("FORCE_ON after race %0d (%h ended %b)", trial, address, resp));
      expect_read(ADDR_HOLDOFF, holdoff, 32'hFF, OKAY, $sformatf("HOLDOFF after race %0d (%h ended %b)", trial, address, resp));
    end
    $display("reset races: %0d of 40 accesses refused", refused);

    // the copies that the core uses are the fabric's
    expect_write(ADDR_HOLDOFF, 32'd0, OKAY, "reset races");
    wait_cycles(30);
    begin
      logic [31:0] status;
      read_status(status);
      if (status[15:8] !== force_on[7:0]) fail($sformatf("STATUS %h after the reset races, expected clock enables %h", status, force_on[7:0]));
    end
  endtask

  // A core reset at each of twelve successive cycles of a stream in which
  // every DERIV is followed at once by an FMA that writes the bank of one of
  // its rows, so that the resets meet DERIV rows deferred by a cycle. A row
  // still deferred when the partition's reset arrives is lost with it, and
  // RETIRED then counts nothing from before the reset.
  task automatic run_deferred_resets();
    op_t op;
    int base;
    for (int offset = 0; offset < 12; offset++) begin
      // the reset races accept no operation, so progress counts from here
      last_progress = cycle;
      source.forget();
      fill_slots(8'h02, 8'hFF);
      wait_idle("deferred rows before a core reset");
      base = ops_accepted;
      for (int i = 0; i < 64; i++) begin
        op = arith_op(OP_DERIV, 8'hFF, 3'd1, 5'(8 * ((i / 2) % 4)), 6'd9, 6'd2, 6'd7);
        op.deriv = 2'($urandom);
        if (i % 2 == 1) begin
          op.op_class = OP_FMA;
          op.dst = 5'(8 * ((i / 2) % 4) + 4 + (i / 16) % 2);
        end
        enqueue(op);
      end
      wait (ops_accepted >= base + 24);
      wait_cycles(offset);
      pulse_core_reset(2);
      wait (model_was_reset && !core_window);
      wait_cycles(24);
      check_retired($sformatf("core reset %0d cycles into a stream of deferred DERIV rows", offset));
    end
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] status;
    int ops_before;
    int beats_before;
    int ops_during;
    int beats_during;
    longint retired_total;

    expect_write(ADDR_FORCE_ON, 32'h0000_0081, OKAY, "fabric reset");
    expect_write(ADDR_HOLDOFF, 32'h0000_0003, OKAY, "fabric reset");
    source.mask = 8'hFF;
    source.mask_random_pct = 30;
    source.slots = 8'h03;
    source.weight = '{30, 8, 15, 10, 30, 4, 2, 1};
    set_ports(100, 100, 0, 0);
    fill_slots(8'h03, 8'hFF);
    set_ports(60, 60, 0, 0);
    feed_background(500);
    wait_cycles(400);

    // reset the fabric domain and queue an ID read for its first cycle
    ops_before = ops_accepted;
    beats_before = beats_taken + lods_taken;
    @(posedge fab_clk);
    #(fab_period * 0.61);
    fab_rst_n = 1'b0;
    repeat (10) begin
      @(posedge fab_clk);
      set_ports($urandom_range(100), $urandom_range(100), 0, 0);
    end
    #(fab_period * 0.61);
    fab_rst_n = 1'b1;
    ops_during = ops_accepted - ops_before;
    beats_during = beats_taken + lods_taken - beats_before;
    ahb_list.delete();
    ahb_list.push_back(ahb_item(ADDR_ID, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_HOLDOFF, 1'b0, 32'd0));
    ahb_run();
    if (ahb_list[0].resp !== OKAY || ahb_list[0].rdata !== ID_VALUE) fail($sformatf("first access after the fabric reset: ID %h, response %b", ahb_list[0].rdata, ahb_list[0].resp));
    if (ahb_list[0].address_waits == 0) fail("bench error: the first access did not wait for the fabric reset");
    if (ahb_list[1].resp !== OKAY || ahb_list[1].rdata !== 32'd0) fail($sformatf("FORCE_ON after the fabric reset reads %h", ahb_list[1].rdata));
    if (ahb_list[2].resp !== OKAY || ahb_list[2].rdata[7:0] !== 8'd0) fail($sformatf("HOLDOFF after the fabric reset reads %h", ahb_list[2].rdata));
    if (ops_during == 0 || beats_during == 0) fail("core ports stopped during the fabric reset");
    $display("during the fabric reset: %0d operations and %0d beats", ops_during, beats_during);

    // the core keeps its FORCE_ON until software writes it again
    set_ports(100, 100, 0, 0);
    wait_idle("fabric reset");
    check_retired("after fabric reset");
    wait_cycles(30);
    read_status(status);
    if (status[15:0] !== {8'h81 & PRESENT, 8'h00}) fail($sformatf("STATUS %h after the fabric reset, expected %h00 from the core's own FORCE_ON", status, 8'h81 & PRESENT));
    expect_write(ADDR_FORCE_ON, 32'h0000_0000, OKAY, "fabric reset");
    wait_cycles(30);
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h after FORCE_ON was written 0, expected 0000", status));

    check_slots(8'h03, 8'hFF, 31);
    wait_idle("fabric reset read-back");
    retired_total = retired_expected;
    check_retired("fabric reset read-back");
    if (retired_total == 0) fail("bench error: no operation counted");
    run_test_mode();
    run_nested_resets();
  endtask

  // Test mode with scan off: resets come straight from the pins and the
  // design works as in function mode
  task automatic run_test_mode();
    #(core_period * 0.3);
    test_mode = 1'b1;
    $display("test mode on at cycle %0d", cycle);
    wait_cycles(4);
    source.forget();
    fill_slots(8'h01, 8'hFF);
    check_slots(8'h01, 8'hFF, 31);
    wait_idle("test mode");

    // core reset from the pin; the fabric side learns of its end a little later
    pulse_core_reset(6);
    wait (model_was_reset && !core_window);
    wait_cycles(60);
    expect_write(ADDR_FORCE_ON, 32'h0000_0002, OKAY, "test mode after a core reset");
    source.forget();
    fill_slots(8'h01, 8'hFF);
    check_slots(8'h01, 8'hFF, 31);
    wait_idle("test mode core reset");
    check_retired("test mode core reset");

    // fabric reset from the pin
    @(posedge fab_clk);
    #(fab_period * 0.61);
    fab_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    #(fab_period * 0.61);
    fab_rst_n = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID after a fabric reset in test mode");
    expect_read(ADDR_FORCE_ON, 32'd0, '1, OKAY, "FORCE_ON after a fabric reset in test mode");

    #(core_period * 0.3);
    test_mode = 1'b0;
    $display("test mode off at cycle %0d", cycle);
    wait_cycles(8);
    expect_write(ADDR_FORCE_ON, 32'd0, OKAY, "after test mode");
    fill_slots(8'h02, 8'hFF);
    check_slots(8'h02, 8'hFF, 31);
    wait_idle("after test mode");
    check_retired("after test mode");
  endtask

  // A core reset inside a fabric reset, and a fabric reset inside a core
  // reset, each with a write to the core as the last access before it
  // The core then starts again from FORCE_ON and HOLDOFF 0, as the fabric
  // copies do: an idle partition is gated, and no hold-off keeps a clock
  // running after an operation.
  task automatic run_nested_resets();
    logic [31:0] status;
    longint accepted_at;
    for (int trial = 0; trial < 4; trial++) begin
      bit core_inside;
      bit holdoff_last;
      string what;
      core_inside = trial < 2;
      holdoff_last = trial % 2 == 1;
      if (core_inside) what = "core reset inside a fabric reset";
      else what = "fabric reset inside a core reset";
      if (holdoff_last) what = {what, " after a HOLDOFF write"};
      else what = {what, " after a FORCE_ON write"};
      if (holdoff_last) begin
        expect_write(ADDR_FORCE_ON, 32'h0000_0000, OKAY, what);
        expect_write(ADDR_HOLDOFF, 32'h0000_00FF, OKAY, what);
      end else begin
        expect_write(ADDR_HOLDOFF, 32'h0000_0000, OKAY, what);
        expect_write(ADDR_FORCE_ON, 32'h0000_00FF, OKAY, what);
      end
      wait_cycles(20);
      if (core_inside) begin
        @(posedge fab_clk);
        #(fab_period * 0.61);
        fab_rst_n = 1'b0;
        repeat (3) @(posedge fab_clk);
        pulse_core_reset(4);
        wait (model_was_reset && !core_window);
        wait_cycles(40);
        @(posedge fab_clk);
        #(fab_period * 0.61);
        fab_rst_n = 1'b1;
      end else begin
        @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b0;
        wait_cycles(3);
        pulse_fabric_reset(4);
        wait_cycles(40);
        @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b1;
      end
      wait (model_was_reset && !core_window && !fab_window);
      expect_read(ADDR_FORCE_ON, 32'd0, '1, OKAY, {what, ": FORCE_ON"});
      expect_read(ADDR_HOLDOFF, 32'd0, 32'hFF, OKAY, {what, ": HOLDOFF"});
      wait_cycles(30);
      read_status(status);
      if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h when idle after a %s, expected 0000", status, what));
      enqueue(arith_op(OP_FMA, 8'h08, 3'd2, 5'd12, 6'h20, 6'h20, 6'h20));
      wait (op_queue.size() == 0 && !op_valid);
      accepted_at = cycle;
      wait_cycles(80);
      read_status(status);
      if (status[11] !== 1'b0) fail($sformatf("STATUS %h %0d cycles after an operation that followed a %s, expected partition 3 gated", status, cycle - accepted_at, what));
      wait_idle(what);
      check_retired(what);
    end
  endtask

  // Register map and responses
  task automatic test_ahb();
    logic [31:0] status;
    logic [11:0] unmapped[$];
    logic [31:0] previous;
    logic resp;
    int base;

    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    expect_read(ADDR_FORCE_ON, 32'd0, '1, OKAY, "FORCE_ON reset value");
    expect_read(ADDR_HOLDOFF, 32'd0, 32'hFF, OKAY, "HOLDOFF reset value");
    expect_read(ADDR_RETIRED, 32'd0, '1, OKAY, "RETIRED reset value");
    read_status(status);
    if (status[15:0] !== 16'h0000) fail($sformatf("STATUS %h after reset, expected 0000", status));

    // read-write registers
    expect_write(ADDR_FORCE_ON, 32'hFFFF_FFFF, OKAY, "FORCE_ON");
    expect_read(ADDR_FORCE_ON, 32'(PRESENT), '1, OKAY, "FORCE_ON upper bits");
    wait_cycles(10);
    read_status(status);
    if (status[15:0] !== {PRESENT, 8'h00}) fail($sformatf("STATUS %h with FORCE_ON all ones, expected %h00", status, PRESENT));
    expect_write(ADDR_FORCE_ON, 32'h0000_00A5, OKAY, "FORCE_ON");
    expect_read(ADDR_FORCE_ON, 32'(8'hA5 & PRESENT), '1, OKAY, "FORCE_ON");
    wait_cycles(10);
    read_status(status);
    if (status[15:0] !== {8'hA5 & PRESENT, 8'h00}) fail($sformatf("STATUS %h with FORCE_ON A5, expected %h00", status, 8'hA5 & PRESENT));
    expect_write(ADDR_FORCE_ON, 32'h0000_00C0, OKAY, "FORCE_ON");
    expect_read(ADDR_FORCE_ON, 32'(8'hC0 & PRESENT), '1, OKAY, "FORCE_ON of absent partitions");
    expect_write(ADDR_HOLDOFF, 32'hFFFF_FF3C, OKAY, "HOLDOFF");
    expect_read(ADDR_HOLDOFF, 32'h0000_003C, 32'hFF, OKAY, "HOLDOFF");

    // pipelined transfers, each seeing the one before
    ahb_list.delete();
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_0011));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_HOLDOFF, 1'b1, 32'h0000_0007));
    ahb_list.push_back(ahb_item(ADDR_HOLDOFF, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_ID, 1'b1, 32'h0));
    ahb_list.push_back(ahb_item(ADDR_ID, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_0022, 3'd0));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_STATUS, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_RETIRED, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(12'h014, 1'b0, 32'd0));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_0033, 3'd2, 2'b00));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_0044, 3'd2, 2'b01));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_0055, 3'd2, 2'b10, 1'b0));
    ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b0, 32'd0));
    ahb_run();
    begin
      logic expected_resp[15];
      logic [31:0] expected_data[15];
      logic [31:0] care[15];
      expected_resp = '{OKAY, OKAY, OKAY, OKAY, ERROR, OKAY, ERROR, OKAY, OKAY, OKAY, ERROR, OKAY, OKAY, OKAY, OKAY};
      expected_data = '{0, 32'h11, 0, 32'h07, 0, ID_VALUE, 0, 32'h11, 32'h1100, 0, 0, 0, 0, 0, 32'h11};
      care = '{0, '1, 0, 32'hFF, 0, '1, 0, '1, 32'hFFFF, '1, 0, 0, 0, 0, '1};
      foreach (expected_resp[i]) begin
        if (ahb_list[i].resp !== expected_resp[i]) fail($sformatf("pipelined transfer %0d to %h ended %b, expected %b", i, ahb_list[i].addr, ahb_list[i].resp, expected_resp[i]));
        else if (((ahb_list[i].rdata ^ expected_data[i]) & care[i]) !== 32'd0) fail($sformatf("pipelined read %0d of %h gave %h, expected %h", i, ahb_list[i].addr, ahb_list[i].rdata, expected_data[i]));
      end
    end

    // unmapped addresses, sizes, alignment and read-only registers
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h100, 12'h204, 12'h404, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'd0, 32'd0, ERROR, "unmapped");
      expect_write(unmapped[i], 32'hFFFF_FFFF, ERROR, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_list.delete();
      ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b1, 32'h0000_00EE, 3'(size)));
      ahb_list.push_back(ahb_item(ADDR_FORCE_ON, 1'b0, 32'd0, 3'(size)));
      ahb_list.push_back(ahb_item(ADDR_ID, 1'b0, 32'd0, 3'(size)));
      ahb_list.push_back(ahb_item(ADDR_HOLDOFF, 1'b1, 32'h0000_00EE, 3'(size)));
      ahb_run();
      foreach (ahb_list[i]) begin
        if (ahb_list[i].resp !== ERROR) fail($sformatf("size %0d access to %h ended OKAY", size, ahb_list[i].addr));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_write(ADDR_FORCE_ON + 12'(offset), 32'h0000_00EE, ERROR, "misaligned");
      expect_read(ADDR_FORCE_ON + 12'(offset), 32'd0, 32'd0, ERROR, "misaligned");
      expect_read(ADDR_ID + 12'(offset), 32'd0, 32'd0, ERROR, "misaligned");
      expect_write(ADDR_HOLDOFF + 12'(offset), 32'h0000_00EE, ERROR, "misaligned");
    end
    expect_write(ADDR_ID, 32'h0, ERROR, "ID is read-only");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, ERROR, "STATUS is read-only");
    expect_write(ADDR_RETIRED, 32'h1234_5678, ERROR, "RETIRED is read-only");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID after writes");
    expect_read(ADDR_FORCE_ON, 32'h0000_0011, '1, OKAY, "FORCE_ON after refused writes");
    expect_read(ADDR_HOLDOFF, 32'h0000_0007, 32'hFF, OKAY, "HOLDOFF after refused writes");
    expect_read(ADDR_RETIRED, 32'd0, '1, OKAY, "RETIRED after refused write");

    // RETIRED counts each partition's completions, NOPs too, and not dropped operations
    expect_write(ADDR_FORCE_ON, 32'h0000_0000, OKAY, "FORCE_ON");
    expect_write(ADDR_HOLDOFF, 32'h0000_0000, OKAY, "HOLDOFF");
    source.mask = 8'hFF;
    set_ports(100, 100, 0, 0);
    fill_slots(8'h01, 8'hFF);
    for (int i = 0; i < 12; i++) begin
      op_t op;
      op = source.noise(i % 3 == 0 ? OP_NOP : 4'($urandom_range(15, 7)));
      op.quad_mask = (i % 4 == 3) ? 8'h00 : 8'($urandom);
      enqueue(op);
    end
    wait_idle("RETIRED");
    check_retired("RETIRED");

    // STATUS while a DERIV chain runs on quads 0 to 3
    base = ops_accepted;
    for (int i = 0; i < 30; i++) begin
      op_t op;
      op = arith_op(OP_DERIV, 8'h0F, 3'd0, 5'(i % 2 == 0 ? 10 : 11), {1'b0, 5'(i % 2 == 0 ? 11 : 10)}, 6'd1, 6'd2);
      enqueue(op);
    end
    wait (ops_accepted >= base + 12);
    read_status(status);
    if (status[15:0] !== 16'h0F0F) fail($sformatf("STATUS %h during a chain on quads 0 to 3, expected 0F0F", status));
    ahb_read(ADDR_RETIRED, previous, resp);
    if (resp !== OKAY || previous > 32'(retired_expected)) fail($sformatf("RETIRED %h mid-chain, beyond the %0d accepted", previous, retired_expected));
    wait_idle("STATUS");
    check_retired("STATUS");
    check_slots(8'h01, 8'hFF, 31);
    wait_idle("AHB read-back");
  endtask

  // Reset handshake

  // Queue an FMA on immediates and an EXPORT of its result, on every partition
  function automatic void enqueue_probe();
    op_t op;
    logic [2:0] slot;
    logic [4:0] dst;
    slot = 3'($urandom_range(7));
    dst = 5'($urandom_range(31));
    op = arith_op(OP_FMA, 8'hFF, slot, dst, 6'h20, 6'h20, 6'h20);
    op.imm = random_normal(110, 140);
    enqueue(op);
    enqueue(export_op(8'hFF, slot, dst));
  endfunction

  // Offer the probe from the first edge at which op_ready is high, once the
  // core reset has cleared the model, and wait for its beats
  task automatic run_probe(string what);
    int count;
    wait (model_was_reset);
    enqueue_probe();
    count = 0;
    while ((op_queue.size() != 0 || op_valid || pending_beats() != 0) && count < 600) begin
      @(posedge core_clk);
      count++;
    end
    if (op_queue.size() != 0 || op_valid) fail($sformatf("%s: operations not accepted, op_ready %b", what, op_ready));
    else if (pending_beats() != 0) fail($sformatf("%s: %0d export beats of the accepted operations never came", what, pending_beats()));
  endtask

  // Write FORCE_ON with the address phase offered while ahb_hreadyout is
  // low, so that the first edge with ahb_hreadyout high takes it
  // The port must be idle from the fifth edge after the pin fell, and an
  // earlier offer could still be taken and lost by the reset.
  task automatic write_at_ready(logic [31:0] data, string what, output logic resp, output realtime taken);
    wait (fab_pin_edges >= 5);
    if (ahb_hreadyout !== 1'b0) fail($sformatf("%s: ahb_hreadyout %b five edges after the fabric reset pin fell", what, ahb_hreadyout));
    ahb_write(ADDR_FORCE_ON, data, resp);
    taken = hreadyout_rise + fab_period;
  endtask

  // FORCE_ON reads back and the core uses it
  task automatic check_force_on(logic [31:0] data, string what);
    logic [31:0] status;
    expect_read(ADDR_FORCE_ON, data & 32'(PRESENT), '1, OKAY, {what, ": FORCE_ON"});
    wait_cycles(30);
    read_status(status);
    if (status[15:0] !== {data[7:0] & PRESENT, 8'h00}) fail($sformatf("%s: STATUS %h, expected %h00 from FORCE_ON %h", what, status, data[7:0] & PRESENT, data[7:0]));
  endtask

  // One power-up, with the probe and a FORCE_ON write offered at the first ready edges
  // The write may end with ERROR only if the slave took it while the core
  // was still in reset, and then it must change nothing.
  task automatic power_up_case(bit fabric_first, bit deposit, logic [9:0] state, string what, output bit refused);
    logic resp;
    realtime taken;
    power_up_pulse(fabric_first, deposit, state);
    fork
      run_probe(what);
      write_at_ready(32'h39, what, resp, taken);
    join
    refused = resp === ERROR && taken < op_ready_rise;
    if (refused) begin
      expect_read(ADDR_FORCE_ON, 32'd0, '1, OKAY, {what, ": FORCE_ON after a write refused in the core reset"});
      expect_write(ADDR_FORCE_ON, 32'h39, OKAY, {what, ": FORCE_ON written again"});
    end else if (resp !== OKAY) begin
      fail($sformatf("%s: FORCE_ON write taken at %0.3f ns ended with hresp %b, op_ready rose at %0.3f ns", what, taken, resp, op_ready_rise));
    end
    check_force_on(32'h39, what);
    wait (!core_window && !fab_window);
  endtask

  // Pin pulses that lead into a power-up, when the start state can't be deposited
  task automatic lead_in(logic [4:0] pattern);
    if (pattern[1]) pulse_fabric_reset(1);
    if (pattern[0]) pulse_core_reset(1);
    wait_cycles(1 + 2 * int'(pattern[4:2]));
  endtask

  function automatic string pin_name(bit fabric);
    if (fabric) return "fabric";
    return "core";
  endfunction

  function automatic int power_up_cases();
    return DEPOSITS ? 2048 : 64;
  endfunction

  // Power-up with one-edge pins from every start state of the handshake
  // Without deposits the handshake starts from what lead-in pulses leave in it.
  task automatic test_power_up();
    int failed;
    int refused;
    int cases;
    int earlier_errors;
    string what;
    ready_watch = 1'b1;
    failed = 0;
    refused = 0;
    cases = power_up_cases();
    if (DEPOSITS) $display("power-up: %0d cases, start states deposited", cases);
    else $display("power-up: %0d cases, start states from lead-in pulses", cases);
    for (int index = 0; index < cases; index++) begin
      logic [9:0] state;
      bit fabric_first;
      bit write_refused;
      int phase;
      state = 10'(index >> 1);
      fabric_first = index[0];
      phase = (index >> 1) % 6;
      if (DEPOSITS) what = $sformatf("power-up from state %b", state);
      else what = $sformatf("power-up after lead-in %b", state[4:0]);
      what = $sformatf("%s, %s pin released first, phase %0d", what, pin_name(fabric_first), phase);
      earlier_errors = errors;
      set_fab_phase(phase_offset(phase));
      if (!DEPOSITS) lead_in(state[4:0]);
      power_up_case(fabric_first, DEPOSITS, state, what, write_refused);
      if (write_refused) refused++;
      if (errors != earlier_errors) begin
        failed++;
        $display("CASE FAIL %s", what);
      end
      if (index % 128 == 127 || index == cases - 1) $display("power-up: %0d of %0d cases run, %0d failed, %0d first writes refused in the core reset, cycle %0d", index + 1, cases, failed, refused, cycle);
    end
    ready_watch = 1'b0;
  endtask

  // Two one-edge pulses of one pin at every gap, each followed by work at the first ready edge
  task automatic test_reset_pairs();
    int failed;
    int total_failed;
    int earlier_errors;
    string what;
    ready_watch = 1'b1;
    total_failed = 0;
    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int gap = 1; gap <= 24; gap++) begin
        failed = 0;
        for (int phase = 0; phase < 6; phase++) begin
          logic resp;
          realtime taken;
          what = $sformatf("%s pin, gap %0d, phase %0d", pin_name(fabric), gap, phase);
          earlier_errors = errors;
          fresh_power_up(phase, 1'((gap + phase) % 2));

          // pulse twice, starting on either core edge of a fab_clk cycle
          @(posedge fab_clk);
          if (phase % 2 == 1) @(posedge core_clk);
          if (fabric) begin
            pulse_fabric_reset(1);
            repeat (gap - 1) @(posedge fab_clk);
            pulse_fabric_reset(1);
            write_at_ready(32'h39, what, resp, taken);
            if (resp !== OKAY) fail($sformatf("%s: FORCE_ON write taken at %0.3f ns ended with hresp %b", what, taken, resp));
            check_force_on(32'h39, what);
          end else begin
            pulse_core_reset(1);
            repeat (gap - 1) @(posedge core_clk);
            pulse_core_reset(1);
            run_probe(what);
          end
          wait (!core_window && !fab_window);

          if (errors != earlier_errors) begin
            failed++;
            $display("CASE FAIL %s", what);
          end
        end
        $display("reset pairs: %s pin, gap %0d: %0d of 6 phases failed, cycle %0d", pin_name(fabric), gap, failed, cycle);
        total_failed += failed;
      end
    end
    $display("reset pairs: %0d of 288 cases failed", total_failed);
    ready_watch = 1'b0;
  endtask

  // Test selection
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    ahb_drive_idle();
    ahb_hwdata = 32'd0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(QUADS);
    source = new();
    case (test_name)
      "workload", "two_quad": limit_cycles = 12000;
      "idle": limit_cycles = 4000;
      "power_up": limit_cycles = 1000 * power_up_cases();
      "reset_pairs": limit_cycles = 150000;
      "core_reset": limit_cycles = 20000 + 150000;
      "fabric_reset": limit_cycles = 20000 + 1000 * power_up_cases();
      default: limit_cycles = 20000;
    endcase
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    apply_resets();
    $display("reset done at cycle %0d", cycle);
    case (test_name)
      "workload": test_stream(8'hFF, 1'b1);
      "two_quad": test_stream(8'h21, 1'b0);
      "idle": test_idle();
      "random": test_random();
      "deriv_lod": test_deriv_lod();
      "backpressure": test_backpressure();
      "latency": test_latency();
      "attr_order": test_attr_order();
      "gating": test_gating();
      "core_reset": begin
        test_reset_pairs();
        last_progress = cycle;
        test_core_reset();
      end
      "fabric_reset": begin
        test_fabric_reset();
        test_power_up();
      end
      "ahb": test_ahb();
      "power_up": test_power_up();
      "reset_pairs": test_reset_pairs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending_beats() != 0) fail($sformatf("%0d beats never arrived", pending_beats()));
    $display("%0d operations, %0d export beats, %0d LOD beats, %0d cycles", ops_accepted, beats_taken, lods_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
