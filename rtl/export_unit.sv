// Export unit that reads the lanes' output buffers in vertex order.
module export_unit #(
  parameter int LANES = 2,
  parameter int READ_LATENCY = 6   // from read_q to the aligned export_data of every lane
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       export_last,        // E - 1
  // batches
  input  logic             batch_start,
  input  logic             start_half,
  input  logic [3:0]       start_count,
  input  logic [LANES-1:0] outputs_complete,
  // output buffer reads
  output logic [LANES-1:0] export_read,
  output logic [6:0]       export_address,
  input  logic [127:0]     export_data [LANES],
  // export port
  output logic             push_valid,
  output logic [129:0]     push_data,          // {batch end, vertex end, vector}
  input  logic             push_ready
);

  localparam int FIFO_DEPTH = 8;

  // BATCHES
  logic [3:0] count_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q[0] <= 4'd1;
      count_q[1] <= 4'd1;
    end
    else if (batch_start) begin
      count_q[start_half] <= start_count;
    end
  end

  // READ ORDER
  // Vertex i of the batch sits in lane i / 4 at {half, i mod 4, register}. Its lane must have
  // completed the batch before the read, and the batch's last read waits for every lane, so that
  // the completion counts step together.
  logic [1:0]       complete_q [LANES];
  logic [LANES-1:0] lane_complete;
  logic             half_q;
  logic [2:0]       vertex_q;
  logic [3:0]       register_q;
  logic [3:0]       credits_q;
  logic             read_lane;
  logic             vertex_end;
  logic             batch_end;
  logic             read;
  logic             pop;

  for (genvar l = 0; l < LANES; l++) begin : complete_gen
    assign lane_complete[l] = complete_q[l] != 2'd0 || outputs_complete[l];

    always_ff @(posedge clk) begin
      if (reset)
        complete_q[l] <= 2'd0;
      else
        complete_q[l] <= complete_q[l] + 2'(outputs_complete[l]) - 2'(read && batch_end);
    end
  end

  if (LANES == 1) begin : one_lane_gen
    assign read_lane = 1'b0;
  end
  else begin : two_lane_gen
    assign read_lane = vertex_q[2];
  end

  assign vertex_end = register_q == export_last;
  assign batch_end = vertex_end && {1'b0, vertex_q} == count_q[half_q] - 4'd1;
  assign read = lane_complete[read_lane] && credits_q != 4'd0 && (!batch_end || &lane_complete);

  always_ff @(posedge clk) begin
    if (reset) begin
      half_q <= 1'b0;
      vertex_q <= 3'd0;
      register_q <= 4'd0;
      credits_q <= 4'(FIFO_DEPTH);
    end
    else begin
      credits_q <= credits_q - 4'(read) + 4'(pop);
      if (read) begin
        if (batch_end) begin
          half_q <= !half_q;
          vertex_q <= 3'd0;
          register_q <= 4'd0;
        end
        else if (vertex_end) begin
          vertex_q <= vertex_q + 3'd1;
          register_q <= 4'd0;
        end
        else begin
          register_q <= register_q + 4'd1;
        end
      end
    end
  end

  // READ COMMANDS
  logic [LANES-1:0] read_q;
  logic [6:0]       address_q;

  always_ff @(posedge clk) begin
    if (reset)
      read_q <= '0;
    else
      read_q <= read ? LANES'(1) << read_lane : '0;
  end

  always_ff @(posedge clk) begin
    if (read)
      address_q <= {half_q, vertex_q[1:0], register_q};
  end

  assign export_read = read_q;
  assign export_address = address_q;

  // READ TAGS
  // The tags follow each read through the lanes' fixed latency.
  logic tag_valid;
  logic tag_lane;
  logic tag_vertex_end;
  logic tag_batch_end;

  delay_line #(
    .WIDTH       (4),
    .STAGES      (READ_LATENCY + 1),
    .RESET_WIDTH (1)
  ) u_tags (
    .clk      (clk),
    .reset    (reset),
    .data_in  ({batch_end, vertex_end, read_lane, read}),
    .data_out ({tag_batch_end, tag_vertex_end, tag_lane, tag_valid})
  );

  // BUFFER
  // The credits cover every read in flight, so the buffer never overflows.
  logic [127:0] arrived;
  logic [3:0]   buffer_count;

  if (LANES == 1) begin : one_data_gen
    assign arrived = export_data[0];
  end
  else begin : two_data_gen
    assign arrived = tag_lane ? export_data[1] : export_data[0];
  end

  bypass_fifo #(
    .WIDTH (130),
    .DEPTH (FIFO_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (tag_valid),
    .in_data    ({tag_batch_end, tag_vertex_end, arrived}),
    .out_ready  (push_ready),
    .out_valid  (push_valid),
    .out_data   (push_data),
    .count_next (buffer_count)
  );

  assign pop = push_valid && push_ready;

  // ASSERTIONS
  logic [3:0] buffer_count_q;

  always_ff @(posedge clk) begin
    buffer_count_q <= buffer_count;
  end

  always_ff @(posedge clk) begin
    // Checked only once the state is known, because a four-state start leaves it unknown until reset acts.
    if (!reset)
      assert ($isunknown({credits_q, buffer_count_q}) || 5'(credits_q) + 5'(buffer_count_q) <= 5'(FIFO_DEPTH))
      else $error("export buffer holds more than its credits allow");
  end

endmodule
