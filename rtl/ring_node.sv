// Register ring node that forwards frames and serves the accesses addressed to this block.
module ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_port_reset,   // ring_out flags, one edge ahead of ring_reset
  input  logic       clk,
  input  logic       reset,
  // ring
  input  logic [7:0] ring_in,
  input  logic       ring_in_valid,
  input  logic       ring_in_start,
  output logic [7:0] ring_out,
  output logic       ring_out_valid,
  output logic       ring_out_start,
  // core
  input  logic       busy,
  input  logic       loading,
  input  logic       stack_overflow,
  input  logic       stack_underflow,
  input  logic       batch_exported,
  output logic       run
);

  // Stage 0 is the input register and stage 7 the last one before the output register, so a byte
  // sampled at edge t leaves after edge t + 8.
  localparam int LAST_STAGE = 7;

  // Frame tags carried beside each byte
  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] REFUSE = 2'd1;     // byte 0 of a frame to this node that cannot be served
  localparam logic [1:0] ACCESS = 2'd2;     // byte 0 of the frame being served
  localparam logic [1:0] READ_DATA = 2'd3;  // byte 2 of the frame being served, if it reads

  // INPUT REGISTERS
  // The byte loaded at the edge that ends the ring reset is dropped with the reset, so frames
  // are taken from the fifth edge after ring_rst_n rises.
  logic [7:0] in_byte_q;
  logic       in_valid_q;
  logic       in_start_q;
  logic       in_reset_q;
  logic       sampled;

  always_ff @(posedge ring_clk) begin
    in_byte_q <= ring_in;
    in_valid_q <= ring_in_valid;
    in_start_q <= ring_in_start;
    in_reset_q <= ring_reset;
  end

  assign sampled = in_valid_q && !in_reset_q;

  // FRAME POSITION
  // A byte that belongs to no frame taken since the ring reset is dropped.
  logic [1:0] position_q;
  logic       first_byte;
  logic       address_byte;
  logic       data_byte;
  logic       keep;

  assign first_byte = sampled && in_start_q;
  assign address_byte = sampled && !in_start_q && position_q == 2'd1;
  assign data_byte = sampled && !in_start_q && position_q == 2'd2;
  assign keep = first_byte || address_byte || data_byte;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      position_q <= 2'd0;
    else if (first_byte)
      position_q <= 2'd1;
    else if (address_byte)
      position_q <= 2'd2;
    else
      position_q <= 2'd0;
  end

  // ACCESS
  // One frame at a time is served. Its address and data are registered as they arrive, and the
  // request rises one cycle after the last of them, so they are stable before it. The outcome is
  // settled when the frame's byte 0 reaches the last stage.
  logic       core_reset_sync;
  logic       acknowledge_sync;
  logic       serving_q;
  logic       serve_write_q;
  logic       own_q;         // the input register holds byte 1 or 2 of the served frame
  logic       complete_q;
  logic       done_q;
  logic       read_taken_q;
  logic       request_q;
  logic       access_write_q;
  logic [7:0] access_address_q;
  logic [7:0] access_data_q;
  logic [7:0] read_data_q;
  logic [7:0] core_read_data;
  logic       core_acknowledge;
  logic       target;
  logic       claim;
  logic       handshake_free;
  logic       settle;

  sync_2ff u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (reset),
    .data_out (core_reset_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  assign target = first_byte && in_byte_q[3:0] == 4'd0 && in_byte_q[6:5] == 2'b00;
  assign claim = target && !serving_q;

  // After either reset a request starts only when request and acknowledge are both low.
  assign handshake_free = !request_q && !acknowledge_sync && !core_reset_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      serving_q <= 1'b0;
      own_q <= 1'b0;
      complete_q <= 1'b0;
      done_q <= 1'b0;
      request_q <= 1'b0;
    end
    else begin
      if (claim)
        serving_q <= 1'b1;
      else if (settle)
        serving_q <= 1'b0;

      own_q <= claim || (own_q && address_byte);
      complete_q <= own_q && ((address_byte && !serve_write_q) || (data_byte && serve_write_q));

      if (claim)
        done_q <= 1'b0;
      else if (serving_q && request_q && acknowledge_sync)
        done_q <= 1'b1;

      // The request falls at the acknowledge, at the outcome, or while the core is in reset.
      if (complete_q && handshake_free)
        request_q <= 1'b1;
      else if (acknowledge_sync || core_reset_sync || settle)
        request_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (claim)
      serve_write_q <= in_byte_q[4];
  end

  always_ff @(posedge ring_clk) begin
    if (claim)
      access_write_q <= in_byte_q[4];
    if (own_q && address_byte)
      access_address_q <= in_byte_q;
    if (own_q && data_byte)
      access_data_q <= in_byte_q;
    if (request_q && acknowledge_sync)
      read_data_q <= core_read_data;
  end

  // FORWARDING PIPELINE
  logic [7:0] stage_byte [LAST_STAGE+1];
  logic       stage_valid [LAST_STAGE+1];
  logic       stage_start [LAST_STAGE+1];
  logic [1:0] stage_tag [LAST_STAGE+1];
  logic [1:0] in_tag;

  always_comb begin
    if (target)
      in_tag = claim ? ACCESS : REFUSE;
    else if (own_q && data_byte && !serve_write_q)
      in_tag = READ_DATA;
    else
      in_tag = PASS;
  end

  assign stage_byte[0] = in_byte_q;
  assign stage_valid[0] = keep;
  assign stage_start[0] = in_start_q;
  assign stage_tag[0] = in_tag;

  for (genvar s = 1; s <= LAST_STAGE; s++) begin : stage_gen
    always_ff @(posedge ring_clk) begin
      stage_byte[s] <= stage_byte[s-1];
      stage_start[s] <= stage_start[s-1];
      stage_tag[s] <= stage_tag[s-1];
    end

    always_ff @(posedge ring_clk) begin
      if (ring_reset)
        stage_valid[s] <= 1'b0;
      else
        stage_valid[s] <= stage_valid[s-1];
    end
  end

  // OUTCOME
  // Byte 0 of the served frame settles it. The frame is taken if the core has acknowledged, also
  // in the settling cycle itself, and refused otherwise.
  logic [7:0] last_byte;
  logic       last_first;
  logic       read_byte;
  logic       taken;
  logic [7:0] out_byte;

  assign last_byte = stage_byte[LAST_STAGE];
  assign last_first = stage_valid[LAST_STAGE] && stage_start[LAST_STAGE];
  assign settle = last_first && stage_tag[LAST_STAGE] == ACCESS;
  assign read_byte = stage_valid[LAST_STAGE] && !stage_start[LAST_STAGE] && stage_tag[LAST_STAGE] == READ_DATA;

  assign taken = done_q || (request_q && acknowledge_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      read_taken_q <= 1'b0;
    else if (settle)
      read_taken_q <= taken && !serve_write_q;
  end

  always_comb begin
    out_byte = last_byte;
    if (last_first) begin
      case (stage_tag[LAST_STAGE])
        ACCESS: out_byte = {last_byte[7], !taken, taken, last_byte[4], 4'd15};
        REFUSE: out_byte = {last_byte[7], 1'b1, 1'b0, last_byte[4], 4'd15};
        default: begin
          if (last_byte[6:5] == 2'b00)
            out_byte = {last_byte[7:4], last_byte[3:0] - 4'd1};
        end
      endcase
    end
    else if (read_byte && read_taken_q) begin
      out_byte = read_data_q;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    ring_out <= out_byte;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || ring_port_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end
    else begin
      ring_out_valid <= stage_valid[LAST_STAGE];
      ring_out_start <= stage_valid[LAST_STAGE] && stage_start[LAST_STAGE];
    end
  end

  // CORE REGISTERS
  control_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .request         (request_q),
    .access_write    (access_write_q),
    .access_address  (access_address_q),
    .access_data     (access_data_q),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .busy            (busy),
    .loading         (loading),
    .stack_overflow  (stack_overflow),
    .stack_underflow (stack_underflow),
    .batch_exported  (batch_exported),
    .run             (run)
  );

endmodule
