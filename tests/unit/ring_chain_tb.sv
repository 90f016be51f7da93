`timescale 1ns/1ps

// Run in the simulator with top ring_chain_tb. The seed (+seed=N, else the simulator's own) picks the clocks.
module ring_chain_tb;

  // SIZES
  localparam int NODES = 2;
  localparam int RING_LATENCY = 8;
  localparam int MAX_FRAMES = 512;
  localparam int PIPE = 64;
  localparam int MAX_ERRORS = 10;
  localparam int RING_QUIET_EDGE = 2;    // first ring_clk edge after ring_rst_n falls with ring_out quiet
  localparam int RING_OPEN_EDGE = 5;     // first ring_clk edge after ring_rst_n rises that takes a frame

  // REGISTERS
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_SCRATCH = 8'h04;
  localparam logic [7:0] BLOCK_ID = 8'h47;

  // FRAME STATES AND RESULTS
  localparam int FRAME_QUEUED = 0;
  localparam int FRAME_SENT = 1;
  localparam int FRAME_BACK = 2;
  localparam int FRAME_LOST = 3;
  localparam int RESULT_PASSED = 0;
  localparam int RESULT_TAKEN = 1;
  localparam int RESULT_REFUSED = 2;

  // CLOCKS AND RESETS
  int seed = 1;
  real ring_period_ns = 10.03;
  real ring_phase_ns = 0.3;
  real clock_period_ns [NODES];
  real clock_phase_ns [NODES];
  logic [NODES-1:0] clk = '0;
  logic ring_clk = 1'b0;
  logic [NODES-1:0] rst_n = '1;
  logic ring_rst_n = 1'b1;
  int ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // RING
  // Stop k of the ring is the input of node k, and stop NODES returns to the host.
  wire [7:0] ring_data [NODES+1];
  wire ring_valid [NODES+1];
  wire ring_start [NODES+1];
  logic [7:0] host_data = 8'h00;
  logic host_valid = 1'b0;
  logic host_start = 1'b0;

  assign ring_data[0] = host_data;
  assign ring_valid[0] = host_valid;
  assign ring_start[0] = host_start;

  // NODES
  for (genvar n = 0; n < NODES; n++) begin : chain
    logic attr_ready;
    logic ld_ready;
    logic exp_valid;
    logic [127:0] exp_data;
    logic exp_last;
    logic [16:0] scan_out;

    ginan_vs block (
      .clk(clk[n]),
      .rst_n(rst_n[n]),
      .attr_valid(1'b0),
      .attr_ready(attr_ready),
      .attr_data(128'd0),
      .attr_last(1'b0),
      .ld_valid(1'b0),
      .ld_ready(ld_ready),
      .ld_addr(10'd0),
      .ld_data(128'd0),
      .ld_last(1'b0),
      .exp_valid(exp_valid),
      .exp_ready(1'b1),
      .exp_data(exp_data),
      .exp_last(exp_last),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in(ring_data[n]),
      .ring_in_valid(ring_valid[n]),
      .ring_in_start(ring_start[n]),
      .ring_out(ring_data[n+1]),
      .ring_out_valid(ring_valid[n+1]),
      .ring_out_start(ring_start[n+1]),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(17'd0),
      .scan_out(scan_out)
    );
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %0s (ring edge %0d)", why, ring_cycle);
    $error("%0s", why);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic give_up(string why);
    fail(why);
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545F491;

  function automatic int draw(int range);
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    if (range <= 1) return 0;
    return int'(x % 32'(range));
  endfunction

  // FRAMES
  logic [23:0] frame_word [MAX_FRAMES];
  logic [7:0] frame_head [MAX_FRAMES][NODES+1];    // byte 0 as it leaves each stop
  int frame_start_at [MAX_FRAMES];
  int frame_sample_edge [MAX_FRAMES];
  int frame_state [MAX_FRAMES];
  int frame_target [MAX_FRAMES];
  int frame_result [MAX_FRAMES];
  logic [7:0] frame_read [MAX_FRAMES];
  int frame_count = 0;
  int send_queue [$];
  int sending = -1;
  int send_position = 0;
  int pipe_frame [NODES+1][PIPE];
  int pipe_position [NODES+1][PIPE];
  bit ring_on = 1'b0;
  int ring_fall_edge = 0;
  int ring_rise_edge = -1;

  // Node n samples byte p of a frame at edge s + (RING_LATENCY + 1) * n + p,
  // where s is the edge at which node 0 samples byte 0.
  function automatic int sample_edge_at(int id, int stop);
    return frame_sample_edge[id] + (RING_LATENCY + 1) * stop;
  endfunction

  function automatic bit dropped_at(int id, int n, int due);
    if (ring_fall_edge < 0 || due < ring_fall_edge + RING_QUIET_EDGE) return 1'b0;
    if (ring_rise_edge >= 0 && sample_edge_at(id, n) >= ring_rise_edge + RING_OPEN_EDGE) return 1'b0;
    return 1'b1;
  endfunction

  // HOST ENGINE
  // Bytes are driven and ring outputs read at the falling edge of ring_clk.
  always @(negedge ring_clk) begin
    if (ring_on) ring_step(ring_cycle + 1);
  end

  task automatic ring_step(int at);
    int due;
    int slot;
    int id;
    int position;
    due = at - 1;
    slot = due % PIPE;

    // bytes due at each node's output
    for (int n = 0; n < NODES; n++) begin
      id = pipe_frame[n][slot];
      position = pipe_position[n][slot];
      pipe_frame[n][slot] = -1;
      if (due < RING_QUIET_EDGE) continue;
      if (id >= 0 && frame_state[id] != FRAME_LOST && !dropped_at(id, n, due)) begin
        check_byte(id, n, position);
        if (frame_state[id] != FRAME_LOST && n + 1 < NODES) begin
          pipe_frame[n + 1][(due + 1 + RING_LATENCY) % PIPE] = id;
          pipe_position[n + 1][(due + 1 + RING_LATENCY) % PIPE] = position;
        end
      end else begin
        if (ring_valid[n + 1] !== 1'b0 || ring_start[n + 1] !== 1'b0)
          fail($sformatf("node %0d drives ring_out_valid %b, ring_out_start %b with no byte due", n, ring_valid[n + 1], ring_start[n + 1]));
        if (id >= 0) frame_state[id] = FRAME_LOST;
      end
    end

    // next byte from the host
    if (sending < 0 && send_queue.size() > 0) begin
      id = send_queue[0];
      if (frame_start_at[id] <= 0 || frame_start_at[id] == at) begin
        sending = send_queue.pop_front();
        send_position = 0;
      end else if (frame_start_at[id] < at) begin
        fail($sformatf("bench missed ring edge %0d for a frame", frame_start_at[id]));
        frame_state[send_queue.pop_front()] = FRAME_LOST;
      end
    end
    if (sending >= 0) begin
      host_data = frame_word[sending][send_position * 8 +: 8];
      host_valid = 1'b1;
      host_start = send_position == 0;
      if (send_position == 0) begin
        frame_sample_edge[sending] = at;
        frame_state[sending] = FRAME_SENT;
      end
      pipe_frame[0][(at + RING_LATENCY) % PIPE] = sending;
      pipe_position[0][(at + RING_LATENCY) % PIPE] = send_position;
      send_position++;
      if (send_position == 3) sending = -1;
    end else begin
      host_data = 8'(draw(256));
      host_valid = 1'b0;
      host_start = 1'b0;
    end
  endtask

  // One node's output byte, against what the node took in.
  task automatic check_byte(int id, int n, int position);
    logic [7:0] taken_in;
    logic [7:0] seen;
    logic [7:0] expected;
    seen = ring_data[n + 1];
    if (ring_valid[n + 1] !== 1'b1 || ring_start[n + 1] !== (position == 0)) begin
      fail($sformatf("frame %0d byte %0d is not on node %0d's ring_out %0d edges after it was sampled", id, position, n, RING_LATENCY));
      frame_state[id] = FRAME_LOST;
      return;
    end
    if (position == 0) begin
      taken_in = frame_head[id][n];
      if (taken_in[6:5] == 2'b00 && taken_in[3:0] == 4'h0) begin
        if (seen[3:0] !== 4'hF || seen[4] !== taken_in[4] || seen[7] !== taken_in[7])
          fail($sformatf("frame %0d left target node %0d with byte 0 %h, came in as %h", id, n, seen, taken_in));
        if (seen[6:5] === 2'b01) frame_result[id] = RESULT_TAKEN;
        else if (seen[6:5] === 2'b10) frame_result[id] = RESULT_REFUSED;
        else fail($sformatf("frame %0d left target node %0d with taken and refused %b", id, n, seen[6:5]));
        frame_target[id] = n;
      end else begin
        expected = taken_in[6:5] != 2'b00 ? taken_in : {taken_in[7:4], taken_in[3:0] - 4'h1};
        if (seen !== expected) fail($sformatf("frame %0d byte 0 left node %0d as %h, expected %h", id, n, seen, expected));
      end
      frame_head[id][n + 1] = seen;
    end else if (position == 1) begin
      if (seen !== frame_word[id][15:8]) fail($sformatf("frame %0d byte 1 left node %0d as %h, sent %h", id, n, seen, frame_word[id][15:8]));
    end else begin
      if (frame_target[id] == n && frame_word[id][4] == 1'b0 && frame_result[id] == RESULT_TAKEN) begin
        frame_read[id] = seen;
      end else if (frame_target[id] >= 0 && frame_target[id] < n && frame_word[id][4] == 1'b0 && frame_result[id] == RESULT_TAKEN) begin
        if (seen !== frame_read[id]) fail($sformatf("frame %0d read value changed from %h to %h at node %0d", id, frame_read[id], seen, n));
      end else if (seen !== frame_word[id][23:16]) begin
        fail($sformatf("frame %0d byte 2 left node %0d as %h, sent %h", id, n, seen, frame_word[id][23:16]));
      end
      if (n == NODES - 1) frame_state[id] = FRAME_BACK;
    end
  endtask

  // WAITS
  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  endtask

  // FRAME ACCESS
  task automatic ring_send(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2, int start_at, output int id);
    if (frame_count >= MAX_FRAMES) give_up("too many frames for the bench's records");
    id = frame_count;
    frame_count++;
    frame_word[id] = {byte2, byte1, byte0};
    frame_head[id][0] = byte0;
    frame_start_at[id] = start_at;
    frame_sample_edge[id] = -1;
    frame_state[id] = FRAME_QUEUED;
    frame_target[id] = -1;
    frame_result[id] = RESULT_PASSED;
    frame_read[id] = 8'h00;
    send_queue.push_back(id);
  endtask

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (frame_state[id] == FRAME_QUEUED || frame_state[id] == FRAME_SENT) begin
      wait_ring_cycles(1);
      waited++;
      if (waited > 200) give_up($sformatf("frame %0d never came back", id));
    end
  endtask

  task automatic access(int node, bit write, logic [7:0] address, logic [7:0] data, output int result, output logic [7:0] value);
    int id;
    ring_send({3'b000, write, 4'(node)}, address, data, 0, id);
    ring_wait(id);
    if (frame_state[id] != FRAME_BACK) give_up($sformatf("frame %0d to node %0d was lost", id, node));
    if (frame_target[id] != node) fail($sformatf("frame %0d with hop count %0d was performed by node %0d", id, node, frame_target[id]));
    result = frame_result[id];
    value = frame_read[id];
  endtask

  task automatic read_expect(int node, logic [7:0] address, logic [7:0] expected, string what);
    int result;
    logic [7:0] value;
    access(node, 1'b0, address, 8'h00, result, value);
    if (result != RESULT_TAKEN) fail($sformatf("read of %0s from node %0d refused", what, node));
    else if (value !== expected) fail($sformatf("%0s of node %0d reads %h, expected %h", what, node, value, expected));
  endtask

  task automatic write_expect(int node, logic [7:0] address, logic [7:0] data, string what);
    int result;
    logic [7:0] value;
    access(node, 1'b1, address, data, result, value);
    if (result != RESULT_TAKEN) fail($sformatf("write of %0s to node %0d refused", what, node));
  endtask

  // Frames that no node performs come back with the hop count less two, or
  // unchanged when they already carry a flag.
  task automatic pass_through(logic [7:0] byte0);
    int id;
    logic [7:0] expected;
    ring_send(byte0, 8'(draw(256)), 8'(draw(256)), 0, id);
    ring_wait(id);
    expected = byte0[6:5] != 2'b00 ? byte0 : {byte0[7:4], byte0[3:0] - 4'h2};
    if (frame_state[id] != FRAME_BACK || frame_target[id] != -1 || frame_head[id][NODES] !== expected)
      fail($sformatf("frame with byte 0 %h came back as %h, expected %h", byte0, frame_head[id][NODES], expected));
  endtask

  // RESETS
  task automatic core_reset(int node, bit level);
    rst_n[node] = level;
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_fall_edge = ring_cycle;
    ring_rise_edge = -1;
  endtask

  task automatic ring_reset_rise();
    ring_rst_n = 1'b1;
    ring_rise_edge = ring_cycle;
  endtask

  // TESTS
  task automatic test_addressing();
    int id;
    int first;
    logic [7:0] scratch [NODES];
    for (int n = 0; n < NODES; n++) begin
      read_expect(n, REGISTER_ID, BLOCK_ID, "ID");
      read_expect(n, REGISTER_SCRATCH, 8'h00, "SCRATCH after reset");
      read_expect(n, REGISTER_CONTROL, 8'h01, "CONTROL after reset");
    end

    // each node keeps its own SCRATCH
    scratch[0] = 8'h5A;
    scratch[1] = 8'hC3;
    for (int n = 0; n < NODES; n++) write_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH");
    for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH");
    for (int k = 0; k < 6; k++) begin
      scratch[k % NODES] = 8'(draw(256));
      write_expect(k % NODES, REGISTER_SCRATCH, scratch[k % NODES], "SCRATCH");
      for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH");
    end

    // frames for no node, and frames that carry a flag already
    for (int hop = 2; hop < 16; hop++) pass_through({3'b000, hop[0], 4'(hop)});
    pass_through(8'h20);
    pass_through(8'h41);
    pass_through(8'h60);
    pass_through(8'hB0);
    pass_through(8'h5F);
    ring_send(8'h80, REGISTER_ID, 8'h00, 0, id);
    ring_wait(id);
    if (frame_target[id] != 0 || frame_result[id] != RESULT_TAKEN || frame_read[id] !== BLOCK_ID || frame_head[id][NODES] !== 8'hAF)
      fail($sformatf("read with the reserved bit set came back as %h from node %0d", frame_head[id][NODES], frame_target[id]));

    // frames alternating between the nodes, each node's own frames eight cycles apart
    first = frame_count;
    for (int k = 0; k < 8; k++) begin
      scratch[k % NODES] = 8'(draw(256));
      ring_send({4'b0001, 4'(k % NODES)}, REGISTER_SCRATCH, scratch[k % NODES], ring_cycle + 3 + 4 * k, id);
    end
    for (int k = 0; k < 8; k++) begin
      ring_wait(first + k);
      if (frame_target[first + k] != k % NODES || frame_result[first + k] != RESULT_TAKEN)
        fail($sformatf("interleaved write %0d to node %0d came back with target %0d result %0d", k, k % NODES, frame_target[first + k], frame_result[first + k]));
    end
    for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH after interleaved writes");
  endtask

  // A core reset of one node refuses that node's frames and no other's.
  task automatic test_core_reset(int node);
    int result;
    logic [7:0] value;
    int other;
    int tries;
    logic [7:0] kept;
    other = 1 - node;
    kept = 8'(draw(256));
    write_expect(other, REGISTER_SCRATCH, kept, "SCRATCH");
    write_expect(node, REGISTER_SCRATCH, 8'hE7, "SCRATCH");
    write_expect(node, REGISTER_CONTROL, 8'h00, "CONTROL");
    core_reset(node, 1'b0);
    wait_ring_cycles(6);
    for (int k = 0; k < 4; k++) begin
      access(node, k[0], REGISTER_SCRATCH, 8'h99, result, value);
      if (result != RESULT_REFUSED) fail($sformatf("frame to node %0d taken while its core is in reset", node));
      access(node, 1'b0, REGISTER_ID, 8'h00, result, value);
      if (result != RESULT_REFUSED) fail($sformatf("ID read from node %0d taken while its core is in reset", node));
      read_expect(other, REGISTER_SCRATCH, kept, "SCRATCH while the other core is in reset");
      read_expect(other, REGISTER_ID, BLOCK_ID, "ID while the other core is in reset");
    end
    pass_through(8'h12);
    core_reset(node, 1'b1);
    tries = 0;
    do begin
      access(node, 1'b0, REGISTER_SCRATCH, 8'h00, result, value);
      tries++;
    end while (result != RESULT_TAKEN && tries < 8);
    if (result != RESULT_TAKEN) fail($sformatf("node %0d still refuses frames long after its core reset", node));
    else if (value !== 8'h00) fail($sformatf("SCRATCH of node %0d reads %h after its core reset", node, value));
    read_expect(node, REGISTER_CONTROL, 8'h01, "CONTROL after core reset");
    read_expect(node, REGISTER_ID, BLOCK_ID, "ID after core reset");
    read_expect(other, REGISTER_SCRATCH, kept, "SCRATCH of the other node");
    $display("ring_chain: node %0d took frames again after %0d tries", node, tries);
  endtask

  // A ring reset drops what is on the ring and keeps the registers.
  task automatic test_ring_reset();
    int id;
    int first;
    int late;
    int early;
    int reach;
    logic [7:0] scratch [NODES];
    for (int n = 0; n < NODES; n++) begin
      scratch[n] = 8'(draw(256));
      write_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH");
    end

    // frames on the ring when it falls
    first = frame_count;
    for (int k = 0; k < 6; k++) ring_send({4'b0000, 4'(k % 3)}, REGISTER_SCRATCH, 8'h00, ring_cycle + 2 + 3 * k, id);
    wait_ring_cycles(18 + draw(10));
    ring_reset_fall();
    wait_ring_cycles(2 + draw(3));
    ring_reset_rise();

    // a frame sampled at the fourth edge after the rise is dropped, later ones are taken
    early = frame_count;
    ring_send(8'h00, REGISTER_ID, 8'h00, ring_rise_edge + RING_OPEN_EDGE - 1, id);
    ring_send(8'h00, REGISTER_ID, 8'h00, ring_rise_edge + RING_OPEN_EDGE + 2, id);
    late = frame_count;
    ring_send(8'h01, REGISTER_SCRATCH, 8'h00, ring_rise_edge + RING_OPEN_EDGE + 5, id);
    for (int k = first; k < frame_count; k++) ring_wait(k);
    if (frame_state[early] != FRAME_LOST) fail("frame sampled at the fourth edge after the ring reset was not dropped");
    if (frame_state[early + 1] != FRAME_BACK || frame_target[early + 1] != 0 || frame_result[early + 1] != RESULT_TAKEN)
      fail("frame to node 0 sampled after the ring reset was not taken");
    if (frame_state[late] != FRAME_BACK || frame_target[late] != 1 || frame_result[late] != RESULT_TAKEN)
      fail("frame to node 1 sampled after the ring reset was not taken");
    reach = 0;
    for (int k = first; k < early; k++) if (frame_state[k] == FRAME_BACK) reach++;
    $display("ring_chain: %0d of 6 frames on the ring came back through the ring reset", reach);
    for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH after ring reset");

    // frames sampled from the fifth edge after a short ring reset
    ring_reset_fall();
    wait_ring_cycles(3);
    ring_reset_rise();
    late = frame_count;
    ring_send(8'h01, REGISTER_SCRATCH, 8'h00, ring_rise_edge + RING_OPEN_EDGE, id);
    ring_send(8'h00, REGISTER_SCRATCH, 8'h00, ring_rise_edge + RING_OPEN_EDGE + 8, id);
    ring_wait(late);
    ring_wait(late + 1);
    for (int k = late; k < late + 2; k++) begin
      if (frame_state[k] != FRAME_BACK || frame_result[k] != RESULT_TAKEN)
        fail($sformatf("frame %0d sampled at the fifth edge after the ring reset or later was not taken", k));
    end
    for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_SCRATCH, scratch[n], "SCRATCH after ring reset");
    for (int n = 0; n < NODES; n++) read_expect(n, REGISTER_STATUS, 8'h00, "STATUS after ring reset");
  endtask

  // WATCHDOG
  initial begin
    #1;
    #200000;
    give_up("watchdog: ring chain still running after 200 us");
  end

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom % 1000);
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h27D4EB2F);
    for (int n = 0; n < NODES; n++) begin
      clock_period_ns[n] = 0.952 + real'(n * (50 + draw(200))) / 1000.0;
      clock_phase_ns[n] = real'(draw(900)) / 1000.0;
    end
    ring_phase_ns = 0.2 + real'(draw(97)) * 0.1;
    $display("ring_chain seed %0d: clk %0.3f and %0.3f ns, ring_clk %0.2f ns", seed, clock_period_ns[0], clock_period_ns[1], ring_period_ns);
    for (int s = 0; s <= NODES; s++) begin
      for (int i = 0; i < PIPE; i++) begin
        pipe_frame[s][i] = -1;
        pipe_position[s][i] = 0;
      end
    end

    fork
      begin
        #(clock_phase_ns[0]);
        forever #(clock_period_ns[0] / 2.0) clk[0] = ~clk[0];
      end
      begin
        #(clock_phase_ns[1]);
        forever #(clock_period_ns[1] / 2.0) clk[1] = ~clk[1];
      end
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // both resets at power-up
    #0.1;
    rst_n = '0;
    ring_rst_n = 1'b0;
    ring_fall_edge = 0;
    ring_on = 1'b1;
    wait_ring_cycles(4);
    rst_n = '1;
    ring_reset_rise();
    wait_ring_cycles(RING_OPEN_EDGE + 2);

    test_addressing();
    test_core_reset(1);
    test_core_reset(0);
    test_ring_reset();

    wait_ring_cycles(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
