`timescale 1ns/1ps

module ginan_vs_tb;

  // SIZES
  localparam int LOAD_WORDS = 16384;
  localparam int ATTRIBUTE_WORDS = 16384;
  localparam int EXPORT_WORDS = 65536;
  localparam int INDEX_WORDS = 8192;
  localparam int MAX_LOADS = 16;
  localparam int MAX_BATCHES = 64;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_ERRORS = 10;
  localparam int WORKLOAD_BUNDLES = 8;
  localparam int RING_LATENCY = 8;
  localparam int CORE_QUIET_EDGE = 3;    // first sampled clk edge with the core's ports closed after rst_n falls
  localparam int RING_QUIET_EDGE = 2;    // first ring_clk edge after ring_rst_n falls with ring_out quiet
  localparam int CORE_OPEN_EDGE = 6;     // first clk edge after rst_n rises that takes a state-load beat
  localparam int RING_OPEN_EDGE = 5;     // first ring_clk edge after ring_rst_n rises that takes a frame

  // RING REGISTERS
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_BATCHES = 8'h03;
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

  // EXPORT READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_NEVER = 4;

  // RANDOM STREAMS
  localparam int STREAM_CORE = 0;
  localparam int STREAM_RING = 1;
  localparam int STREAM_TEST = 2;

  // RUN SETTINGS
  real period_ns = 0.952;
  real ring_period_ns = 10.03;
  real ring_phase_ns = 0.3;
  real clock_advance_ns = 0.0;    // taken once from the next clk half cycle
  real watchdog_ns = 400000.0;
  int seed = 1;
  string test_name = "workload";

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int cycle = 0;
  int ring_cycle = 0;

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
  logic exp_ready = 1'b0;
  logic [127:0] exp_data;
  logic exp_last;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic ring_out_start;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void fail(string why);
    errors++;
    $display("BENCH FAIL %0s (clk edge %0d, ring edge %0d)", why, cycle, ring_cycle);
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
  // An own generator keeps every run the same in every simulator and netlist.
  logic [31:0] random_state [3];

  function automatic int draw(int stream, int range);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    if (range <= 1) return 0;
    return int'(x % 32'(range));
  endfunction

  // CASE FILES
  logic [143:0] load_file [LOAD_WORDS];
  logic [135:0] attribute_file [ATTRIBUTE_WORDS];
  logic [135:0] export_file [EXPORT_WORDS];
  logic [31:0] index_file [INDEX_WORDS];
  string case_name = "";
  int case_loads = 0;
  int case_batches = 0;
  int load_first [MAX_LOADS];
  int load_beats [MAX_LOADS];
  int batch_first [MAX_BATCHES];
  int batch_beats [MAX_BATCHES];
  int export_first [MAX_LOADS * MAX_BATCHES];
  int export_beats [MAX_LOADS * MAX_BATCHES];
  logic [1:0] stack_flags [MAX_LOADS * MAX_BATCHES];
  logic [127:0] state_words [MAX_LOADS * 6];
  int exports_per_vertex [MAX_LOADS];
  int attributes_per_vertex [MAX_LOADS];

  task automatic read_case(string name);
    string base;
    int line;
    logic [127:0] words [6];
    int address;
    base = {"tests/cases/", name};
    for (int i = 0; i < INDEX_WORDS; i++) index_file[i] = '0;
    $readmemh({base, ".index.hex"}, index_file);
    $readmemh({base, ".ld.hex"}, load_file);
    $readmemh({base, ".attr.hex"}, attribute_file);
    $readmemh({base, ".exp.hex"}, export_file);
    case_name = name;
    case_loads = int'(index_file[0][31:16]);
    case_batches = int'(index_file[0][15:0]);
    if (case_loads < 1 || case_loads > MAX_LOADS || case_batches < 1 || case_batches > MAX_BATCHES)
      give_up($sformatf("case %0s is missing or has %0d loads and %0d batches", name, case_loads, case_batches));
    line = 1;
    for (int l = 0; l < case_loads; l++) begin
      load_first[l] = int'(index_file[line][31:16]);
      load_beats[l] = int'(index_file[line][15:0]);
      line++;
    end
    for (int b = 0; b < case_batches; b++) begin
      batch_first[b] = int'(index_file[line][31:16]);
      batch_beats[b] = int'(index_file[line][15:0]);
      line++;
    end
    for (int l = 0; l < case_loads; l++) begin
      for (int b = 0; b < case_batches; b++) begin
        export_first[l * MAX_BATCHES + b] = int'(index_file[line][31:16]);
        export_beats[l * MAX_BATCHES + b] = int'(index_file[line][15:0]);
        line++;
      end
    end
    for (int l = 0; l < case_loads; l++) begin
      for (int b = 0; b < case_batches; b++) begin
        stack_flags[l * MAX_BATCHES + b] = index_file[line][1:0];
        line++;
      end
    end

    // file consistency
    for (int l = 0; l < case_loads; l++) begin
      if (load_beats[l] < 1 || load_file[load_first[l] + load_beats[l] - 1][138] !== 1'b1)
        give_up($sformatf("case %0s load %0d does not end with ld_last", name, l));
    end
    for (int b = 0; b < case_batches; b++) begin
      if (batch_beats[b] < 1 || attribute_file[batch_first[b] + batch_beats[b] - 1][128] !== 1'b1)
        give_up($sformatf("case %0s batch %0d does not end with attr_last", name, b));
    end

    // state registers after each load
    for (int k = 0; k < 6; k++) words[k] = '0;
    for (int l = 0; l < case_loads; l++) begin
      for (int i = load_first[l]; i < load_first[l] + load_beats[l]; i++) begin
        address = int'(load_file[i][137:128]);
        if (address >= 'h300 && address <= 'h305) words[address - 'h300] = load_file[i][127:0];
      end
      for (int k = 0; k < 6; k++) state_words[l * 6 + k] = words[k];
      exports_per_vertex[l] = int'(words[0][27:24]) + 1;
      attributes_per_vertex[l] = int'(words[0][19:16]) + 1;
    end
    $display("case %0s: %0d loads, %0d batches", name, case_loads, case_batches);
  endtask

  // CORE PORT STATE
  typedef struct packed {
    logic custom;
    logic [15:0] first;
    logic [15:0] beats;
    logic [7:0] version;
    logic [31:0] start_edge;
  } load_item_t;

  load_item_t load_queue [$];
  int attribute_queue [$];
  logic [143:0] custom_load [16];

  bit engine_on = 1'b0;
  int judge_from_edge = CORE_QUIET_EDGE;
  int attribute_gap_percent = 0;
  int load_gap_percent = 0;
  int load_pace = 0;
  int load_offer_edge = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_stall_left = 0;
  int ready_burst_left = 0;

  bit attribute_pause = 1'b0;
  int unmarked_percent = 0;       // full batches that end at their eighth vertex without attr_last
  bit attribute_unmarked = 1'b0;
  int attribute_batch = -1;
  int attribute_beat = 0;
  bit attribute_hold = 1'b0;
  bit load_active = 1'b0;
  load_item_t load_item;
  int load_beat = 0;
  bit load_hold = 1'b0;

  // batches in the order in which their first beats were taken
  int batch_case [MAX_RECORDS];
  int batch_version [MAX_RECORDS];
  int batch_open_edge [MAX_RECORDS];
  int batch_close_edge [MAX_RECORDS];
  int batch_export_edge [MAX_RECORDS];
  int batch_done_edge [MAX_RECORDS];
  int batch_export_base [MAX_RECORDS];
  int batch_export_beats [MAX_RECORDS];
  int batch_export_position [MAX_RECORDS];
  int batches_opened = 0;
  int export_head = 0;
  bit batch_is_open = 1'b0;
  int batches_exported = 0;
  logic [1:0] expected_flags = 2'b00;

  // loads
  bit load_in_progress = 1'b0;
  bit load_full_rate = 1'b0;
  int load_wait_edge = -1;
  int load_first_edge = -1;
  int load_end_edge = -1;
  int current_version = -1;
  bit need_first_load = 1'b1;

  // resets and observations
  int core_fall_edge = 0;
  int core_rise_edge = -1;
  bit core_reset_dropped = 1'b1;
  bit export_pending = 1'b0;
  logic [128:0] export_pending_word = '0;
  bit attribute_ready_before = 1'b0;
  int first_attribute_after_load = -1;

  // CORE PORT ENGINE
  // Inputs change and outputs are read at the falling edge of clk, so every
  // transfer is decided half a cycle before the rising edge that makes it.
  always @(negedge clk) begin
    if (engine_on) engine_step(cycle + 1);
  end

  task automatic engine_step(int at);
    bit judged;
    bit ready;
    logic [143:0] load_word;
    logic [135:0] attribute_word;
    judged = at >= judge_from_edge;

    // core reset takes effect
    if (!core_reset_dropped && at >= core_fall_edge + CORE_QUIET_EDGE) begin
      drop_in_flight();
      core_reset_dropped = 1'b1;
    end

    // outputs that are known after a reset
    if (judged) begin
      if (attr_ready !== 1'b0 && attr_ready !== 1'b1) fail("attr_ready is unknown");
      if (ld_ready !== 1'b0 && ld_ready !== 1'b1) fail("ld_ready is unknown");
      if (exp_valid !== 1'b0 && exp_valid !== 1'b1) fail("exp_valid is unknown");
      if (core_fall_edge >= 0 && at >= core_fall_edge + CORE_QUIET_EDGE) begin
        if ((core_rise_edge < 0 || at < core_rise_edge + CORE_OPEN_EDGE) && ld_ready !== 1'b0)
          fail("ld_ready is high while the core is in reset");
        if (core_rise_edge >= 0 && at == core_rise_edge + CORE_OPEN_EDGE && ld_ready !== 1'b1)
          fail("ld_ready is not high at the sixth clk edge after rst_n rose");
        if (need_first_load && attr_ready !== 1'b0)
          fail("attr_ready is high before the first state load after reset has ended");
      end
      if (ld_ready === 1'b1 && attr_ready === 1'b1) fail("ld_ready and attr_ready are high together");
      if (ld_ready === 1'b1 && (export_head != batches_opened || batch_is_open))
        fail($sformatf("ld_ready is high while batch record %0d is not exported", export_head));
      if (load_in_progress && attr_ready !== 1'b0) fail("attr_ready is high during a state load");
      if (load_in_progress && load_full_rate && ld_ready !== 1'b1) fail("ld_ready fell during a state load");
      if (load_wait_edge >= 0 && at - 1 >= load_wait_edge + 2 && attribute_ready_before && attr_ready === 1'b1)
        fail("attr_ready is high for two cycles running while a state load waits");
    end
    attribute_ready_before = attr_ready === 1'b1;

    // export
    ready = 1'b0;
    if (judged) begin
      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_RANDOM: ready = draw(STREAM_CORE, 100) < ready_percent;
        READY_ALTERNATE: ready = at[0];
        READY_STALLS: begin
          if (ready_stall_left > 0) begin
            ready_stall_left--;
          end else if (ready_burst_left > 0) begin
            ready = draw(STREAM_CORE, 100) < 60;
            ready_burst_left--;
          end else if (draw(STREAM_CORE, 2) == 0) begin
            ready_stall_left = 64 + draw(STREAM_CORE, 120);
          end else begin
            ready_burst_left = 4 + draw(STREAM_CORE, 60);
            ready = 1'b1;
          end
        end
        default: ready = 1'b0;
      endcase
    end
    exp_ready = ready;
    if (judged) begin
      if (export_pending && (exp_valid !== 1'b1 || {exp_last, exp_data} !== export_pending_word))
        fail("exp_valid, exp_data or exp_last changed before the transfer");
      if (exp_valid === 1'b1 && export_head == batches_opened)
        fail("exp_valid is high with no batch left to export");
      if (exp_valid === 1'b1 && ready) take_export(at, {exp_last, exp_data});
      export_pending = exp_valid === 1'b1 && !ready;
      export_pending_word = {exp_last, exp_data};
    end

    // state load
    if (!load_hold) begin
      if (!load_active && load_queue.size() > 0 && int'(load_queue[0].start_edge) <= at) begin
        load_item = load_queue.pop_front();
        load_active = 1'b1;
        load_beat = 0;
        if (load_item.start_edge != 0 && int'(load_item.start_edge) != at)
          fail($sformatf("bench offered a state load at edge %0d, not %0d", at, load_item.start_edge));
      end
      ld_valid = load_active && judged;
      if (ld_valid && load_gap_percent > 0 && !(load_beat == 0 && load_item.start_edge != 0))
        ld_valid = draw(STREAM_CORE, 100) >= load_gap_percent;
      if (ld_valid && load_pace > 0 && at < load_offer_edge + load_pace) ld_valid = 1'b0;
      if (ld_valid) load_offer_edge = at;
      if (ld_valid) begin
        if (load_item.custom) load_word = custom_load[int'(load_item.first) + load_beat];
        else load_word = load_file[int'(load_item.first) + load_beat];
        ld_last = load_word[138];
        ld_addr = load_word[137:128];
        ld_data = load_word[127:0];
        if (load_beat == 0 && load_wait_edge < 0) load_wait_edge = at;
      end else begin
        ld_last = draw(STREAM_CORE, 2) == 1;
        ld_addr = 10'(draw(STREAM_CORE, 1024));
        ld_data = {4{32'(draw(STREAM_CORE, 1 << 30))}};
      end
    end
    if (ld_valid && ld_ready === 1'b1) begin
      take_load_beat(at);
      load_beat++;
      if (load_beat == int'(load_item.beats)) load_active = 1'b0;
      load_hold = 1'b0;
    end else begin
      load_hold = ld_valid;
    end

    // attributes
    if (attribute_pause) begin
      attribute_hold = 1'b0;
      attr_valid = 1'b0;
    end else if (!attribute_hold) begin
      if (attribute_batch < 0 && attribute_queue.size() > 0) begin
        attribute_batch = attribute_queue.pop_front();
        attribute_beat = 0;
        attribute_unmarked = unmarked_percent > 0 && draw(STREAM_CORE, 100) < unmarked_percent;
      end
      attr_valid = attribute_batch >= 0 && judged;
      if (attr_valid && attribute_gap_percent > 0) attr_valid = draw(STREAM_CORE, 100) >= attribute_gap_percent;
      if (attr_valid) begin
        attribute_word = attribute_file[batch_first[attribute_batch] + attribute_beat];
        attr_last = attribute_word[128];
        attr_data = attribute_word[127:0];

        // a full batch ends at its eighth vertex without attr_last
        if (attribute_unmarked && current_version >= 0 && load_queue.size() == 0 && !load_active
            && batch_beats[attribute_batch] == 8 * attributes_per_vertex[current_version])
          attr_last = 1'b0;
      end else begin
        attr_last = draw(STREAM_CORE, 2) == 1;
        attr_data = {4{32'(draw(STREAM_CORE, 1 << 30))}};
      end
    end
    if (attr_valid && attr_ready === 1'b1) begin
      take_attribute_beat(at);
      attribute_beat++;
      if (attribute_beat == batch_beats[attribute_batch]) attribute_batch = -1;
      attribute_hold = 1'b0;
    end else begin
      attribute_hold = attr_valid;
    end
  endtask

  task automatic drop_in_flight();
    export_head = batches_opened;
    batch_is_open = 1'b0;
    batches_exported = 0;
    expected_flags = 2'b00;
    export_pending = 1'b0;
    attribute_batch = -1;
    attribute_hold = 1'b0;
    need_first_load = 1'b1;
    load_wait_edge = -1;
    if (load_active || load_in_progress) fail("bench cut a state load with a core reset");
  endtask

  task automatic take_load_beat(int at);
    if (load_beat == 0) begin
      if (export_head != batches_opened || batch_is_open)
        fail($sformatf("state load taken before batch record %0d was exported", export_head));
      load_in_progress = 1'b1;
      load_full_rate = load_end_edge < 0 || at > load_end_edge + 4;
      load_first_edge = at;
      load_wait_edge = -1;
    end
    if (load_beat == int'(load_item.beats) - 1) begin
      load_in_progress = 1'b0;
      load_end_edge = at;
      current_version = int'(load_item.version);
      need_first_load = 1'b0;
      first_attribute_after_load = -1;
    end
  endtask

  task automatic take_attribute_beat(int at);
    int r;
    if (load_in_progress) fail("attribute beat taken during a state load");
    if (attribute_beat == 0) begin
      if (need_first_load) fail("batch taken before the first state load after reset has ended");
      if (load_wait_edge >= 0 && at >= load_wait_edge + 2)
        fail($sformatf("batch opened at edge %0d while a state load waits since edge %0d", at, load_wait_edge));
      if (batch_is_open) fail("bench opened a batch inside another");
      if (batches_opened >= MAX_RECORDS) give_up("too many batches for the bench's records");
      r = batches_opened;
      batch_case[r] = attribute_batch;
      batch_version[r] = current_version < 0 ? 0 : current_version;
      batch_open_edge[r] = at;
      batch_close_edge[r] = -1;
      batch_export_edge[r] = -1;
      batch_done_edge[r] = -1;
      batch_export_base[r] = export_first[batch_version[r] * MAX_BATCHES + attribute_batch];
      batch_export_beats[r] = export_beats[batch_version[r] * MAX_BATCHES + attribute_batch];
      batch_export_position[r] = 0;
      batches_opened++;
      batch_is_open = 1'b1;
      if (first_attribute_after_load < 0) first_attribute_after_load = at;
    end
    if (attribute_beat == batch_beats[attribute_batch] - 1) begin
      batch_close_edge[batches_opened - 1] = at;
      batch_is_open = 1'b0;
      if (batch_export_beats[batches_opened - 1] == 0) begin
        batch_done_edge[batches_opened - 1] = at;
        if (export_head == batches_opened - 1) export_head++;
      end
    end
  endtask

  task automatic take_export(int at, logic [128:0] word);
    int r;
    int position;
    logic [128:0] expected;
    r = export_head;
    if (r >= batches_opened) return;
    position = batch_export_position[r];
    if (batch_close_edge[r] < 0 || at <= batch_close_edge[r])
      fail($sformatf("export of batch record %0d before its last attribute beat", r));
    expected = export_file[batch_export_base[r] + position][128:0];
    if (word !== expected) begin
      fail($sformatf("%0s batch %0d (load %0d, record %0d) vertex %0d output %0d: got last %0b %h, expected last %0b %h",
        case_name, batch_case[r], batch_version[r], r, position / exports_per_vertex[batch_version[r]],
        position % exports_per_vertex[batch_version[r]], word[128], word[127:0], expected[128], expected[127:0]));
    end
    if (position == 0) batch_export_edge[r] = at;
    batch_export_position[r] = position + 1;
    if (position + 1 == batch_export_beats[r]) begin
      batch_done_edge[r] = at;
      expected_flags = expected_flags | stack_flags[batch_version[r] * MAX_BATCHES + batch_case[r]];
      batches_exported++;
      export_head++;
      while (export_head < batches_opened && batch_close_edge[export_head] >= 0 && batch_export_beats[export_head] == 0)
        export_head++;
    end
  endtask

  // RING STATE
  logic [23:0] frame_word [MAX_FRAMES];
  int frame_start_at [MAX_FRAMES];
  int frame_state [MAX_FRAMES];
  int frame_result [MAX_FRAMES];
  logic [7:0] frame_read [MAX_FRAMES];
  int frame_sample_edge [MAX_FRAMES];
  int frame_count = 0;
  int ring_queue [$];
  int ring_sending = -1;
  int ring_position = 0;
  int pipe_frame [32];
  int pipe_position [32];
  bit ring_engine_on = 1'b0;
  int ring_judge_from = RING_QUIET_EDGE;
  int ring_fall_edge = 0;
  int ring_rise_edge = -1;

  // RING ENGINE
  // A byte sampled at ring edge t must be on ring_out after edge t + 8,
  // which the engine reads at the falling edge that follows.
  always @(negedge ring_clk) begin
    if (ring_engine_on) ring_step(ring_cycle + 1);
  end

  function automatic bit frame_dropped(int id, int due);
    if (ring_fall_edge < 0 || due < ring_fall_edge + RING_QUIET_EDGE) return 1'b0;
    if (ring_rise_edge >= 0 && frame_sample_edge[id] >= ring_rise_edge + RING_OPEN_EDGE) return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_step(int at);
    int due;
    int slot;
    int id;
    int position;

    // byte due now
    due = at - 1;
    slot = due % 32;
    id = pipe_frame[slot];
    position = pipe_position[slot];
    pipe_frame[slot] = -1;
    if (due >= ring_judge_from) begin
      if (id >= 0 && !frame_dropped(id, due)) begin
        check_ring_byte(id, position);
      end else begin
        if (ring_out_valid !== 1'b0 || ring_out_start !== 1'b0)
          fail($sformatf("ring_out_valid or ring_out_start high with no byte due at ring edge %0d", due));
        if (id >= 0) frame_state[id] = FRAME_LOST;
      end
    end else if (id >= 0) begin
      frame_state[id] = FRAME_LOST;
    end

    // next byte to send
    if (ring_sending < 0 && ring_queue.size() > 0) begin
      id = ring_queue[0];
      if (frame_start_at[id] <= 0 || frame_start_at[id] == at) begin
        ring_sending = ring_queue.pop_front();
        ring_position = 0;
      end else if (frame_start_at[id] < at) begin
        fail($sformatf("bench missed ring edge %0d for a frame", frame_start_at[id]));
        frame_state[ring_queue.pop_front()] = FRAME_LOST;
      end
    end
    if (ring_sending >= 0) begin
      ring_in = frame_word[ring_sending][ring_position * 8 +: 8];
      ring_in_valid = 1'b1;
      ring_in_start = ring_position == 0;
      if (ring_position == 0) begin
        frame_sample_edge[ring_sending] = at;
        frame_state[ring_sending] = FRAME_SENT;
      end
      pipe_frame[(at + RING_LATENCY) % 32] = ring_sending;
      pipe_position[(at + RING_LATENCY) % 32] = ring_position;
      ring_position++;
      if (ring_position == 3) ring_sending = -1;
    end else begin
      // idle noise, which carries no frame byte whatever ring_in_start holds
      ring_in = 8'(draw(STREAM_RING, 256));
      ring_in_valid = 1'b0;
      ring_in_start = draw(STREAM_RING, 2) == 1;
    end
  endtask

  task automatic check_ring_byte(int id, int position);
    logic [7:0] sent;
    logic [7:0] expected;
    bit target;
    sent = frame_word[id][position * 8 +: 8];
    target = sent[6:5] == 2'b00 && sent[3:0] == 4'h0;
    if (ring_out_valid !== 1'b1 || ring_out_start !== (position == 0)) begin
      fail($sformatf("frame %0d byte %0d is not on ring_out %0d ring edges after it was sampled", id, position, RING_LATENCY));
      frame_state[id] = FRAME_LOST;
      return;
    end
    if (frame_state[id] == FRAME_LOST) return;
    if (position == 0) begin
      if (target) begin
        if (ring_out[3:0] !== 4'hF || ring_out[4] !== sent[4] || ring_out[7] !== sent[7])
          fail($sformatf("frame %0d to this node came back with byte 0 %h, sent %h", id, ring_out, sent));
        if (ring_out[6:5] === 2'b01) frame_result[id] = RESULT_TAKEN;
        else if (ring_out[6:5] === 2'b10) frame_result[id] = RESULT_REFUSED;
        else begin
          fail($sformatf("frame %0d came back with taken and refused %b", id, ring_out[6:5]));
          frame_result[id] = RESULT_REFUSED;
        end
      end else begin
        expected = sent[6:5] != 2'b00 ? sent : {sent[7:4], sent[3:0] - 4'h1};
        if (ring_out !== expected) fail($sformatf("frame %0d byte 0 forwarded as %h, expected %h", id, ring_out, expected));
        frame_result[id] = RESULT_PASSED;
      end
    end else if (position == 1) begin
      if (ring_out !== sent) fail($sformatf("frame %0d byte 1 forwarded as %h, expected %h", id, ring_out, sent));
    end else begin
      frame_read[id] = ring_out;
      if (!(frame_word[id][4] == 1'b0 && frame_result[id] == RESULT_TAKEN) && ring_out !== sent)
        fail($sformatf("frame %0d byte 2 forwarded as %h, expected %h", id, ring_out, sent));
      frame_state[id] = FRAME_BACK;
    end
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  endtask

  function automatic bit core_idle();
    return attribute_queue.size() == 0 && attribute_batch < 0 && !batch_is_open && export_head == batches_opened
      && load_queue.size() == 0 && !load_active && !load_in_progress;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!core_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        give_up($sformatf("no progress after %0d cycles: %0d batches taken, %0d exported, %0d queued, load queued %0d active %0b",
          limit, batches_opened, export_head, attribute_queue.size(), load_queue.size(), load_active));
    end
  endtask

  task automatic wait_offered(int limit);
    int waited;
    waited = 0;
    while (attribute_queue.size() != 0 || attribute_batch >= 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) give_up($sformatf("attribute port took no batch for %0d cycles", limit));
    end
  endtask

  task automatic wait_loaded(int limit);
    int waited;
    waited = 0;
    while (load_queue.size() != 0 || load_active || load_in_progress) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) give_up($sformatf("state load not taken after %0d cycles", limit));
    end
  endtask

  // TRAFFIC
  task automatic push_load(int l);
    load_item_t item;
    item.custom = 1'b0;
    item.first = 16'(load_first[l]);
    item.beats = 16'(load_beats[l]);
    item.version = 8'(l);
    item.start_edge = 0;
    load_queue.push_back(item);
  endtask

  // A core reset clears the state registers and keeps the memories, so a load
  // of the six state words of a version restores that version.
  task automatic push_state_load(int version, int start_edge);
    load_item_t item;
    for (int k = 0; k < 6; k++) custom_load[k] = {5'b0, k == 5, 10'('h300 + k), state_words[version * 6 + k]};
    item.custom = 1'b1;
    item.first = 0;
    item.beats = 6;
    item.version = 8'(version);
    item.start_edge = 32'(start_edge);
    load_queue.push_back(item);
  endtask

  task automatic push_batches(int count, bit shuffle);
    int order [MAX_BATCHES];
    int pick;
    int swap;
    for (int b = 0; b < count; b++) order[b] = b % case_batches;
    if (shuffle) begin
      for (int b = count - 1; b > 0; b--) begin
        pick = draw(STREAM_TEST, b + 1);
        swap = order[b];
        order[b] = order[pick];
        order[pick] = swap;
      end
    end
    for (int b = 0; b < count; b++) attribute_queue.push_back(order[b]);
  endtask

  // Each load of the case, followed by its batches. The next load is offered
  // while those batches still run, so it waits for them.
  task automatic run_case(string name, int rounds, bit shuffle);
    read_case(name);
    for (int l = 0; l < case_loads; l++) begin
      push_load(l);
      wait_loaded(20000);
      for (int k = 0; k < rounds; k++) push_batches(case_batches, shuffle);
      wait_offered(20000 * rounds);
    end
    wait_idle(20000);
  endtask

  // RING ACCESS
  task automatic ring_send(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2, int start_at, output int id);
    if (frame_count >= MAX_FRAMES) give_up("too many ring frames for the bench's records");
    id = frame_count;
    frame_count++;
    frame_word[id] = {byte2, byte1, byte0};
    frame_start_at[id] = start_at;
    frame_state[id] = FRAME_QUEUED;
    frame_result[id] = RESULT_PASSED;
    frame_read[id] = 8'h00;
    frame_sample_edge[id] = -1;
    ring_queue.push_back(id);
  endtask

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (frame_state[id] == FRAME_QUEUED || frame_state[id] == FRAME_SENT) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) give_up($sformatf("ring frame %0d never came back", id));
    end
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [7:0] data, output int result, output logic [7:0] value);
    int id;
    ring_send({3'b000, write, 4'h0}, address, data, 0, id);
    ring_wait(id);
    if (frame_state[id] != FRAME_BACK) give_up($sformatf("ring frame %0d to register %h was lost", id, address));
    result = frame_result[id];
    value = frame_read[id];
  endtask

  task automatic ring_read_expect(logic [7:0] address, logic [7:0] expected, string what);
    int result;
    logic [7:0] value;
    ring_access(1'b0, address, 8'h00, result, value);
    if (result != RESULT_TAKEN) fail($sformatf("read of %0s (register %h) refused", what, address));
    else if (value !== expected) fail($sformatf("%0s (register %h) reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic ring_write_expect(logic [7:0] address, logic [7:0] data, string what);
    int result;
    logic [7:0] value;
    ring_access(1'b1, address, data, result, value);
    if (result != RESULT_TAKEN) fail($sformatf("write of %0s (register %h) refused", what, address));
  endtask

  // Checked once the core is idle: nothing busy, nothing loading, sticky
  // flags as the batches since the last clear left them.
  task automatic check_registers_idle();
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0000}, "STATUS when idle");
    ring_read_expect(REGISTER_BATCHES, 8'(batches_exported), "BATCHES");
    ring_read_expect(REGISTER_ID, BLOCK_ID, "ID");
  endtask

  // RESETS
  task automatic core_reset_fall();
    attribute_pause = 1'b1;
    attribute_queue.delete();
    rst_n = 1'b0;
    core_fall_edge = cycle;
    core_rise_edge = -1;
    core_reset_dropped = 1'b0;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    core_rise_edge = cycle;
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

  task automatic start_up();
    for (int i = 0; i < 32; i++) begin
      pipe_frame[i] = -1;
      pipe_position[i] = 0;
    end
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_edge = 0;
    ring_fall_edge = 0;
    engine_on = 1'b1;
    ring_engine_on = 1'b1;
    wait_ring_cycles(4);
    ring_reset_rise();
    wait_cycles(7);
    core_reset_rise();
    while (ring_cycle < ring_rise_edge + RING_OPEN_EDGE) wait_cycles(1);
  endtask

  // THROUGHPUT
  task automatic report_throughput();
    int first;
    int last;
    int full;
    real interval;
    real vertices;
    real figure;
    full = 0;
    for (int r = 0; r < batches_opened; r++) begin
      if (batch_export_beats[r] == 8 * exports_per_vertex[batch_version[r]]) full = r;
      else break;
    end
    first = 2;
    last = full - 1;
    if (last - first < 4) give_up("workload has too few full batches to measure throughput");
    interval = real'(batch_export_edge[last] - batch_export_edge[first]) / real'(last - first);
    vertices = real'(batch_export_beats[first]) / real'(exports_per_vertex[batch_version[first]]);
    figure = interval / vertices / real'(WORKLOAD_BUNDLES);
    $display("workload: %0.2f cycles per batch over batches %0d to %0d", interval, first, last);
    $display("FIGURE vertex_cycles_per_bundle %0.3f", figure);

    // steady-state window for power, in ns from the start of the run
    $display("FIGURE steady_from_ns %0.1f", (real'(batch_export_edge[first]) - 0.5) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", (real'(batch_done_edge[last]) - 0.5) * period_ns);
    if (figure > 1.0005) fail($sformatf("throughput is one batch every %0.2f cycles, not %0d", interval, 8 * WORKLOAD_BUNDLES));
  endtask

  // TESTS
  task automatic test_workload();
    read_case("workload");
    push_load(0);
    push_batches(case_batches, 1'b0);
    wait_idle(20000);
    report_throughput();
    $display("FIGURE cycles %0d", cycle);
    check_registers_idle();
  endtask

  task automatic test_stalls();
    unmarked_percent = 50;
    attribute_gap_percent = 25 + draw(STREAM_TEST, 20);
    load_gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_percent = 55 + draw(STREAM_TEST, 30);
    run_case("workload", 2, 1'b1);
    attribute_gap_percent = 10 + draw(STREAM_TEST, 40);
    ready_percent = 40 + draw(STREAM_TEST, 40);
    run_case("ops", 2, 1'b1);
    attribute_gap_percent = 20;
    run_case("batches", 1, 1'b1);
    check_registers_idle();
  endtask

  task automatic test_plain(string name);
    run_case(name, 1, 1'b0);
    check_registers_idle();
  endtask

  // One batch at a time, so the sticky stack flags can be read and cleared
  // for each batch.
  task automatic test_flow();
    logic [1:0] flags;
    read_case("flow");
    for (int l = 0; l < case_loads; l++) begin
      push_load(l);
      wait_loaded(20000);
      for (int b = 0; b < case_batches; b++) begin
        attribute_queue.push_back(b);
        wait_idle(20000);
        flags = stack_flags[l * MAX_BATCHES + b];
        if (expected_flags !== flags) give_up("bench lost track of the stack flags");
        ring_read_expect(REGISTER_STATUS, {2'b00, flags, 4'b0000}, $sformatf("STATUS after flow batch %0d load %0d", b, l));
        ring_write_expect(REGISTER_STATUS, 8'hCF, "STATUS with zeros in its flags");
        ring_read_expect(REGISTER_STATUS, {2'b00, flags, 4'b0000}, "STATUS after writing zeros to its flags");
        if (flags != 2'b00) begin
          ring_write_expect(REGISTER_STATUS, 8'h10, "STATUS clearing STACK_OVERFLOW");
          ring_read_expect(REGISTER_STATUS, {2'b00, flags[1], 5'b00000}, "STATUS after clearing STACK_OVERFLOW");
          ring_write_expect(REGISTER_STATUS, 8'h20, "STATUS clearing STACK_UNDERFLOW");
          ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS after clearing both flags");
        end
        expected_flags = 2'b00;
      end
    end
    check_registers_idle();
  endtask

  task automatic test_handover();
    attribute_gap_percent = 5;
    ready_mode = READY_STALLS;
    run_case("handover", 2, 1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_batches(case_batches, 1'b1);
    wait_idle(20000);

    // BATCHES wraps past 255 on the short program
    ready_mode = READY_ALWAYS;
    attribute_gap_percent = 0;
    while (batches_exported < 260) begin
      push_batches(case_batches, 1'b1);
      wait_offered(20000);
    end
    wait_idle(20000);

    // batches of every size, some ending early in their last vertex, back to back
    run_case("batches", 1, 1'b0);
    run_case("short", 1, 1'b0);

    // the same with gaps, stalled exports and full batches without attr_last
    attribute_gap_percent = 30;
    unmarked_percent = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    run_case("batches", 1, 1'b1);
    run_case("short", 1, 1'b1);
    unmarked_percent = 0;
    check_registers_idle();
  endtask

  task automatic test_exp_ready();
    read_case("workload");
    push_load(0);
    wait_loaded(20000);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_batches(case_batches, 1'b1);
    wait_offered(20000);
    wait_idle(20000);
    ready_mode = READY_ALTERNATE;
    push_batches(case_batches, 1'b1);
    wait_offered(20000);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    push_batches(case_batches, 1'b1);
    wait_offered(20000);
    ready_percent = 80;
    push_batches(case_batches, 1'b1);
    wait_idle(20000);
    check_registers_idle();
  endtask

  function automatic void show_batches(int first);
    for (int r = first; r < batches_opened; r++)
      $display("  batch record %0d: case batch %0d, load %0d, taken at edges %0d to %0d, exported at edges %0d to %0d",
        r, batch_case[r], batch_version[r], batch_open_edge[r], batch_close_edge[r], batch_export_edge[r], batch_done_edge[r]);
    $display("  last load taken at edges %0d to %0d", load_first_edge, load_end_edge);
  endfunction

  function automatic int record_of(int case_batch, int after);
    for (int r = after; r < batches_opened; r++) begin
      if (batch_case[r] == case_batch) return r;
    end
    return -1;
  endfunction

  task automatic expect_version(int r, int version, string what);
    if (r < 0) fail($sformatf("%0s: batch never taken", what));
    else if (batch_version[r] != version)
      fail($sformatf("%0s: batch %0d ran with load %0d, expected load %0d", what, batch_case[r], batch_version[r], version));
  endtask

  task automatic test_loads();
    int mark;
    int r;
    int load_start;
    int waited;
    int held;
    read_case("loads");
    if (case_loads < 3 || case_batches < 6) give_up("case loads needs 3 loads and 6 batches");

    // a batch offered after reset, before any load
    attribute_queue.push_back(0);
    wait_cycles(60);
    push_load(0);
    wait_idle(20000);
    expect_version(record_of(0, 0), 0, "batch offered before the first load");

    // a load raised between two beats of an open batch, batches following back to back
    mark = batches_opened;
    for (int b = 1; b < 6; b++) attribute_queue.push_back(b);
    waited = 0;
    while (!(attribute_batch == 2 && attribute_beat >= 3 && batch_is_open)) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) give_up("batch 2 never opened");
    end
    push_load(1);
    wait_idle(40000);
    expect_version(record_of(2, mark), 0, "batch open when the load arrived");
    expect_version(record_of(3, mark), 1, "batch offered behind the open batch");
    expect_version(record_of(5, mark), 1, "last batch offered while the load waited");
    r = record_of(2, mark);
    if (r >= 0 && load_first_edge <= batch_done_edge[r]) fail("load taken before the open batch was exported");

    // attributes offered ahead of a load while exports are held
    mark = batches_opened;
    ready_mode = READY_NEVER;
    push_batches(12, 1'b0);
    wait_cycles(300);
    push_load(2);
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_idle(40000);
    if (batch_version[batches_opened - 1] != 2) begin
      fail("batches offered after the load did not run with it");
      show_batches(mark);
    end
    for (int k = mark; k < batches_opened; k++) begin
      if (batch_version[k] == 2 && batch_open_edge[k] < load_end_edge) fail("batch ran with a load that had not ended");
    end

    // ld_valid and attr_valid rising together on an idle block
    wait_cycles(20);
    mark = batches_opened;
    load_start = cycle + 1;
    push_load(0);
    attribute_queue.push_back(4);
    wait_idle(20000);
    r = record_of(4, mark);
    if (r >= 0 && batch_open_edge[r] == load_start) begin
      $display("loads: batch taken with the load in the same edge, exported first");
      expect_version(r, 2, "batch taken at the edge where the load was offered");
    end else begin
      $display("loads: load taken ahead of the batch offered with it");
      expect_version(r, 0, "batch offered with the load");
    end

    // two loads back to back, batches offered behind them
    mark = batches_opened;
    push_load(1);
    push_load(2);
    while (!load_in_progress) wait_cycles(1);
    push_batches(6, 1'b1);
    wait_idle(40000);
    for (int k = mark; k < batches_opened; k++) expect_version(k, 2, "batch behind two loads");

    // A load raised while attribute beats back up behind two full input halves, later
    // each time. Load 2 only selects state, so it always follows load 1.
    for (int k = 0; k < 6; k++) begin
      mark = batches_opened;
      ready_mode = READY_NEVER;
      for (int b = 0; b < 6; b++) attribute_queue.push_back((k + b) % 6);
      waited = 0;
      held = 0;
      while (held < 1 + k) begin
        wait_cycles(1);
        held = (attr_valid === 1'b1 && attr_ready === 1'b0) ? held + 1 : 0;
        waited++;
        if (waited > 20000) give_up("attribute beats never backed up");
      end
      load_start = batches_opened;
      push_load((k + 1) % 3);
      wait_cycles(10 + 30 * k);
      ready_mode = READY_ALWAYS;
      wait_idle(40000);
      if (batches_opened - mark != 6) fail("a batch was lost around a load that waited");
      for (r = mark; r < load_start; r++) begin
        if (batch_done_edge[r] < 0 || batch_done_edge[r] >= load_first_edge)
          fail($sformatf("batch record %0d, taken before the load was raised, not exported before it", r));
      end
    end
    check_registers_idle();
  endtask

  task automatic test_core_reset();
    int result;
    logic [7:0] value;
    int id;
    int waited;
    int tries;
    read_case("workload");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    attribute_gap_percent = 10;
    push_load(0);
    push_batches(12, 1'b1);
    ring_write_expect(REGISTER_SCRATCH, 8'h3C, "SCRATCH");
    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL");

    // assert rst_n while batches are both arriving and leaving
    waited = 0;
    while (!(batches_exported >= 2 && batch_is_open && export_head < batches_opened && batch_export_position[export_head] > 0)) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) give_up("no point with batches both arriving and leaving");
    end
    core_reset_fall();
    while (!core_reset_dropped) wait_cycles(1);
    push_batches(8, 1'b1);
    attribute_pause = 1'b0;

    // the ring runs on, and this node refuses frames
    wait_ring_cycles(5);
    ring_access(1'b0, REGISTER_SCRATCH, 8'h00, result, value);
    if (result != RESULT_REFUSED) fail("read during core reset was not refused");
    ring_access(1'b1, REGISTER_SCRATCH, 8'h77, result, value);
    if (result != RESULT_REFUSED) fail("write during core reset was not refused");
    ring_send(8'h01, REGISTER_SCRATCH, 8'h5D, 0, id);
    ring_wait(id);
    if (frame_state[id] != FRAME_BACK || frame_result[id] != RESULT_PASSED) fail("frame for the next node not passed during core reset");
    wait_ring_cycles(2);

    // release, and offer a state load in the first cycle that can take it
    wait_cycles(1);
    core_reset_rise();
    push_state_load(0, core_rise_edge + CORE_OPEN_EDGE);
    tries = 0;
    do begin
      ring_access(1'b0, REGISTER_SCRATCH, 8'h00, result, value);
      tries++;
    end while (result != RESULT_TAKEN && tries < 6);
    if (result != RESULT_TAKEN) fail("frames still refused long after the core reset ended");
    else if (value !== 8'h00) fail($sformatf("SCRATCH reads %h after a core reset", value));
    $display("core_reset: %0d frames until the node took one", tries);
    if (load_first_edge != core_rise_edge + CORE_OPEN_EDGE) fail($sformatf("first state-load beat taken at edge %0d, rise was at %0d", load_first_edge, core_rise_edge));
    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after core reset");
    wait_idle(40000);
    if (first_attribute_after_load < 0) fail("no batch after the core reset");
    $display("core_reset: load ended at edge %0d, first batch taken at edge %0d", load_end_edge, first_attribute_after_load);
    ring_read_expect(REGISTER_SCRATCH, 8'h00, "SCRATCH after core reset");
    check_registers_idle();
  endtask

  task automatic test_ring_reset();
    int id;
    int first_pass;
    int lost;
    int exported_earlier;
    int result;
    logic [7:0] value;
    read_case("workload");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    attribute_gap_percent = 20;
    push_load(0);
    push_batches(case_batches, 1'b1);
    ring_write_expect(REGISTER_SCRATCH, 8'h5A, "SCRATCH");

    // frames for other nodes in flight when ring_rst_n falls: the first is
    // back before the node is in reset, the second is cut, the rest dropped
    wait_ring_cycles(1);
    first_pass = frame_count;
    for (int k = 0; k < 4; k++) ring_send({4'h0, 4'(k + 1)}, 8'(k), 8'(16 * k), ring_cycle + 3 * k + 1, id);
    wait_ring_cycles(11);
    ring_reset_fall();
    ring_send(8'h10, REGISTER_SCRATCH, 8'h99, ring_fall_edge + 3, id);
    wait_ring_cycles(7);
    ring_reset_rise();

    // a frame whose start byte is sampled at the fourth edge after the rise is dropped
    ring_send(8'h10, REGISTER_SCRATCH, 8'h11, ring_rise_edge + RING_OPEN_EDGE - 1, id);
    ring_wait(id);
    if (frame_state[id] != FRAME_LOST) fail("frame started at the fourth ring edge after ring reset was not dropped");
    lost = 0;
    for (int k = first_pass; k < first_pass + 5; k++) begin
      ring_wait(k);
      if (frame_state[k] == FRAME_LOST) lost++;
    end
    if (frame_state[first_pass] != FRAME_BACK) fail("frame due before ring reset acted was not forwarded");
    if (frame_state[first_pass + 4] != FRAME_LOST) fail("frame sent during ring reset was not dropped");
    $display("ring_reset: %0d of 5 frames sent around the fall were dropped", lost);
    ring_read_expect(REGISTER_SCRATCH, 8'h5A, "SCRATCH after ring reset");
    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after ring reset");
    exported_earlier = batches_exported;
    ring_access(1'b0, REGISTER_BATCHES, 8'h00, result, value);
    if (result != RESULT_TAKEN) fail("read of BATCHES refused after ring reset");
    else if (int'(value) < (exported_earlier & 255) && (exported_earlier & 255) < 250) fail($sformatf("BATCHES reads %0d after ring reset, %0d were exported", value, exported_earlier));

    // a frame whose start byte is sampled at the fifth edge after the rise is taken
    wait_ring_cycles(3);
    ring_reset_fall();
    wait_ring_cycles(3);
    ring_reset_rise();
    ring_send(8'h10, REGISTER_SCRATCH, 8'h22, ring_rise_edge + RING_OPEN_EDGE, id);
    ring_wait(id);
    if (frame_state[id] != FRAME_BACK || frame_result[id] != RESULT_TAKEN)
      fail("write started at the fifth ring edge after ring reset was not taken");
    ring_read_expect(REGISTER_SCRATCH, 8'h22, "SCRATCH written right after ring reset");
    wait_idle(40000);
    check_registers_idle();
  endtask

  task automatic test_ring();
    int id;
    logic [7:0] value;
    int first;
    int exporting;
    logic [7:0] last_taken;
    int taken;
    logic [7:0] address_list [8];
    read_case("workload");
    push_load(0);
    wait_loaded(20000);

    // reset values and unused addresses
    ring_read_expect(REGISTER_ID, BLOCK_ID, "ID");
    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL");
    ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS");
    ring_read_expect(REGISTER_BATCHES, 8'h00, "BATCHES");
    ring_read_expect(REGISTER_SCRATCH, 8'h00, "SCRATCH");
    address_list = '{8'h05, 8'h06, 8'h08, 8'h10, 8'h41, 8'h80, 8'hC4, 8'hFF};
    for (int k = 0; k < 8; k++) ring_read_expect(address_list[k], 8'h00, "unused address");
    ring_write_expect(8'h05, 8'hA5, "unused address");
    ring_read_expect(8'h05, 8'h00, "unused address after a write");
    ring_write_expect(8'h84, 8'h3C, "unused address");
    ring_read_expect(REGISTER_SCRATCH, 8'h00, "SCRATCH after a write to an unused address");
    ring_write_expect(REGISTER_ID, 8'h00, "ID");
    ring_read_expect(REGISTER_ID, BLOCK_ID, "ID after a write");
    ring_write_expect(REGISTER_BATCHES, 8'h55, "BATCHES");
    ring_read_expect(REGISTER_BATCHES, 8'h00, "BATCHES after a write");
    ring_write_expect(REGISTER_STATUS, 8'hFF, "STATUS");
    ring_read_expect(REGISTER_STATUS, 8'h00, "STATUS after a write");

    // SCRATCH and CONTROL
    address_list = '{8'hA5, 8'h5A, 8'hFF, 8'h00, 8'h01, 8'h80, 8'h7E, 8'h3C};
    for (int k = 0; k < 8; k++) begin
      ring_write_expect(REGISTER_SCRATCH, address_list[k], "SCRATCH");
      ring_read_expect(REGISTER_SCRATCH, address_list[k], "SCRATCH");
    end
    ring_write_expect(REGISTER_CONTROL, 8'hFE, "CONTROL");
    ring_read_expect(REGISTER_CONTROL, 8'h00, "CONTROL after writing FE");
    ring_write_expect(REGISTER_CONTROL, 8'h03, "CONTROL");
    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after writing 03");

    // idle noise on ring_in and ring_in_start between frames
    ring_write_expect(REGISTER_SCRATCH, 8'hC3, "SCRATCH");
    wait_ring_cycles(200);
    ring_read_expect(REGISTER_SCRATCH, 8'hC3, "SCRATCH after idle noise on the ring");
    ring_read_expect(REGISTER_CONTROL, 8'h01, "CONTROL after idle noise on the ring");

    // RUN = 0 on an idle block: batches are taken but none starts
    ring_write_expect(REGISTER_CONTROL, 8'h00, "CONTROL.RUN");
    first = batches_opened;
    push_batches(4, 1'b0);
    wait_cycles(800);
    if (export_head != first || (batches_opened > first && batch_export_position[first] != 0) || exp_valid === 1'b1)
      fail("a batch ran while CONTROL.RUN was 0");
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0000}, "STATUS with batches held by RUN = 0");
    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL.RUN");
    wait_idle(20000);

    // RUN = 0 in mid-stream: the running batch ends, no other starts
    push_batches(case_batches, 1'b1);
    while (batches_exported < 3) wait_cycles(1);
    ring_write_expect(REGISTER_CONTROL, 8'h00, "CONTROL.RUN");
    first = export_head;
    wait_cycles(600);
    exporting = 0;
    for (int r = first; r < batches_opened; r++) if (batch_export_position[r] != 0) exporting++;
    if (exporting > 2) fail($sformatf("%0d batches exported after CONTROL.RUN became 0", exporting));
    first = export_head;
    value = 8'(batch_export_position[first]);
    wait_cycles(300);
    if (export_head != first || 8'(batch_export_position[first]) != value) fail("exports went on long after CONTROL.RUN became 0");
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0000}, "STATUS with the stream held by RUN = 0");
    ring_write_expect(REGISTER_CONTROL, 8'h01, "CONTROL.RUN");
    wait_idle(20000);
    ring_read_expect(REGISTER_BATCHES, 8'(batches_exported), "BATCHES");

    // BUSY with exports held, LOADING with a slow load
    ready_mode = READY_NEVER;
    push_batches(2, 1'b0);
    wait_cycles(400);
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0001}, "STATUS with exports held");
    ready_mode = READY_ALWAYS;
    wait_idle(20000);
    load_pace = 150;
    push_load(0);
    while (!load_in_progress) wait_cycles(1);
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0010}, "STATUS during a state load");
    wait_loaded(20000);
    load_pace = 0;
    ring_read_expect(REGISTER_STATUS, {2'b00, expected_flags, 4'b0000}, "STATUS after a state load");

    // forwarding: hop counts, flags and the reserved bit
    address_list = '{8'h01, 8'h02, 8'h0F, 8'h20, 8'h40, 8'h60, 8'h91, 8'h30};
    for (int k = 0; k < 8; k++) begin
      ring_send(address_list[k], 8'(8'h11 * k), 8'(8'hE0 + k), 0, id);
      ring_wait(id);
      if (frame_state[id] != FRAME_BACK || frame_result[id] != RESULT_PASSED)
        fail($sformatf("frame with byte 0 %h was not passed on", address_list[k]));
    end
    ring_send(8'h80, REGISTER_ID, 8'h00, 0, id);
    ring_wait(id);
    if (frame_result[id] != RESULT_TAKEN || frame_read[id] !== BLOCK_ID) fail("read with the reserved bit set failed");

    // frames back to back to this node
    first = frame_count;
    for (int k = 1; k <= 6; k++) ring_send(8'h10, REGISTER_SCRATCH, 8'(8'h10 + k), 0, id);
    ring_send(8'h01, REGISTER_SCRATCH, 8'hEE, 0, id);
    for (int k = 1; k <= 3; k++) ring_send(8'h00, REGISTER_SCRATCH, 8'h00, 0, id);
    ring_wait(id);
    taken = 0;
    last_taken = 8'h7E;
    for (int k = first; k < first + 6; k++) begin
      ring_wait(k);
      if (frame_state[k] != FRAME_BACK) fail("back-to-back write lost");
      if (frame_result[k] == RESULT_TAKEN) begin
        taken++;
        last_taken = frame_word[k][23:16];
      end
    end
    if (frame_result[first] != RESULT_TAKEN) fail("first of the back-to-back writes refused");
    for (int k = first + 7; k < first + 10; k++) begin
      if (frame_result[k] == RESULT_TAKEN && frame_read[k] !== last_taken)
        fail($sformatf("back-to-back read gave %h, last write taken was %h", frame_read[k], last_taken));
    end
    $display("ring: %0d of 6 back-to-back writes taken", taken);
    ring_read_expect(REGISTER_SCRATCH, last_taken, "SCRATCH after back-to-back writes");
    check_registers_idle();
  endtask

  // SLOW CLOCK
  // SCRATCH values that a taken read may return. A write whose frame came back
  // refused may still have been performed when clk is slower than the rule.
  logic [255:0] scratch_held = 256'd1;

  function automatic logic [255:0] held_only(logic [7:0] value);
    return 256'd1 << value;
  endfunction

  // Frames to SCRATCH and ID at random spacing, judged in ring order. While
  // the clock rule holds, a frame that starts eight or more ring cycles after
  // the one before must be taken, and a refused write has no effect.
  task automatic ring_burst(int count, int min_spacing, int max_spacing, bit guaranteed, output int taken, output int refused);
    int first;
    int id;
    int start;
    int distance;
    int kind;
    logic [7:0] value;
    taken = 0;
    refused = 0;
    first = frame_count;
    start = ring_cycle + 2;
    for (int k = 0; k < count; k++) begin
      if (k > 0) start += min_spacing + draw(STREAM_TEST, max_spacing - min_spacing + 1);
      kind = draw(STREAM_TEST, 5);
      if (kind < 2) ring_send(8'h10, REGISTER_SCRATCH, 8'(draw(STREAM_TEST, 256)), start, id);
      else if (kind < 4) ring_send(8'h00, REGISTER_SCRATCH, 8'(draw(STREAM_TEST, 256)), start, id);
      else ring_send(8'h00, REGISTER_ID, 8'(draw(STREAM_TEST, 256)), start, id);
    end

    // judged in ring order
    for (int k = 0; k < count; k++) begin
      id = first + k;
      ring_wait(id);
      if (frame_state[id] != FRAME_BACK) begin
        fail($sformatf("frame %0d lost with clk at %0.3f ns", id, period_ns));
        continue;
      end
      value = frame_word[id][23:16];
      distance = id == 0 ? RING_LATENCY : frame_sample_edge[id] - frame_sample_edge[id - 1];
      if (frame_result[id] == RESULT_TAKEN) taken++;
      else refused++;
      if (guaranteed && distance >= RING_LATENCY && frame_result[id] != RESULT_TAKEN)
        fail($sformatf("frame %0d refused with clk at %0.3f ns, %0d ring cycles after the previous frame", id, period_ns, distance));
      if (frame_word[id][4] == 1'b1) begin
        if (frame_result[id] == RESULT_TAKEN) scratch_held = held_only(value);
        else if (!guaranteed) scratch_held = scratch_held | held_only(value);
      end else if (frame_result[id] == RESULT_TAKEN && frame_word[id][15:8] == REGISTER_ID) begin
        if (frame_read[id] !== BLOCK_ID) fail($sformatf("ID reads %h with clk at %0.3f ns", frame_read[id], period_ns));
      end else if (frame_result[id] == RESULT_TAKEN) begin
        if ($isunknown(frame_read[id]) || !scratch_held[frame_read[id]])
          fail($sformatf("SCRATCH reads %h with clk at %0.3f ns, a value it never held", frame_read[id], period_ns));
        else scratch_held = held_only(frame_read[id]);
      end
    end
  endtask

  // BATCHES read while batches leave must lie between the counts before and after the frame.
  task automatic read_batches_in_flight();
    int result;
    logic [7:0] value;
    int count_before;
    int count_after;
    count_before = batches_exported;
    ring_access(1'b0, REGISTER_BATCHES, 8'h00, result, value);
    count_after = batches_exported;
    if (result != RESULT_TAKEN) fail($sformatf("read of BATCHES refused with clk at %0.3f ns", period_ns));
    else if (count_after < 256 && (int'(value) < count_before || int'(value) > count_after))
      fail($sformatf("BATCHES reads %0d while %0d to %0d batches were exported", value, count_before, count_after));
  endtask

  // The bench's own check that clk runs at least four times as fast as ring_clk.
  task automatic measure_clocks(bit at_ratio);
    realtime clock_span;
    realtime ring_span;
    fork
      begin
        realtime clock_start;
        @(posedge clk);
        clock_start = $realtime;
        repeat (32) @(posedge clk);
        clock_span = ($realtime - clock_start) / 32.0;
      end
      begin
        realtime ring_start;
        @(posedge ring_clk);
        ring_start = $realtime;
        repeat (8) @(posedge ring_clk);
        ring_span = ($realtime - ring_start) / 8.0;
      end
    join
    $display("slow_clock: clk %0.4f ns, ring_clk %0.4f ns, ratio %0.4f", clock_span, ring_span, ring_span / clock_span);
    if (at_ratio && clock_span * 4.0 > ring_span + 0.0001) give_up("bench set clk slower than four times ring_clk");
    #(period_ns / 4.0);
  endtask

  task automatic test_slow_clock();
    int taken;
    int refused;
    int ring_half_ps;
    real nominal;
    real ratio [5];
    int first_batch;
    read_case("workload");
    push_load(0);
    wait_loaded(20000);
    ring_write_expect(REGISTER_SCRATCH, 8'h00, "SCRATCH");
    scratch_held = held_only(8'h00);
    nominal = period_ns;

    // clk at exactly four times ring_clk, periods and phases drawn from the seed
    ring_half_ps = 4 * (1250 + draw(STREAM_TEST, 21));
    ring_period_ns = real'(2 * ring_half_ps) / 1000.0;
    period_ns = ring_period_ns / 4.0;
    measure_clocks(1'b1);
    for (int segment = 0; segment < 6; segment++) begin
      clock_advance_ns = real'(draw(STREAM_TEST, 600)) / 1000.0 * period_ns / 2.0;
      wait_cycles(3);
      if (segment == 3) begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        attribute_gap_percent = 15;
        push_batches(case_batches, 1'b1);
      end
      ring_burst(6, 9, 14, 1'b1, taken, refused);
      ring_burst(8, 8, 8, 1'b1, taken, refused);
      ring_burst(10, 3, 10, 1'b1, taken, refused);
      if (segment >= 3) read_batches_in_flight();
      $display("slow_clock: segment %0d at the ratio, last burst %0d taken and %0d refused", segment, taken, refused);
    end
    wait_idle(20000);
    ring_read_expect(REGISTER_BATCHES, 8'(batches_exported), "BATCHES at the ratio");

    // below the ratio nothing is guaranteed but progress and consistent values
    ratio = '{3.5, 2.9, 2.0, 1.0, 0.6};
    first_batch = batches_opened;
    ready_percent = 60;
    for (int step = 0; step < 5; step++) begin
      period_ns = ring_period_ns / ratio[step];
      clock_advance_ns = real'(draw(STREAM_TEST, 600)) / 1000.0 * period_ns / 2.0;
      wait_cycles(3);
      push_batches(2, 1'b1);
      ring_burst(10, 9, 14, 1'b0, taken, refused);
      $display("slow_clock: clk %0.3f ns, %0d of 10 serial frames refused", period_ns, refused);
      ring_burst(10, 3, 10, 1'b0, taken, refused);
      wait_idle(20000);
    end

    // nominal clocks again
    period_ns = nominal;
    ring_period_ns = 10.03;
    wait_ring_cycles(2);
    ring_burst(4, 9, 12, 1'b1, taken, refused);
    ring_write_expect(REGISTER_SCRATCH, 8'hA6, "SCRATCH");
    ring_read_expect(REGISTER_SCRATCH, 8'hA6, "SCRATCH after the slow clock");
    ready_mode = READY_ALWAYS;
    push_batches(case_batches, 1'b1);
    wait_idle(20000);
    check_registers_idle();
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    give_up($sformatf("watchdog: test %0s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_state[STREAM_CORE] = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    random_state[STREAM_RING] = 32'h7F4A7C15 ^ (32'(seed) * 32'hC2B2AE35);
    random_state[STREAM_TEST] = 32'h2545F491 ^ (32'(seed) * 32'h27D4EB2F);
    ring_phase_ns = 0.2 + real'((seed * 37) % 97) * 0.1;
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "ring", "ring_reset", "core_reset", "flow", "slow_clock": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase
    $display("test %0s seed %0d clk %0.3f ns ring_clk %0.2f ns phase %0.2f ns", test_name, seed, period_ns, ring_period_ns, ring_phase_ns);

    fork
      forever begin
        #(period_ns / 2.0 - clock_advance_ns);
        clock_advance_ns = 0.0;
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "ops": test_plain("ops");
      "hazard": test_plain("hazard");
      "flow": test_flow();
      "handover": test_handover();
      "loads": test_loads();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "exp_ready": test_exp_ready();
      "slow_clock": test_slow_clock();
      default: give_up($sformatf("unknown test %0s", test_name));
    endcase

    wait_cycles(20);
    if (!core_idle()) fail("traffic left at the end of the test");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
