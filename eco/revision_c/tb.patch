--- a/tb/ginan_vs_tb.sv
+++ b/tb/ginan_vs_tb.sv
@@ -26,6 +26,17 @@
   localparam logic [7:0] REGISTER_BATCHES = 8'h03;
   localparam logic [7:0] REGISTER_SCRATCH = 8'h04;
   localparam logic [7:0] BLOCK_ID = 8'h47;
+  localparam logic [7:0] STATUS_OVERFLOW = 8'h10;
+  localparam logic [7:0] STATUS_UNDERFLOW = 8'h20;
+
+  // HALT CASE
+  localparam int LOAD_UNDERFLOW = 0;      // every batch ends on a RETURN with an empty stack
+  localparam int LOAD_OVERFLOW = 1;       // every batch overflows the call stack, then runs to its END
+  localparam int LOAD_CORRECTED = 2;
+  localparam int UNDERFLOW_BUNDLES = 4;
+  localparam int RUN_LOW_CYCLES = 4;      // faulting issue to RUN low at the launch decision
+  localparam int EARLIEST_LAUNCH = 5;     // last issue to the earliest launch decision
+  localparam int HOLD_CYCLES = 600;
 
   // FRAME STATES AND RESULTS
   localparam int FRAME_QUEUED = 0;
@@ -56,6 +67,7 @@
   real watchdog_ns = 400000.0;
   int seed = 1;
   string test_name = "workload";
+  string test_list [$];
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -265,6 +277,7 @@
   int ready_burst_left = 0;
 
   bit attribute_pause = 1'b0;
+  int attribute_last_edge = 0;    // no batch's last beat is offered before this edge
   int unmarked_percent = 0;       // full batches that end at their eighth vertex without attr_last
   bit attribute_unmarked = 1'b0;
   int attribute_batch = -1;
@@ -434,6 +447,7 @@
       end
       attr_valid = attribute_batch >= 0 && judged;
       if (attr_valid && attribute_gap_percent > 0) attr_valid = draw(STREAM_CORE, 100) >= attribute_gap_percent;
+      if (attr_valid && at < attribute_last_edge && attribute_beat == batch_beats[attribute_batch] - 1) attr_valid = 1'b0;
       if (attr_valid) begin
         attribute_word = attribute_file[batch_first[attribute_batch] + attribute_beat];
         attr_last = attribute_word[128];
@@ -468,7 +482,9 @@
     attribute_hold = 1'b0;
     need_first_load = 1'b1;
     load_wait_edge = -1;
-    if (load_active || load_in_progress) fail("bench cut a state load with a core reset");
+
+    // A load that has had no beat taken is still held by its sender and is taken after the reset.
+    if (load_in_progress || (load_active && load_beat > 0)) fail("bench cut a state load with a core reset");
   endtask
 
   task automatic take_load_beat(int at);
@@ -1295,9 +1311,11 @@
       ring_read_expect(REGISTER_SCRATCH, address_list[k], "SCRATCH");
     end
     ring_write_expect(REGISTER_CONTROL, 8'hFE, "CONTROL");
-    ring_read_expect(REGISTER_CONTROL, 8'h00, "CONTROL after writing FE");
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL after writing FE");
     ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
-    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after writing 03");
+    ring_read_expect(REGISTER_CONTROL, 8'h03, "CONTROL after writing 03");
+    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL");
+    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after writing 01");
 
     // idle noise on ring_in and ring_in_start between frames
     ring_write_expect(REGISTER_SCRATCH, 8'hC3, "SCRATCH");
@@ -1549,6 +1567,361 @@
     check_registers_idle();
   endtask
 
+  // HALT
+  task automatic wait_done(int r, int limit, string what);
+    int waited;
+    waited = 0;
+    while (r >= batches_opened || batch_done_edge[r] < 0) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > limit) give_up($sformatf("%0s: batch record %0d not exported after %0d cycles", what, r, limit));
+    end
+  endtask
+
+  // Called once the faulting batch has left, since nothing may leave while the block is halted.
+  task automatic expect_held(int r, int cycles, string what);
+    int head;
+    head = export_head;
+    for (int k = 0; k < cycles; k++) begin
+      wait_cycles(1);
+      if (exp_valid === 1'b1) begin
+        fail($sformatf("exp_valid high while the block is halted, %0s", what));
+        break;
+      end
+    end
+    if (r >= batches_opened) fail($sformatf("batch record %0d never taken, %0s", r, what));
+    else if (export_head != head || batch_export_position[r] != 0)
+      fail($sformatf("batch record %0d exported while the block is halted, %0s", r, what));
+  endtask
+
+  task automatic read_after_reset(logic [7:0] address, logic [7:0] expected, string what);
+    int result;
+    logic [7:0] value;
+    int tries;
+    tries = 0;
+    do begin
+      ring_access(1'b0, address, 8'h00, result, value);
+      tries++;
+    end while (result != RESULT_TAKEN && tries < 6);
+    if (result != RESULT_TAKEN) fail($sformatf("read of %0s still refused long after the core reset", what));
+    else if (value !== expected) fail($sformatf("%0s (register %h) reads %h, expected %h", what, address, value, expected));
+  endtask
+
+  // Reads a register until the bits under mask match, or gives up.
+  task automatic poll_register(logic [7:0] address, logic [7:0] mask, logic [7:0] match, string what);
+    int result;
+    logic [7:0] value;
+    int tries;
+    tries = 0;
+    do begin
+      ring_access(1'b0, address, 8'h00, result, value);
+      tries++;
+      if (tries > 100) give_up($sformatf("%0s never seen", what));
+    end while (result != RESULT_TAKEN || (value & mask) !== match);
+  endtask
+
+  task automatic core_reset_pulse();
+    core_reset_fall();
+    while (!core_reset_dropped) wait_cycles(1);
+    attribute_pause = 1'b0;
+    wait_cycles(2);
+    core_reset_rise();
+  endtask
+
+  // Ten clk cycles to a ring cycle, with each ring edge well inside a clk cycle, so that a ring write
+  // reaches the core at the same clk edge relative to its start byte in every trial.
+  task automatic lock_clocks();
+    realtime ring_edge;
+    real offset;
+    ring_period_ns = 10.0 * period_ns;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      wait_ring_cycles(2);
+      @(posedge ring_clk);
+      ring_edge = $realtime;
+      @(posedge clk);
+      offset = ($realtime - ring_edge) / period_ns;
+      if (offset > 0.2 && offset < 0.8) begin
+        $display("halt: clocks locked, ring edges %0.2f clk cycles before a clk edge", offset);
+        wait_cycles(1);
+        return;
+      end
+
+      // one low phase of ring_clk stretched by 0.4 clk cycles
+      @(posedge ring_clk);
+      #(period_ns / 2.0);
+      ring_period_ns = 10.8 * period_ns;
+      @(negedge ring_clk);
+      #(period_ns / 2.0);
+      ring_period_ns = 10.0 * period_ns;
+    end
+    give_up("bench could not place the ring edges inside clk cycles");
+  endtask
+
+  // Batch F takes its last beat `offset` clk edges after a mark set at a ring edge, and ends on a RETURN
+  // with an empty stack. Batch G waits behind it. With write_at >= 0 a frame whose start byte is sampled
+  // write_at ring edges after the mark writes 0x03 to CONTROL. The spacing of G's first export behind F's
+  // follows G's launch, and is -1 when G was still held once the write had been taken.
+  task automatic halt_trial(logic [7:0] control, int offset, int write_at, output int spacing);
+    int ring_mark;
+    int clock_mark;
+    int first;
+    int id;
+    int waited;
+    ring_write_expect(REGISTER_CONTROL, control, "CONTROL before a trial");
+    wait_ring_cycles(1);
+    ring_mark = ring_cycle;
+    clock_mark = cycle;
+    first = batches_opened;
+    attribute_last_edge = clock_mark + offset;
+    attribute_queue.push_back(0);
+    attribute_queue.push_back(1);
+    if (write_at >= 0) ring_send(8'h10, REGISTER_CONTROL, 8'h03, ring_mark + write_at, id);
+    wait_done(first, 20000, "batch F of a trial");
+    if (batch_close_edge[first] != attribute_last_edge)
+      give_up($sformatf("trial batch took its last beat at edge %0d, not %0d", batch_close_edge[first], attribute_last_edge));
+    attribute_last_edge = 0;
+    wait_offered(20000);
+    if (write_at >= 0) begin
+      ring_wait(id);
+      if (frame_state[id] != FRAME_BACK || frame_result[id] != RESULT_TAKEN) give_up("trial write of CONTROL not taken");
+    end
+    waited = 0;
+    while (batch_export_edge[first + 1] < 0 && waited < HOLD_CYCLES) begin
+      wait_cycles(1);
+      waited++;
+    end
+    spacing = -1;
+    if (batch_export_edge[first + 1] >= 0) begin
+      spacing = batch_export_edge[first + 1] - batch_export_edge[first];
+    end else begin
+      if (exp_valid === 1'b1) fail("exp_valid high while the block is halted, behind an underflow");
+      ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL with a batch held behind an underflow");
+      ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0000}, "STATUS with a batch held behind an underflow");
+      ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL releasing the held batch");
+    end
+    wait_idle(20000);
+  endtask
+
+  task automatic test_halt();
+    logic [7:0] written [8];
+    int mark;
+    int spacing;
+    int earliest;
+    int first_delay;
+    int start;
+    int delay;
+    int last_launch;
+    int held;
+    int trials;
+    int seen [8];
+    int launch [8];
+    int result;
+    logic [7:0] value;
+    read_case("revision_c/halt");
+    push_load(LOAD_OVERFLOW);
+    wait_loaded(20000);
+
+    // reset value and read-back
+    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after reset");
+    written = '{8'h02, 8'hFD, 8'hFF, 8'h00, 8'hFE, 8'h01, 8'h7C, 8'h03};
+    for (int k = 0; k < 8; k++) begin
+      ring_write_expect(REGISTER_CONTROL, written[k], "CONTROL");
+      ring_read_expect(REGISTER_CONTROL, written[k] & 8'h03, $sformatf("CONTROL after writing %h", written[k]));
+    end
+
+    // an overflow with HALT set, after which two batches stay held
+    mark = batches_opened;
+    for (int b = 0; b < 3; b++) attribute_queue.push_back(b);
+    wait_done(mark, 20000, "batch that overflowed");
+    wait_offered(20000);
+    expect_held(mark + 1, HOLD_CYCLES, "after an overflow");
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL after an overflow with HALT set");
+    ring_read_expect(REGISTER_STATUS, STATUS_OVERFLOW, "STATUS with two batches held");
+
+    // RUN written 1 with HALT still set releases one held batch, which halts the block again
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    wait_done(mark + 1, 20000, "held batch released by RUN");
+    expect_held(mark + 2, HOLD_CYCLES, "after the released batch overflowed");
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL after the released batch overflowed");
+
+    // faults with HALT clear leave RUN alone
+    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL");
+    for (int b = 3; b < case_batches; b++) attribute_queue.push_back(b);
+    wait_idle(20000);
+    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after overflows with HALT clear");
+
+    // HALT set while STACK_OVERFLOW is already set leaves RUN alone
+    ring_read_expect(REGISTER_STATUS, STATUS_OVERFLOW, "STATUS after overflows with HALT clear");
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    wait_cycles(100);
+    ring_read_expect(REGISTER_CONTROL, 8'h03, "CONTROL after setting HALT with STACK_OVERFLOW set");
+
+    // the flag and RUN change at one edge, so whichever is seen first, the other is seen with it
+    ring_write_expect(REGISTER_STATUS, 8'h30, "STATUS clearing both flags");
+    expected_flags = 2'b00;
+    attribute_queue.push_back(0);
+    poll_register(REGISTER_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STACK_OVERFLOW after the flags were cleared");
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL once STACK_OVERFLOW reads set");
+    wait_idle(20000);
+    ring_write_expect(REGISTER_STATUS, 8'h30, "STATUS clearing both flags");
+    expected_flags = 2'b00;
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    attribute_queue.push_back(1);
+    poll_register(REGISTER_CONTROL, 8'h03, 8'h02, "RUN at 0 after an overflow");
+    ring_access(1'b0, REGISTER_STATUS, 8'h00, result, value);
+    if (result != RESULT_TAKEN || value[5:4] !== 2'b01) fail($sformatf("STATUS reads %h once RUN reads 0 after an overflow", value));
+    wait_idle(20000);
+
+    // UNDERFLOW IN THE LAST BUNDLE
+    push_load(LOAD_UNDERFLOW);
+    wait_loaded(20000);
+    lock_clocks();
+
+    // with HALT clear the queued batch launches in the slot after the last bundle
+    halt_trial(8'h01, 20, -1, spacing);
+    earliest = spacing;
+    $display("halt: with HALT clear the next batch exports %0d cycles behind the one that underflowed in cycle I", spacing);
+    if (spacing != 8 * UNDERFLOW_BUNDLES)
+      fail($sformatf("with HALT clear the batch behind an underflow exported %0d cycles behind it, not %0d", spacing, 8 * UNDERFLOW_BUNDLES));
+    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after an underflow with HALT clear");
+
+    // with HALT set the queued batch must not start
+    halt_trial(8'h03, 20, -1, spacing);
+    if (spacing >= 0) fail("the batch queued behind an underflow in the last bundle started with HALT set");
+
+    // Each trial moves a write of RUN one cycle earlier against the fault, counted as the cycle after I in
+    // which the launch decision would see it. A write seen at I + 4 reaches CONTROL in the fault's own cycle
+    // and wins, a later one launches the next batch as soon as it is seen, and an earlier one is cleared.
+    halt_trial(8'h03, 20, 8, spacing);
+    if (spacing < 0) give_up("the sweep's first write came before the fault");
+    first_delay = spacing - earliest;
+    $display("halt: first write of the sweep seen at I + %0d", EARLIEST_LAUNCH + first_delay);
+    if (first_delay < 1) give_up("the sweep's first write came before the earliest launch decision");
+    start = 20 + first_delay - 2;
+    last_launch = -1;
+    trials = 0;
+    held = 0;
+    while (trials < 8 && held < 2) begin
+      seen[trials] = EARLIEST_LAUNCH + 2 - trials;
+      halt_trial(8'h03, start + trials, 8, spacing);
+      launch[trials] = spacing < 0 ? -1 : EARLIEST_LAUNCH + spacing - earliest;
+      if (spacing < 0) begin
+        $display("halt: write seen at I + %0d, next batch held", seen[trials]);
+        held++;
+      end else begin
+        $display("halt: write seen at I + %0d, next batch launched at I + %0d", seen[trials], launch[trials]);
+        last_launch = seen[trials];
+      end
+      trials++;
+    end
+
+    // the earliest write that survives the fault is the one seen when the fault makes RUN low
+    $display("FIGURE halt_run_low_cycles %0d", last_launch);
+    $display("FIGURE halt_earliest_launch_cycles %0d", EARLIEST_LAUNCH);
+    if (held < 2 || last_launch < 0) fail("the sweep never brought the write before the fault");
+    if (last_launch != RUN_LOW_CYCLES)
+      fail($sformatf("RUN low at the launch decision %0d cycles after the faulting issue, not %0d", last_launch, RUN_LOW_CYCLES));
+    for (int k = 0; k < trials; k++) begin
+      if (seen[k] == RUN_LOW_CYCLES && launch[k] < 0)
+        fail("a write in the fault's cycle at CONTROL was cleared by the fault");
+      else if (seen[k] >= RUN_LOW_CYCLES && launch[k] != (seen[k] > EARLIEST_LAUNCH ? seen[k] : EARLIEST_LAUNCH))
+        fail($sformatf("a write seen at I + %0d launched the next batch at I + %0d", seen[k], launch[k]));
+      else if (seen[k] < RUN_LOW_CYCLES && launch[k] >= 0)
+        fail($sformatf("a write seen at I + %0d, before the fault, was not cleared by it", seen[k]));
+    end
+
+    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL");
+    check_registers_idle();
+  endtask
+
+  task automatic test_halt_recovery();
+    int mark;
+    int close;
+    read_case("revision_c/halt");
+    push_load(LOAD_OVERFLOW);
+    wait_loaded(20000);
+
+    // a ring reset leaves a halted block halted, with its batches held
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    mark = batches_opened;
+    for (int b = 0; b < 3; b++) attribute_queue.push_back(b);
+    wait_done(mark, 20000, "batch that overflowed");
+    wait_offered(20000);
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL of a halted block");
+    ring_reset_fall();
+    wait_ring_cycles(3);
+    ring_reset_rise();
+    while (ring_cycle < ring_rise_edge + RING_OPEN_EDGE) wait_cycles(1);
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL after a ring reset of a halted block");
+    ring_read_expect(REGISTER_STATUS, STATUS_OVERFLOW, "STATUS after a ring reset of a halted block");
+    expect_held(mark + 1, HOLD_CYCLES, "after a ring reset");
+
+    // a core reset drops the held batches and leaves RUN 1, HALT 0
+    core_reset_pulse();
+    push_state_load(LOAD_OVERFLOW, core_rise_edge + CORE_OPEN_EDGE);
+    read_after_reset(REGISTER_CONTROL, 8'h01, "CONTROL after a core reset of a halted block");
+    wait_loaded(20000);
+    ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS after a core reset of a halted block");
+    for (int b = 0; b < case_batches; b++) attribute_queue.push_back(b);
+    wait_idle(20000);
+    if (batches_exported != case_batches) fail("batches lost after the core reset of a halted block");
+    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after overflows that follow a core reset");
+
+    // core resets that fall one cycle later each time around the overflow of a batch with HALT set
+    for (int k = 0; k < 24; k++) begin
+      ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+      mark = batches_opened;
+      attribute_queue.push_back(k % case_batches);
+      wait_offered(20000);
+      close = batch_close_edge[mark];
+      while (cycle < close + 24 + k) wait_cycles(1);
+      core_reset_pulse();
+      push_state_load(LOAD_OVERFLOW, core_rise_edge + CORE_OPEN_EDGE);
+      read_after_reset(REGISTER_CONTROL, 8'h01, $sformatf("CONTROL after a core reset %0d cycles after the batch was taken", 24 + k));
+      wait_loaded(20000);
+      ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS after a core reset around an overflow");
+    end
+
+    // RECOVERY
+    // An underflow in the last bundle halts the block with batches queued behind it. A load then waits for
+    // them and is never granted, so the core is reset, the corrected program loaded and HALT set again.
+    push_load(LOAD_UNDERFLOW);
+    wait_loaded(20000);
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    mark = batches_opened;
+    for (int b = 0; b < 3; b++) attribute_queue.push_back(b);
+    wait_done(mark, 20000, "batch that underflowed");
+    wait_offered(20000);
+    expect_held(mark + 1, 100, "behind an underflow in the last bundle");
+    ring_read_expect(REGISTER_STATUS, STATUS_UNDERFLOW, "STATUS of a block halted by an underflow");
+    ring_read_expect(REGISTER_CONTROL, 8'h02, "CONTROL of a block halted by an underflow");
+    push_load(LOAD_CORRECTED);
+    for (int k = 0; k < 1500; k++) begin
+      wait_cycles(1);
+      if (ld_ready === 1'b1) begin
+        fail("ld_ready rose with batches held by a halt");
+        break;
+      end
+    end
+    if (!load_active || load_beat != 0) give_up("bench lost the waiting load");
+    expect_held(mark + 1, 0, "while a load waited");
+    core_reset_pulse();
+    wait_loaded(20000);
+    if (current_version != LOAD_CORRECTED) give_up("bench lost the corrected program's load");
+    if (load_first_edge != core_rise_edge + CORE_OPEN_EDGE)
+      fail($sformatf("waiting load's first beat taken at edge %0d, %0d edges after rst_n rose", load_first_edge, load_first_edge - core_rise_edge));
+    read_after_reset(REGISTER_CONTROL, 8'h01, "CONTROL after the recovery's core reset");
+    ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS after the recovery's core reset");
+    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
+    mark = batches_opened;
+    push_batches(case_batches, 1'b1);
+    wait_idle(20000);
+    for (int r = mark; r < batches_opened; r++) expect_version(r, LOAD_CORRECTED, "batch after the recovery");
+    if (batches_exported != case_batches) fail("batches lost after the recovery");
+    ring_read_expect(REGISTER_CONTROL, 8'h03, "CONTROL after the recovery");
+    check_registers_idle();
+  endtask
+
   // WATCHDOG
   initial begin
     #1;
@@ -1557,6 +1930,18 @@
   end
 
   // MAIN
+  // A run may name several tests, separated by commas, which run in turn.
+  function automatic void split_tests();
+    int from;
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        test_list.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1565,11 +1950,15 @@
     random_state[STREAM_RING] = 32'h7F4A7C15 ^ (32'(seed) * 32'hC2B2AE35);
     random_state[STREAM_TEST] = 32'h2545F491 ^ (32'(seed) * 32'h27D4EB2F);
     ring_phase_ns = 0.2 + real'((seed * 37) % 97) * 0.1;
-    case (test_name)
-      "workload": watchdog_ns = 40000.0;
-      "ring", "ring_reset", "core_reset", "flow", "slow_clock": watchdog_ns = 400000.0;
-      default: watchdog_ns = 200000.0;
-    endcase
+    split_tests();
+    watchdog_ns = 0.0;
+    foreach (test_list[t]) begin
+      case (test_list[t])
+        "workload": watchdog_ns += 40000.0;
+        "ring", "ring_reset", "core_reset", "flow", "slow_clock": watchdog_ns += 400000.0;
+        default: watchdog_ns += 200000.0;
+      endcase
+    end
     $display("test %0s seed %0d clk %0.3f ns ring_clk %0.2f ns phase %0.2f ns", test_name, seed, period_ns, ring_period_ns, ring_phase_ns);
 
     fork
@@ -1585,21 +1974,25 @@
     join_none
 
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "stalls": test_stalls();
-      "ops": test_plain("ops");
-      "hazard": test_plain("hazard");
-      "flow": test_flow();
-      "handover": test_handover();
-      "loads": test_loads();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "ring": test_ring();
-      "exp_ready": test_exp_ready();
-      "slow_clock": test_slow_clock();
-      default: give_up($sformatf("unknown test %0s", test_name));
-    endcase
+    foreach (test_list[t]) begin
+      case (test_list[t])
+        "workload": test_workload();
+        "stalls": test_stalls();
+        "ops": test_plain("ops");
+        "hazard": test_plain("hazard");
+        "flow": test_flow();
+        "handover": test_handover();
+        "loads": test_loads();
+        "core_reset": test_core_reset();
+        "ring_reset": test_ring_reset();
+        "ring": test_ring();
+        "exp_ready": test_exp_ready();
+        "slow_clock": test_slow_clock();
+        "halt": test_halt();
+        "halt_recovery": test_halt_recovery();
+        default: give_up($sformatf("unknown test %0s", test_list[t]));
+      endcase
+    end
 
     wait_cycles(20);
     if (!core_idle()) fail("traffic left at the end of the test");
--- a/design.json
+++ b/design.json
@@ -65,16 +65,16 @@
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
-      "+test=ops +seed=3",
+      "+test=ops,hazard +seed=3",
       "+test=flow +seed=4",
-      "+test=hazard +seed=5",
       "+test=handover +seed=6",
       "+test=loads +seed=7",
-      "+test=core_reset +seed=8",
-      "+test=ring_reset +seed=9",
+      "+test=core_reset,ring_reset +seed=8",
       "+test=ring +seed=10",
       "+test=exp_ready +seed=11",
-      "+test=slow_clock +seed=12"
+      "+test=slow_clock +seed=12",
+      "+test=halt +seed=13",
+      "+test=halt_recovery +seed=14"
     ]
   },
   "spec": "doc/plan.rst",
