`timescale 1ns/1ps

// Run four-state in the simulator with top reset_xprop_tb. The seed (+seed=N, else the simulator's own) picks the reset lengths.
module reset_xprop_tb;

  // SIZES
  localparam int LOAD_WORDS = 1024;
  localparam int ATTRIBUTE_WORDS = 1024;
  localparam int INDEX_WORDS = 256;
  localparam int CORE_KNOWN_EDGE = 3;    // clk edge after rst_n falls from which the core's control outputs are known
  localparam int RING_KNOWN_EDGE = 3;    // ring_clk edge after ring_rst_n falls, the same for the ring
  localparam logic [7:0] BLOCK_ID = 8'h47;

  // CLOCKS AND RESETS
  int seed = 1;
  real period_ns = 0.952;
  real ring_period_ns = 10.03;
  real ring_phase_ns = 0.3;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // PORTS
  logic attr_valid = 1'b0;
  logic attr_ready;
  logic [127:0] attr_data = '0;
  logic attr_last = 1'b0;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [9:0] ld_addr = '0;
  logic [127:0] ld_data = '0;
  logic ld_last = 1'b0;
  logic exp_valid;
  logic exp_ready = 1'b1;
  logic [127:0] exp_data;
  logic exp_last;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic ring_out_start;
  logic [16:0] scan_out;

  ginan_vs dut (
    .clk(clk),
    .rst_n(rst_n),
    .attr_valid(attr_valid),
    .attr_ready(attr_ready),
    .attr_data(attr_data),
    .attr_last(attr_last),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_last(ld_last),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .exp_last(exp_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %0s (clk edge %0d, ring edge %0d, %0t)", why, cycle, ring_cycle, $realtime);
    $error("%0s", why);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // KNOWN OUTPUTS
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;

  function automatic void check_core(string when);
    if ($isunknown(attr_ready)) fail($sformatf("attr_ready is %b %0s", attr_ready, when));
    if ($isunknown(ld_ready)) fail($sformatf("ld_ready is %b %0s", ld_ready, when));
    if ($isunknown(exp_valid)) fail($sformatf("exp_valid is %b %0s", exp_valid, when));
    if ($isunknown(exp_last)) fail($sformatf("exp_last is %b %0s", exp_last, when));
    if (exp_valid === 1'b1 && $isunknown(exp_data)) fail($sformatf("exp_data is %h with exp_valid high %0s", exp_data, when));
  endfunction

  function automatic void check_ring(string when);
    if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b %0s", ring_out_valid, when));
    if ($isunknown(ring_out_start)) fail($sformatf("ring_out_start is %b %0s", ring_out_start, when));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out)) fail($sformatf("ring_out is %h with ring_out_valid high %0s", ring_out, when));
  endfunction

  // at every edge once judged, and at any change in between
  always @(negedge clk) if (core_judged) check_core("at a clk edge");
  always @(negedge ring_clk) if (ring_judged) check_ring("at a ring_clk edge");
  always @(attr_ready or ld_ready or exp_valid or exp_last) if (core_judged) check_core("after a change");
  always @(ring_out_valid or ring_out_start) if (ring_judged) check_ring("after a change");

  // CASE FILES
  logic [143:0] load_file [LOAD_WORDS];
  logic [135:0] attribute_file [ATTRIBUTE_WORDS];
  logic [31:0] index_file [INDEX_WORDS];

  // WAITS
  // Inputs change at falling edges, half a cycle from the edges that sample them.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // TRAFFIC
  task automatic state_load();
    int first;
    int beats;
    int waited;
    first = int'(index_file[1][31:16]);
    beats = int'(index_file[1][15:0]);
    for (int k = 0; k < beats; k++) begin
      ld_valid = 1'b1;
      ld_addr = load_file[first + k][137:128];
      ld_data = load_file[first + k][127:0];
      ld_last = load_file[first + k][138];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("state load not taken");
          $finish;
        end
      end while (ld_ready !== 1'b1);
      @(negedge clk);
    end
    ld_valid = 1'b0;
  endtask

  task automatic one_batch(output int beats_out);
    int loads;
    int first;
    int beats;
    int waited;
    loads = int'(index_file[0][31:16]);
    first = int'(index_file[1 + loads][31:16]);
    beats = int'(index_file[1 + loads][15:0]);
    for (int k = 0; k < beats; k++) begin
      attr_valid = 1'b1;
      attr_data = attribute_file[first + k][127:0];
      attr_last = attribute_file[first + k][128];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("attribute beat not taken");
          $finish;
        end
      end while (attr_ready !== 1'b1);
      @(negedge clk);
    end
    attr_valid = 1'b0;

    // exports, with exp_ready dropped now and then
    beats_out = 0;
    waited = 0;
    while (waited < 600) begin
      exp_ready = (cycle % 5) != 2;
      @(posedge clk);
      if (exp_valid === 1'b1 && exp_ready) beats_out++;
      @(negedge clk);
      waited++;
    end
    exp_ready = 1'b1;
  endtask

  // One read of ID; the frame comes back on ring_out eight ring_clk cycles later.
  task automatic read_id();
    logic [23:0] frame;
    logic [7:0] seen [3];
    int got;
    frame = {8'h00, 8'h00, 8'h00};
    @(negedge ring_clk);
    for (int k = 0; k < 3; k++) begin
      ring_in = frame[8 * k +: 8];
      ring_in_valid = 1'b1;
      ring_in_start = k == 0;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    got = 0;
    for (int k = 0; k < 12 && got < 3; k++) begin
      if (ring_out_valid === 1'b1) begin
        seen[got] = ring_out;
        got++;
      end
      @(negedge ring_clk);
    end
    if (got != 3) fail("ID read did not come back on the ring");
    else if (seen[0][6:5] !== 2'b01 || seen[2] !== BLOCK_ID) fail($sformatf("ID read came back as %h %h %h", seen[0], seen[1], seen[2]));
  endtask

  // WATCHDOG
  initial begin
    #20000;
    fail("watchdog: still running after 20 us");
    $finish;
  end

  // MAIN
  initial begin
    int hold;
    int ring_hold;
    int core_fall;
    int ring_fall;
    int exported;
    int expected_beats;
    if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom % 1000);
    hold = 2 + seed % 6;
    ring_hold = 2 + seed % 3;
    ring_phase_ns = 0.2 + real'((seed * 37) % 97) * 0.1;
    $display("reset_xprop seed %0d: rst_n low for %0d clk cycles, ring_rst_n for %0d ring_clk cycles", seed, hold, ring_hold);
    $readmemh("tests/cases/workload.index.hex", index_file);
    $readmemh("tests/cases/workload.ld.hex", load_file);
    $readmemh("tests/cases/workload.attr.hex", attribute_file);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // unknown state for a few cycles, then both resets fall
    wait_cycles(3);
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    rst_n = 1'b0;
    core_fall = cycle;
    fork
      begin
        while (cycle < core_fall + CORE_KNOWN_EDGE) @(negedge clk);
        core_judged = 1'b1;
        check_core("after the third clk edge of the reset");
      end
      begin
        wait_cycles(hold);
        rst_n = 1'b1;
      end
      begin
        while (ring_cycle < ring_fall + RING_KNOWN_EDGE) @(negedge ring_clk);
        ring_judged = 1'b1;
        check_ring("after the third ring_clk edge of the reset");
      end
      begin
        while (ring_cycle < ring_fall + ring_hold) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // a load, one batch and a register read with everything known
    repeat (8) @(posedge ring_clk);
    wait_cycles(2);
    state_load();
    one_batch(exported);
    $display("reset_xprop: %0d export beats", exported);
    expected_beats = int'(index_file[1 + int'(index_file[0][31:16]) + int'(index_file[0][15:0])][15:0]);
    if (exported != expected_beats) fail($sformatf("the batch exported %0d beats, not %0d", exported, expected_beats));
    read_id();
    wait_cycles(20);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
