// Sequencer with the bundle memory, flow decode, call stack, hardware loop and batch handover.
module sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // state registers
  input  logic [8:0]   start_address,
  input  logic [15:0]  booleans,
  input  logic [7:0]   loop_count [4],
  input  logic [7:0]   loop_start [4],
  input  logic [7:0]   loop_step [4],
  input  logic         run,
  // batch handover
  input  logic [1:0]   input_full,
  input  logic [3:0]   vertex_count [2],
  input  logic         load_active,
  input  logic         batch_exported,
  output logic         batch_start,
  output logic         start_half,
  output logic [3:0]   start_count,
  output logic         idle,
  output logic         busy,
  output logic         stack_overflow,
  output logic         stack_underflow,
  // bundle memory writes
  input  logic         bank_write,
  input  logic [8:0]   bank_address,
  input  logic [127:0] bank_data,
  // issue
  output logic         issue,
  output logic [127:0] bundle,
  output logic         batch_first,
  output logic         batch_last,
  output logic [9:0]   loop_address,
  output logic         batch_half
);

  localparam logic [2:0] JUMP = 3'd1;
  localparam logic [2:0] CALL = 3'd2;
  localparam logic [2:0] RETURN = 3'd3;
  localparam logic [2:0] LOOP = 3'd4;
  localparam logic [2:0] ENDLOOP = 3'd5;
  localparam logic [2:0] END = 3'd6;

  // SCHEDULE
  // A bundle is fetched in the sixth cycle after the previous issue, read out of the bank in the
  // next one and issued from bundle_q in the one after that, so every lane gets one every 8 cycles.
  logic       active_q;      // batch started, its last bundle not yet issued
  logic       launch_q;      // first fetch of a started batch
  logic       first_q;
  logic [2:0] since_issue_q;
  logic       fetch;
  logic       read_q;
  logic       read_bank_q;
  logic       issue_q;
  logic       launch;
  logic       last;

  assign fetch = launch_q || (active_q && !issue_q && since_issue_q == 3'd6);

  // BATCH START
  // Output halves are busy from the start of their batch until its last vector has been taken.
  logic [1:0] output_busy_q;
  logic       next_half_q;
  logic       half_q;
  logic       exported_half_q;

  assign launch = !active_q && since_issue_q >= 3'd5 && run && !load_active
                  && input_full[next_half_q] && !output_busy_q[next_half_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      launch_q <= 1'b0;
      first_q <= 1'b0;
      since_issue_q <= 3'd7;
      read_q <= 1'b0;
      issue_q <= 1'b0;
      output_busy_q <= 2'b00;
      next_half_q <= 1'b0;
      half_q <= 1'b0;
      exported_half_q <= 1'b0;
    end
    else begin
      launch_q <= launch;
      read_q <= fetch;
      issue_q <= read_q;

      if (launch)
        active_q <= 1'b1;
      else if (issue_q && last)
        active_q <= 1'b0;

      if (launch)
        first_q <= 1'b1;
      else if (issue_q)
        first_q <= 1'b0;

      if (issue_q)
        since_issue_q <= 3'd1;
      else if (since_issue_q != 3'd7)
        since_issue_q <= since_issue_q + 3'd1;

      if (launch) begin
        half_q <= next_half_q;
        next_half_q <= !next_half_q;
      end

      for (int h = 0; h < 2; h++) begin
        if (launch && next_half_q == 1'(h))
          output_busy_q[h] <= 1'b1;
        else if (batch_exported && exported_half_q == 1'(h))
          output_busy_q[h] <= 1'b0;
      end

      if (batch_exported)
        exported_half_q <= !exported_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_start <= 1'b0;
    end
    else begin
      batch_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      start_half <= next_half_q;
      start_count <= vertex_count[next_half_q];
    end
  end

  assign idle = !active_q && output_busy_q == 2'b00;
  assign busy = active_q || output_busy_q != 2'b00;

  // BUNDLE MEMORY
  logic [7:0]   bank_address_in;
  logic [127:0] read_data [2];
  logic [127:0] bundle_q;
  logic [8:0]   pc_q;

  assign bank_address_in = bank_write ? bank_address[7:0] : pc_q[7:0];

  ram_256x128 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (!reset && ((fetch && !pc_q[8]) || (bank_write && !bank_address[8]))),
    .write_enable (!reset && bank_write && !bank_address[8]),
    .address      (bank_address_in),
    .write_data   (bank_data),
    .read_data    (read_data[0])
  );

  ram_256x128 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (!reset && ((fetch && pc_q[8]) || (bank_write && bank_address[8]))),
    .write_enable (!reset && bank_write && bank_address[8]),
    .address      (bank_address_in),
    .write_data   (bank_data),
    .read_data    (read_data[1])
  );

  always_ff @(posedge clk) begin
    if (fetch)
      read_bank_q <= pc_q[8];
  end

  always_ff @(posedge clk) begin
    if (read_q)
      bundle_q <= read_data[read_bank_q];
  end

  // FLOW DECODE
  logic [8:0] target;
  logic [2:0] flow;
  logic [1:0] cond;
  logic [3:0] k;
  logic       taken;
  logic [8:0] pc_next;

  assign target = bundle_q[72:64];
  assign flow = bundle_q[75:73];
  assign cond = bundle_q[77:76];
  assign k = bundle_q[81:78];

  always_comb begin
    case (cond)
      2'd1: taken = booleans[k];
      2'd2: taken = !booleans[k];
      default: taken = 1'b1;
    endcase
  end

  // CALL STACK AND LOOP
  logic [8:0] stack_q [4];
  logic [2:0] depth_q;
  logic [7:0] counter_q;
  logic [7:0] step_q;
  logic [9:0] loop_address_q;
  logic [7:0] counter_next;
  logic       push;
  logic       pop;
  logic       overflow;
  logic       underflow;

  assign push = flow == CALL && taken && depth_q != 3'd4;
  assign pop = flow == RETURN && taken && depth_q != 3'd0;
  assign overflow = flow == CALL && taken && depth_q == 3'd4;
  assign underflow = flow == RETURN && taken && depth_q == 3'd0;
  assign last = flow == END || underflow;
  assign counter_next = counter_q - 8'd1;

  always_comb begin
    case (flow)
      JUMP: pc_next = taken ? target : pc_q + 9'd1;
      CALL: pc_next = taken ? target : pc_q + 9'd1;
      RETURN: pc_next = pop ? stack_q[depth_q[1:0] - 2'd1] : pc_q + 9'd1;
      LOOP: pc_next = (loop_count[k[1:0]] == 8'd0) ? target : pc_q + 9'd1;
      ENDLOOP: pc_next = (counter_next != 8'd0) ? target : pc_q + 9'd1;
      default: pc_next = pc_q + 9'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pc_q <= 9'd0;
      depth_q <= 3'd0;
      counter_q <= 8'd0;
      step_q <= 8'd0;
      loop_address_q <= 10'd0;
    end
    else if (launch) begin
      pc_q <= start_address;
      depth_q <= 3'd0;
      counter_q <= 8'd0;
      step_q <= 8'd0;
      loop_address_q <= 10'd0;
    end
    else if (issue_q) begin
      pc_q <= pc_next;

      if (push)
        depth_q <= depth_q + 3'd1;
      else if (pop)
        depth_q <= depth_q - 3'd1;

      if (flow == LOOP) begin
        counter_q <= loop_count[k[1:0]];
        step_q <= loop_step[k[1:0]];
        loop_address_q <= {{2{loop_start[k[1:0]][7]}}, loop_start[k[1:0]]};
      end
      else if (flow == ENDLOOP) begin
        counter_q <= counter_next;
        loop_address_q <= loop_address_q + {{2{step_q[7]}}, step_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_q && push)
      stack_q[depth_q[1:0]] <= pc_q + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stack_overflow <= 1'b0;
      stack_underflow <= 1'b0;
    end
    else begin
      stack_overflow <= issue_q && overflow;
      stack_underflow <= issue_q && underflow;
    end
  end

  // ISSUE
  assign issue = issue_q;
  assign bundle = bundle_q;
  assign batch_first = first_q;
  assign batch_last = last;
  assign loop_address = loop_address_q;
  assign batch_half = half_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset && bank_write)
      assert (!active_q && !fetch && !read_q)
      else $error("bundle memory written while a batch runs");
  end

endmodule
