// Castro-QLG partition testbench

`timescale 1ns/1ps

module qlg_quad_tb;
  import qlg_tb_pkg::*;
  import qlg_model_pkg::qlg_model;
  import qlg_model_pkg::export_beat_t;

  localparam logic [2:0] QUAD_ID = 3'd5;
  localparam logic [7:0] OWN = 8'h20;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic [2:0] cfg_quad_id;
  logic op_valid;
  logic [95:0] op_data;
  logic op_credit;
  logic attr_valid;
  logic [127:0] attr_data;
  logic attr_credit;
  logic exp_valid;
  logic [2:0] exp_slot;
  logic [3:0] exp_target;
  logic [3:0] exp_mask;
  logic [127:0] exp_data;
  logic exp_credit;
  logic lod_valid;
  logic [63:0] lod_data;
  logic lod_credit;
  logic stat_busy;
  logic stat_retired;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  qlg_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_quad_id(cfg_quad_id),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_credit(op_credit),
    .attr_valid(attr_valid),
    .attr_data(attr_data),
    .attr_credit(attr_credit),
    .exp_valid(exp_valid),
    .exp_slot(exp_slot),
    .exp_target(exp_target),
    .exp_mask(exp_mask),
    .exp_data(exp_data),
    .exp_credit(exp_credit),
    .lod_valid(lod_valid),
    .lod_data(lod_data),
    .lod_credit(lod_credit),
    .stat_busy(stat_busy),
    .stat_retired(stat_retired),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real core_period = 1.25;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Bench state
  qlg_model model;
  qlg_op_source source;
  string test_name = "random";
  int seed = 1;
  longint cycle = 0;
  longint limit_cycles = 20000;
  int errors = 0;
  bit started = 1'b0;
  bit trace = 1'b0;
  bit in_reset = 1'b1;
  int reset_left = 6;
  op_t after_reset[$];

  op_t op_queue[$];
  logic [127:0] attr_queue[$];
  int op_credits = 8;
  int attr_credits = 4;
  int exp_held = 0;
  int lod_held = 0;
  longint exp_return[$];
  longint lod_return[$];
  int credit_delay_low = 1;
  int credit_delay_high = 6;
  int op_gap_pct = 0;
  int attr_gap_pct = 0;
  bit op_enable = 1'b1;

  // completion tracking
  int ops_sent = 0;
  int ops_retired = 0;
  int beats_sent = 0;
  int attr_freed = 0;
  longint send_cycle[$];
  longint retire_cycle[$];
  longint exp_owed_since[$];
  longint lod_owed_since[$];
  longint idle_since = 0;
  int history_sent[16];
  bit history_busy[16];
  int beats_taken = 0;
  int lods_taken = 0;
  longint last_progress = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Queue an operation for this partition; ATTR beats go to the attribute queue
  function automatic void enqueue(op_t op);
    logic [127:0] data;
    op.quad_mask = op.quad_mask | OWN;
    if (op.op_class == OP_ATTR) begin
      data = source.beat_for(op);
      model.push_attr(QUAD_ID, data);
      attr_queue.push_back(data);
    end
    op_queue.push_back(op);
  endfunction

  function automatic void enqueue_attr(op_t op, logic [127:0] data);
    op.op_class = OP_ATTR;
    op.quad_mask = op.quad_mask | OWN;
    model.push_attr(QUAD_ID, data);
    attr_queue.push_back(data);
    op_queue.push_back(op);
  endfunction

  function automatic void enqueue_list(op_list_t ops);
    foreach (ops[i]) enqueue(ops[i]);
  endfunction

  // The model sees only this partition's bit of the mask
  function automatic void send_op();
    op_t op;
    op_t own;
    int exports_before;
    int lods_before;
    op = op_queue.pop_front();
    own = op;
    own.quad_mask = OWN;
    exports_before = model.export_pending(QUAD_ID);
    lods_before = model.lod_pending(QUAD_ID);
    model.apply(own);
    if (model.export_pending(QUAD_ID) > exports_before) exp_owed_since.push_back(cycle);
    if (model.lod_pending(QUAD_ID) > lods_before) lod_owed_since.push_back(cycle);
    op_valid = 1'b1;
    op_data = 96'(op);
    op_credits--;
    ops_sent++;
    send_cycle.push_back(cycle);
  endfunction

  function automatic void clear_state();
    model.core_reset();
    source.forget();
    op_queue.delete();
    attr_queue.delete();
    op_credits = 8;
    attr_credits = 4;
    exp_held = 0;
    lod_held = 0;
    exp_return.delete();
    lod_return.delete();
    exp_owed_since.delete();
    lod_owed_since.delete();
    ops_sent = 0;
    ops_retired = 0;
    beats_sent = 0;
    attr_freed = 0;
    for (int i = 0; i < 16; i++) begin
      history_sent[i] = 0;
      history_busy[i] = 1'b0;
    end
    foreach (after_reset[i]) enqueue(after_reset[i]);
    after_reset.delete();
  endfunction

  // Outputs of the partition after the edge just passed
  function automatic void observe();
    export_beat_t beat;
    string message;

    // the reset pin as the edge just passed saw it
    if (core_rst_n === 1'b0 && !in_reset) clear_state();
    in_reset = core_rst_n === 1'b0;
    if (in_reset) begin
      if ({op_credit, attr_credit, exp_valid, lod_valid, stat_busy, stat_retired} !== 6'd0) begin
        fail($sformatf("outputs active in reset: op_credit %b attr_credit %b exp_valid %b lod_valid %b stat_busy %b stat_retired %b", op_credit, attr_credit, exp_valid, lod_valid, stat_busy, stat_retired));
      end
      return;
    end

    if ($isunknown({op_credit, attr_credit, exp_valid, lod_valid, stat_busy, stat_retired})) begin
      fail($sformatf("unknown control output: op_credit %b attr_credit %b exp_valid %b lod_valid %b stat_busy %b stat_retired %b", op_credit, attr_credit, exp_valid, lod_valid, stat_busy, stat_retired));
      return;
    end

    // credits never exceed the queue sizes
    if (op_credit) begin
      op_credits++;
      if (op_credits > 8) fail("op_credit returned more entries than the op queue holds");
    end
    if (attr_credit) begin
      attr_credits++;
      attr_freed++;
      if (attr_credits > 4) fail("attr_credit returned more entries than the attribute FIFO holds");
    end

    // beats are sent only on credits
    if (exp_valid) begin
      exp_held++;
      if (exp_held > 2) fail("export beat sent without an export credit");
      beat = {QUAD_ID, exp_slot, exp_target, exp_mask, exp_data};
      if (!model.check_export(beat, message)) fail(message);
      if (exp_owed_since.size() > 0) void'(exp_owed_since.pop_front());
      exp_return.push_back(cycle + longint'($urandom_range(credit_delay_high, credit_delay_low)));
      beats_taken++;
      last_progress = cycle;
    end
    if (lod_valid) begin
      lod_held++;
      if (lod_held > 2) fail("LOD beat sent without an LOD credit");
      if (lod_data[63:30] !== 34'd0) fail($sformatf("LOD beat %h has nonzero bits 63:30", lod_data));
      if (!model.check_lod(lod_data, message)) fail(message);
      if (lod_owed_since.size() > 0) void'(lod_owed_since.pop_front());
      lod_return.push_back(cycle + longint'($urandom_range(credit_delay_high, credit_delay_low)));
      lods_taken++;
      last_progress = cycle;
    end

    if (stat_retired) begin
      ops_retired++;
      retire_cycle.push_back(cycle);
      last_progress = cycle;
      if (ops_retired > ops_sent) fail("stat_retired pulsed with no operation outstanding");
    end

    // stat_busy: set while work sent four cycles ago is inside, clear three cycles after the last
    if (cycle >= 16) begin
      check_busy();
    end
    history_busy[cycle % 16] = stat_busy;
  endfunction

  function automatic void check_busy();
    bit must_be_busy;
    bit work_inside;
    must_be_busy = history_sent[(cycle - 5) % 16] > ops_retired;
    if (exp_owed_since.size() > 0 && exp_owed_since[0] <= cycle - 5) must_be_busy = 1'b1;
    if (lod_owed_since.size() > 0 && lod_owed_since[0] <= cycle - 5) must_be_busy = 1'b1;
    if (started && must_be_busy && !history_busy[(cycle - 1) % 16]) fail("stat_busy low while an operation or beat is inside the partition");
    work_inside = ops_sent > ops_retired || exp_owed_since.size() > 0 || lod_owed_since.size() > 0 || beats_sent > attr_freed || op_valid;
    if (work_inside) idle_since = cycle;
    if (started && !work_inside && cycle - idle_since >= 3 && stat_busy) fail("stat_busy high with nothing inside the partition");
  endfunction

  // Inputs for the coming edge; an operation may be offered as the reset is released
  function automatic void drive();
    if (reset_left > 0) begin
      core_rst_n = 1'b0;
      reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end

    op_valid = 1'b0;
    op_data = {$urandom, $urandom, $urandom};
    if (core_rst_n && op_enable && op_credits > 0 && op_queue.size() > 0 && $urandom_range(99) >= op_gap_pct) send_op();

    attr_valid = 1'b0;
    attr_data = {$urandom, $urandom, $urandom, $urandom};
    if (core_rst_n && attr_credits > 0 && attr_queue.size() > 0 && $urandom_range(99) >= attr_gap_pct) begin
      attr_valid = 1'b1;
      attr_data = attr_queue.pop_front();
      attr_credits--;
      beats_sent++;
    end

    // one credit pulse per cycle on each port
    exp_credit = 1'b0;
    if (exp_return.size() > 0 && exp_return[0] <= cycle) begin
      void'(exp_return.pop_front());
      exp_credit = 1'b1;
      exp_held--;
    end
    lod_credit = 1'b0;
    if (lod_return.size() > 0 && lod_return[0] <= cycle) begin
      void'(lod_return.pop_front());
      lod_credit = 1'b1;
      lod_held--;
    end
    history_sent[cycle % 16] = ops_sent;
  endfunction

  function automatic void tick();
    cycle++;
    observe();
    drive();
    if (trace) $display("%0d rst %b op %b/%0d credit %b attr %b/%b exp %b lod %b busy %b retired %b sent %0d done %0d", cycle, core_rst_n, op_valid, op_data[95:92], op_credit, attr_valid, attr_credit, exp_valid, lod_valid, stat_busy, stat_retired, ops_sent, ops_retired);
    if (cycle > limit_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end
    if (started && !in_reset && (ops_sent > ops_retired || op_queue.size() > 0 || exp_owed_since.size() > 0 || lod_owed_since.size() > 0) && cycle - last_progress > 2000) begin
      fail($sformatf("no progress for 2000 cycles: %0d queued, %0d sent, %0d retired", op_queue.size(), ops_sent, ops_retired));
      last_progress = cycle;
    end
  endfunction

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    attr_valid = 1'b0;
    attr_data = '0;
    exp_credit = 1'b0;
    lod_credit = 1'b0;
    #0.01;
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      tick();
    end
  end

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Synchronous reset for a number of edges; after_reset is offered from the first cycle after it
  task automatic reset_for(int edges);
    reset_left = edges;
    wait (in_reset);
    wait (!in_reset);
    last_progress = cycle;
  endtask

  task automatic wait_idle(string what);
    longint start;
    start = cycle;
    while (op_queue.size() > 0 || ops_sent > ops_retired || exp_owed_since.size() > 0 || lod_owed_since.size() > 0 || exp_return.size() > 0 || lod_return.size() > 0 || attr_queue.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: not idle (%0d queued, %0d sent, %0d retired, %0d beats owed)", what, op_queue.size(), ops_sent, ops_retired, exp_owed_since.size() + lod_owed_since.size()));
        return;
      end
    end
    wait_cycles(8);
    if (stat_busy !== 1'b0) fail($sformatf("%s: stat_busy still high when idle", what));
    if (op_credits != 8 || attr_credits != 4) fail($sformatf("%s: %0d op credits and %0d attribute credits when idle", what, op_credits, attr_credits));
  endtask

  task automatic fill_slots(logic [7:0] slot_set);
    for (int s = 0; s < 8; s++) begin
      if (slot_set[s]) enqueue_list(source.fill_slot(3'(s), OWN));
    end
  endtask

  function automatic op_t export_op(logic [2:0] slot, logic [4:0] register_index);
    op_t op;
    op = source.noise(OP_EXPORT);
    op.slot = slot;
    op.src_a[4:0] = register_index;
    return op;
  endfunction

  function automatic op_t mask_op(logic [2:0] slot, logic [31:0] helpers);
    op_t op;
    op = source.noise(OP_MASK);
    op.slot = slot;
    op.imm = helpers;
    return op;
  endfunction

  function automatic op_t arith_op(logic [3:0] op_class, logic [2:0] slot, logic [4:0] dst, logic [5:0] src_a, logic [5:0] src_b, logic [5:0] src_c);
    op_t op;
    op = source.noise(op_class);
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

  task automatic check_slots(logic [7:0] slot_set);
    for (int s = 0; s < 8; s++) begin
      if (!slot_set[s]) continue;
      enqueue(mask_op(3'(s), 32'd0));
      for (int r = 0; r < 32; r++) begin
        while (op_queue.size() >= 8) @(posedge core_clk);
        enqueue(export_op(3'(s), 5'(r)));
      end
    end
  endtask

  task automatic feed(int count);
    for (int i = 0; i < count; i++) begin
      while (op_queue.size() >= 6) @(posedge core_clk);
      enqueue(source.next());
    end
  endtask

  task automatic expect_span(string what, longint times[$], int first, int last, int expected);
    longint span;
    span = times[last] - times[first];
    $display("%s: %0d operations in %0d cycles (expected %0d)", what, last - first, span, expected);
    if (span != longint'(expected)) fail($sformatf("%s: operations %0d to %0d over %0d cycles, expected %0d", what, first, last, span, expected));
  endtask

  // Tests

  // Full-load FMA for stream position index
  // The top row reads every bank but (2 * index) mod 4 and the result goes to
  // the bank after that one. With one issue every two cycles, the rows written
  // at edges 9 and 10 then land in the one bank that those edges leave unread,
  // so every bank is read or written at every edge.
  function automatic op_t full_load_op(int index);
    op_t op;
    int spare;
    int banks[$];
    spare = (2 * index) % 4;
    banks = '{(spare + 1) % 4, (spare + 2) % 4, (spare + 3) % 4};
    banks.shuffle();
    op = source.noise(OP_FMA);
    op.src_a = {1'b0, source.pick_register(op.slot, banks[0], 1'b1, 1'b1)};
    op.src_b = {1'b0, 5'(28 + banks[1])};
    op.src_c = {1'b0, source.pick_register(op.slot, banks[2], 1'b1, 1'b1)};
    op.mod_a = {1'($urandom_range(1)), 1'b0};
    op.mod_b = 2'b00;
    op.mod_c = {1'($urandom_range(1)), 1'b0};
    op.sat = 1'b0;
    op.dst = source.pick_register(op.slot, (spare + 1) % 4, 1'b1, 1'b1);
    source.remember(op);
    return op;
  endfunction

  task automatic feed_list(op_t ops[$]);
    foreach (ops[i]) begin
      while (op_queue.size() >= 6) @(posedge core_clk);
      enqueue(ops[i]);
    end
  endtask

  // Fill every register of the slots from attribute beats
  task automatic fill_from_beats(logic [7:0] slot_set);
    op_t op;
    for (int s = 0; s < 8; s++) begin
      if (!slot_set[s]) continue;
      for (int r = 0; r < 32; r++) begin
        op = source.noise(OP_ATTR);
        op.slot = 3'(s);
        op.dst = 5'(r);
        while (op_queue.size() >= 6) @(posedge core_clk);
        enqueue(op);
      end
    end
  endtask

  // Bank reads and writes of back-to-back operations, edge by edge
  // Operation k of the run reads its rows at edges 2k and 2k + 1 and writes
  // them at 2k + 9 and 2k + 10. Only the edges that the run both reads and
  // writes are counted.
  function automatic void check_bank_load(string what, op_t ops[$], int first, int count);
    logic [3:0] read_at[];
    logic [3:0] write_at[];
    logic [5:0] sources[3];
    int reads[4];
    int writes[4];
    int idle[4];
    int edges;
    op_t op;
    read_at = new[2 * count + 10];
    write_at = new[2 * count + 10];
    foreach (read_at[e]) begin
      read_at[e] = 4'd0;
      write_at[e] = 4'd0;
    end

    // mark the banks of each row
    for (int k = 0; k < count; k++) begin
      op = ops[first + k];
      sources = '{op.src_a, op.src_b, op.src_c};
      for (int row = 0; row < 2; row++) begin
        foreach (sources[i]) begin
          if (!sources[i][5]) read_at[2 * k + row][(sources[i][1:0] + row) % 4] = 1'b1;
        end
        if (writes_register(op)) write_at[2 * k + 9 + row][(op.dst[1:0] + row) % 4] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = i + 1; j < 3; j++) begin
          if (!sources[i][5] && !sources[j][5] && sources[i] != sources[j] && sources[i][1:0] == sources[j][1:0]) begin
            fail($sformatf("%s: operation %0d reads one bank twice and costs the collector a cycle", what, first + k));
          end
        end
      end
    end

    // count each bank's accesses
    edges = 2 * count - 10;
    for (int bank = 0; bank < 4; bank++) begin
      reads[bank] = 0;
      writes[bank] = 0;
      idle[bank] = 0;
      for (int e = 10; e < 2 * count; e++) begin
        reads[bank] += int'(read_at[e][bank]);
        writes[bank] += int'(write_at[e][bank]);
        idle[bank] += int'(!read_at[e][bank] && !write_at[e][bank]);
      end
      $display("%s: bank %0d reads %0.3f and writes %0.3f per cycle, idle in %0d of %0d cycles", what, bank, real'(reads[bank]) / edges, real'(writes[bank]) / edges, idle[bank], edges);
    end
    $display("%s: %0.3f bank reads and %0.3f bank writes per cycle", what, real'(reads.sum()) / edges, real'(writes.sum()) / edges);

    // three reads and one write at every edge, in four different banks
    for (int e = 10; e < 2 * count; e++) begin
      if (!$onehot(write_at[e]) || $countones(read_at[e]) != 3 || (read_at[e] | write_at[e]) != 4'hF) begin
        fail($sformatf("%s: edge %0d of the run reads banks %b and writes %b", what, e, read_at[e], write_at[e]));
      end
    end
  endfunction

  // Sustained FMA stream at full load
  // Sign-off takes its activity from this whole run, so the fill and the
  // read-back are kept short beside the stream.
  task automatic test_workload();
    int lead;
    int count;
    int base;
    op_t ops[$];
    real from_ns;
    source.bounded = 1'b1;
    source.no_stall = 1'b1;
    source.slots = 8'h0F;
    credit_delay_low = 1;
    credit_delay_high = 2;
    fill_from_beats(8'h0F);
    wait_idle("workload fill");

    // build the stream, then send it
    lead = 20;
    count = 6000;
    base = $urandom_range(1);
    for (int i = 0; i < lead + count + 20; i++) ops.push_back(full_load_op(base + i));
    send_cycle.delete();
    retire_cycle.delete();
    fork
      feed_list(ops);
    join_none
    wait (send_cycle.size() > lead);
    from_ns = $realtime;
    wait (send_cycle.size() > lead + count);
    expect_span("workload", send_cycle, lead, lead + count, 2 * count);
    $display("FIGURE power_from_ns %0.3f", from_ns);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    wait_idle("workload");
    expect_span("workload, completed", retire_cycle, lead, lead + count, 2 * count);
    $display("workload: %0.3f FMAs per cycle", 4.0 * count / real'(retire_cycle[lead + count] - retire_cycle[lead]));
    check_bank_load("workload", ops, lead, count);

    // read back the results
    source.bounded = 1'b0;
    check_slots(8'h0F);
  endtask

  task automatic test_random(int style);
    source.weight = '{34, 12, 8, 10, 16, 8, 3, 3};
    source.conflict_pct = 45;
    source.near_pct = 45;
    source.mask = OWN;
    source.mask_random_pct = 50;
    source.slots = 8'h0F;
    fill_slots(8'h0F);
    if (style == 1) begin
      // slow credits and gaps on every input
      credit_delay_low = 4;
      credit_delay_high = 40;
      op_gap_pct = 30;
      attr_gap_pct = 50;
    end
    feed(600);
    if (style == 1) begin
      credit_delay_low = 1;
      credit_delay_high = 3;
      op_gap_pct = 0;
      attr_gap_pct = 0;
    end
    feed(300);

    // DERIVs among one-cycle operations and bank conflicts
    source.weight = '{30, 30, 6, 8, 4, 10, 8, 4};
    source.conflict_pct = 60;
    source.near_pct = 25;
    feed(600);
    wait_idle("random");
    check_slots(8'h0F);
    wait_idle("random read-back");
  endtask

  function automatic op_t chain_op(logic [3:0] op_class, logic [2:0] slot, logic [4:0] dst, logic [4:0] source_register);
    op_t op;
    op = arith_op(op_class, slot, dst, {1'b0, source_register}, {1'b0, 5'(24 + (source_register + 1) % 4)}, {1'b0, 5'(28 + (source_register + 2) % 4)});
    op.mod_b = 2'b01;
    op.sat = 1'b1;
    op.deriv = 2'($urandom);
    return op;
  endfunction

  // Time a phase by the sends (credits return at issue) and by the completions
  // A mix of classes completes at different latencies, so only its sends are timed.
  task automatic timed_phase(string what, op_t ops[$], int first, int last, int expected, bit one_class = 1'b1);
    wait_idle(what);
    send_cycle.delete();
    retire_cycle.delete();
    foreach (ops[i]) enqueue(ops[i]);
    wait_idle(what);
    expect_span({what, ", sent"}, send_cycle, first, last, expected);
    if (one_class) expect_span({what, ", completed"}, retire_cycle, first, last, expected);
  endtask

  task automatic test_rate();
    op_t ops[$];
    op_t op;
    fill_slots(8'h03);

    ops.delete();
    for (int i = 0; i < 30; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 16), i == 0 ? 5'd20 : ops[i - 1].dst));
    timed_phase("FMA chain", ops, 12, 28, 160);

    ops.delete();
    for (int i = 0; i < 60; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 20), i < 5 ? 5'(20 + i) : ops[i - 5].dst));
    timed_phase("FMA distance 5", ops, 20, 58, 76);

    ops.delete();
    for (int i = 0; i < 60; i++) ops.push_back(chain_op(OP_FMA, 3'd0, 5'(i % 20), i < 4 ? 5'(20 + i) : ops[i - 4].dst));
    timed_phase("FMA distance 4", ops, 20, 52, 80);

    ops.delete();
    for (int i = 0; i < 24; i++) begin
      op = chain_op(OP_DERIV, 3'd1, 5'(i % 16), i == 0 ? 5'd20 : ops[i - 1].dst);
      op.sat = 1'b0;
      ops.push_back(op);
    end
    timed_phase("DERIV chain", ops, 12, 22, 120);

    ops.delete();
    for (int i = 0; i < 60; i++) ops.push_back(chain_op(OP_DERIV, 3'd1, 5'(i % 20), i < 5 ? 5'(20 + i) : ops[i - 5].dst));
    timed_phase("DERIV distance 5", ops, 20, 50, 72);

    ops.delete();
    for (int i = 0; i < 60; i++) ops.push_back(chain_op(OP_DERIV, 3'd1, 5'(i % 20), i < 6 ? 5'(20 + i) : ops[i - 6].dst));
    timed_phase("DERIV distance 6", ops, 20, 58, 76);

    ops.delete();
    for (int i = 0; i < 70; i++) begin
      logic [4:0] read_register;
      read_register = 5'(20 + i % 4);
      if (i >= 7 && ops[i - 7].op_class == OP_DERIV) read_register = ops[i - 7].dst;
      else if (i >= 5 && ops[i - 5].op_class == OP_FMA) read_register = ops[i - 5].dst;
      ops.push_back(chain_op(($urandom_range(99) < 45) ? OP_DERIV : OP_FMA, 3'd1, 5'(i % 20), read_register));
    end
    timed_phase("FMA and DERIV at distances 5 and 7", ops, 20, 68, 96, 1'b0);

    // each DERIV followed at once by a write to the bank of one of its rows
    ops.delete();
    for (int i = 0; i < 64; i++) begin
      op = arith_op(OP_DERIV, 3'd1, 5'(8 * ((i / 2) % 4)), 6'd9, 6'd2, 6'd7);
      op.deriv = 2'($urandom);
      if (i % 2 == 1) begin
        op.op_class = (i % 8 == 7) ? OP_ATTR : OP_FMA;
        op.dst = 5'(8 * ((i / 2) % 4) + 4 + (i / 16) % 2);
      end
      ops.push_back(op);
    end
    timed_phase("DERIV then a write to its bank", ops, 20, 62, 84, 1'b0);

    // a write into a DERIV bank that issues late defers nothing
    timed_phase("DERIV, late write to its bank, reader", source.late_writer_chain(3'd1, OWN, 12), 16, 44, 168);

    // a write sent after a DERIV has issued: the reader of the DERIV completes
    // at most 11 cycles after it (read at the edge after the DERIV's write)
    for (int gap = 2; gap < 8; gap++) begin
      for (int bank_kind = 0; bank_kind < 3; bank_kind++) begin
        op_list_t ops;
        ops = source.late_write_case(3'd1, OWN, bank_kind);
        wait_idle("late write");
        retire_cycle.delete();
        enqueue(ops[0]);
        wait_cycles(gap);
        enqueue(ops[1]);
        enqueue(ops[2]);
        wait_idle("late write");
        if (retire_cycle.size() != 3 || retire_cycle[2] - retire_cycle[0] > 11) begin
          fail($sformatf("late write to bank kind %0d after %0d cycles: the DERIV's reader completed %0d cycles after it", bank_kind, gap, retire_cycle[2] - retire_cycle[0]));
        end
      end
    end

    // a reader right behind a DERIV row that a write pushed a cycle late
    for (int i = 0; i < 96; i++) begin
      enqueue_list(source.deferral_case(3'd1, OWN, i % 4, 1'((i / 4) % 2), ((i / 8) % 2 == 1) ? OP_ATTR : OP_FMA, (i / 16) % 3, i >= 48 && i % 3 == 0, i % 6));
    end
    wait_idle("deferred DERIV rows");

    source.no_stall = 1'b1;
    source.weight = '{45, 35, 0, 20, 0, 0, 0, 0};
    source.slots = 8'h03;
    source.mask = OWN;
    source.forget();
    ops.delete();
    for (int i = 0; i < 90; i++) ops.push_back(source.next());
    timed_phase("FMA, DERIV and ATTR stream", ops, 20, 88, 136, 1'b0);
    source.no_stall = 1'b0;

    // NOP and MASK take one cycle each
    ops.delete();
    for (int i = 0; i < 40; i++) ops.push_back(i % 2 == 0 ? mask_op(3'd3, $urandom) : source.noise(OP_NOP));
    timed_phase("NOP and MASK", ops, 12, 38, 26);

    check_slots(8'h03);
    wait_idle("rate read-back");
  endtask

  task automatic test_arith();
    arith_case_list_t cases;
    op_t op;
    logic [127:0] beat_a;
    logic [127:0] beat_b;
    logic [127:0] beat_c;
    int count;
    fill_slots(8'h0F);

    // each case on one pixel, four cases an operation
    cases = arithmetic_cases();
    for (int i = 0; i < cases.size(); i += count) begin
      count = 1;
      while (count < 4 && i + count < cases.size() && cases[i + count].mod_a == cases[i].mod_a && cases[i + count].mod_b == cases[i].mod_b && cases[i + count].mod_c == cases[i].mod_c && cases[i + count].sat == cases[i].sat) count++;
      for (int p = 0; p < 4; p++) begin
        beat_a[32*p +: 32] = cases[i + p % count].a;
        beat_b[32*p +: 32] = cases[i + p % count].b;
        beat_c[32*p +: 32] = cases[i + p % count].c;
      end
      op = source.noise(OP_ATTR);
      op.slot = 3'd6;
      op.dst = 5'd0;
      enqueue_attr(op, beat_a);
      op.dst = 5'd5;
      enqueue_attr(op, beat_b);
      op.dst = 5'd10;
      enqueue_attr(op, beat_c);
      op = arith_op(OP_FMA, 3'd6, 5'd15, 6'd0, 6'd5, 6'd10);
      op.mod_a = cases[i].mod_a;
      op.mod_b = cases[i].mod_b;
      op.mod_c = cases[i].mod_c;
      op.sat = cases[i].sat;
      enqueue(op);
      enqueue(export_op(3'd6, 5'd15));
    end
    wait_idle("arithmetic cases");

    // addends that cancel the product
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        cancelling_operands(x, y, z);
        beat_a[32*p +: 32] = x;
        beat_b[32*p +: 32] = y;
        beat_c[32*p +: 32] = z;
      end
      op = source.noise(OP_ATTR);
      op.slot = 3'd6;
      op.dst = 5'd0;
      enqueue_attr(op, beat_a);
      op.dst = 5'd5;
      enqueue_attr(op, beat_b);
      op.dst = 5'd10;
      enqueue_attr(op, beat_c);
      op = arith_op(i % 4 == 3 ? OP_DERIV : OP_FMA, 3'd6, 5'd15, 6'd0, 6'd5, 6'd10);
      enqueue(op);
      enqueue(export_op(3'd6, 5'd15));
    end
    wait_idle("cancelling cases");

    // every derivative over directed quads, close values, rounding ties and cancellations
    for (int set = 0; set < 84; set++) begin
      op = source.noise(OP_ATTR);
      op.slot = 3'd7;
      op.dst = 5'd8;
      if (set < 8) enqueue_attr(op, derivative_beat(set));
      else if (set < 32) enqueue_attr(op, close_beat());
      else if (set < 64) enqueue_attr(op, tie_beat());
      else enqueue_attr(op, near_beat());
      op.dst = 5'd9;
      enqueue_attr(op, {4{32'h8000_0000}});
      for (int kind = 0; kind < 4; kind++) begin
        op = arith_op(OP_DERIV, 3'd7, 5'(12 + kind), 6'd8, 6'h20, 6'd9);
        op.imm = FLOAT_ONE;
        op.deriv = 2'(kind);
        enqueue(op);
      end
      op = arith_op(OP_LOD, 3'd7, 5'd0, 6'd8, 6'h20, 6'd9);
      op.imm = FLOAT_ONE;
      enqueue(op);
      for (int kind = 0; kind < 4; kind++) enqueue(export_op(3'd7, 5'(12 + kind)));
    end
    wait_idle("derivatives");

    // LOD beats over slots, targets and helper masks
    source.slots = 8'h0F;
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 0) enqueue(mask_op(3'($urandom_range(3)), $urandom));
      enqueue(source.make(i % 3 == 0 ? OP_DERIV : OP_LOD));
    end
    wait_idle("LOD");
    check_slots(8'h0F);
  endtask

  task automatic test_reset();
    source.weight = '{30, 10, 10, 12, 20, 10, 4, 4};
    source.mask = OWN;
    source.slots = 8'h03;
    fill_slots(8'h03);
    feed(150);

    // reset in mid-traffic, offering an operation as it ends
    source.forget();
    after_reset = source.fill_slot(3'd0, OWN);
    reset_for(6);
    fill_slots(8'h02);
    enqueue(mask_op(3'd0, 32'hFFFF_FFFF));
    feed(150);

    // a one-edge reset clears the helper masks
    source.forget();
    after_reset = source.fill_slot(3'd0, OWN);
    reset_for(1);
    fill_slots(8'h02);
    feed(100);
    wait_idle("after reset");
    check_slots(8'h03);
    wait_idle("reset read-back");
    run_deferred_resets();
  endtask

  // A reset at each of twelve successive cycles of a stream in which every
  // DERIV is followed at once by an FMA that writes the bank of one of its
  // rows, so that the resets meet DERIV rows deferred by a cycle. A row still
  // deferred at the reset is lost with it, so stat_retired does not pulse
  // for it after the reset.
  task automatic run_deferred_resets();
    op_t op;
    int base;
    for (int offset = 0; offset < 12; offset++) begin
      source.forget();
      fill_slots(8'h02);
      wait_idle("deferred rows before a reset");
      base = ops_sent;
      for (int i = 0; i < 64; i++) begin
        op = arith_op(OP_DERIV, 3'd1, 5'(8 * ((i / 2) % 4)), 6'd9, 6'd2, 6'd7);
        op.deriv = 2'($urandom);
        if (i % 2 == 1) begin
          op.op_class = OP_FMA;
          op.dst = 5'(8 * ((i / 2) % 4) + 4 + (i / 16) % 2);
        end
        enqueue(op);
      end
      wait (ops_sent >= base + 24);
      wait_cycles(offset);
      reset_for(2);
      wait_cycles(30);
    end
    source.forget();
    fill_slots(8'h03);
    wait_idle("after the resets of deferred rows");
    check_slots(8'h03);
    wait_idle("deferred rows read-back");
  endtask

  initial begin
    core_rst_n = 1'b0;
    cfg_quad_id = QUAD_ID;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(8);
    source = new();
    source.mask = OWN;
    source.mask_forced = OWN;
    $display("test %s, seed %0d, partition %0d", test_name, seed, QUAD_ID);

    // reset
    wait (in_reset);
    wait (!in_reset);
    wait_cycles(2);
    started = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload": test_workload();
      "random": test_random(0);
      "slow": test_random(1);
      "rate": test_rate();
      "arith": test_arith();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end");
    $display("%0d operations, %0d export beats, %0d LOD beats, %0d cycles", ops_sent, beats_taken, lods_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
