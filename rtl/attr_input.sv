// Attribute input into the free half of each lane's input buffer.
module attr_input #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               port_reset,     // port registers, one edge ahead of reset
  // port
  input  logic               attr_valid,
  output logic               attr_ready,
  input  logic [127:0]       attr_data,
  input  logic               attr_last,
  // state and ordering
  input  logic [3:0]         attribute_last,    // A - 1
  input  logic               load_waiting,
  input  logic               load_active,
  output logic               idle,
  // halves
  input  logic               batch_start,
  input  logic               start_half,
  input  logic [LANES-1:0]   inputs_released,
  output logic [1:0]         input_full,
  output logic [3:0]         vertex_count [2],
  // input buffer writes
  output logic [LANES-1:0]   write,
  output logic [6:0]         write_address,
  output logic [127:0]       write_data
);

  localparam logic [2:0] LAST_VERTEX = 3'(4 * LANES - 1);

  // PORT REGISTERS
  logic         valid_q;
  logic [127:0] data_q;
  logic         last_q;
  logic         ready_q;
  logic         ready_sampled_q;  // ready as the sender saw it at the edge that loaded valid_q
  logic         ready_next;

  // The input registers take no reset, so that each port goes straight into a flop. A beat
  // counts only if ready was high, and ready is low from reset.
  always_ff @(posedge clk) begin
    valid_q <= attr_valid;
    data_q <= attr_data;
    last_q <= attr_last;
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_sampled_q <= 1'b0;
    else
      ready_sampled_q <= ready_q;
  end

  assign attr_ready = ready_q;

  // INTAKE
  // Every taken beat gets its vertex and register here, and the beat that ends the batch is marked.
  logic       beat;
  logic       open_q;
  logic [2:0] vertex_q;
  logic [3:0] register_q;
  logic       intake_half_q;
  logic [2:0] beat_vertex;
  logic [3:0] beat_register;
  logic       beat_closes;
  logic       open_next;
  logic       intake_half_next;

  assign beat = valid_q && ready_sampled_q;
  assign beat_vertex = open_q ? vertex_q : 3'd0;
  assign beat_register = open_q ? register_q : 4'd0;
  assign beat_closes = last_q || (beat_vertex == LAST_VERTEX && beat_register == attribute_last);
  assign open_next = beat ? !beat_closes : open_q;
  assign intake_half_next = (beat && beat_closes) ? !intake_half_q : intake_half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      vertex_q <= 3'd0;
      register_q <= 4'd0;
      intake_half_q <= 1'b0;
    end
    else begin
      open_q <= open_next;
      intake_half_q <= intake_half_next;
      if (beat) begin
        if (beat_closes) begin
          vertex_q <= 3'd0;
          register_q <= 4'd0;
        end
        else if (beat_register == attribute_last) begin
          vertex_q <= beat_vertex + 3'd1;
          register_q <= 4'd0;
        end
        else begin
          vertex_q <= beat_vertex;
          register_q <= beat_register + 4'd1;
        end
      end
    end
  end

  // SKID BUFFER
  logic         entry_valid;
  logic [127:0] entry_data;
  logic [2:0]   entry_vertex;
  logic [3:0]   entry_register;
  logic         entry_closes;
  logic         entry_write;
  logic [1:0]   skid_count_next;

  bypass_fifo #(
    .WIDTH (136),
    .DEPTH (2)
  ) u_skid (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (beat),
    .in_data    ({beat_closes, beat_register, beat_vertex, data_q}),
    .out_ready  (entry_write),
    .out_valid  (entry_valid),
    .out_data   ({entry_closes, entry_register, entry_vertex, entry_data}),
    .count_next (skid_count_next)
  );

  // HALVES
  // A half is full from the write of its batch's last beat until the batch starts, and busy from
  // the start until both lanes have made their last read of it.
  logic [1:0]       full_q;
  logic [1:0]       busy_q;
  logic [3:0]       count_q [2];
  logic             fill_half_q;
  logic             freed_half_q;
  logic [1:0]       released_q [LANES];
  logic [LANES-1:0] lane_released;
  logic             free_half;

  assign entry_write = entry_valid && !full_q[fill_half_q] && !busy_q[fill_half_q];

  for (genvar l = 0; l < LANES; l++) begin : release_gen
    assign lane_released[l] = released_q[l] != 2'd0 || inputs_released[l];

    always_ff @(posedge clk) begin
      if (reset)
        released_q[l] <= 2'd0;
      else
        released_q[l] <= released_q[l] + 2'(inputs_released[l]) - 2'(free_half);
    end
  end

  assign free_half = &lane_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 2'b00;
      busy_q <= 2'b00;
      fill_half_q <= 1'b0;
      freed_half_q <= 1'b0;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (entry_write && entry_closes && fill_half_q == 1'(h))
          full_q[h] <= 1'b1;
        else if (batch_start && start_half == 1'(h))
          full_q[h] <= 1'b0;

        if (batch_start && start_half == 1'(h))
          busy_q[h] <= 1'b1;
        else if (free_half && freed_half_q == 1'(h))
          busy_q[h] <= 1'b0;
      end

      if (entry_write && entry_closes)
        fill_half_q <= !fill_half_q;
      if (free_half)
        freed_half_q <= !freed_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q[0] <= 4'd0;
      count_q[1] <= 4'd0;
    end
    else if (entry_write && entry_closes) begin
      count_q[fill_half_q] <= {1'b0, entry_vertex} + 4'd1;
    end
  end

  assign input_full = full_q;
  assign vertex_count = count_q;

  // READY
  // Worst case the two beats that the sender may still move at the next edges must fit.
  // While a load waits, an open batch takes one beat at a time, so that no beat follows its last one.
  logic space;
  logic next_half_free;

  assign space = {1'b0, skid_count_next} + 3'(ready_q) <= 3'd1;
  assign next_half_free = !full_q[intake_half_next] && !busy_q[intake_half_next];

  always_comb begin
    if (load_active)
      ready_next = 1'b0;
    else if (load_waiting)
      ready_next = space && open_next && !ready_q;
    else
      ready_next = space && (open_next || next_half_free);
  end

  // The block has taken no batch that has not started and can take none at the next edge.
  assign idle = !open_q && !ready_q && !ready_sampled_q && !entry_valid && full_q == 2'b00 && busy_q == 2'b00;

  // INPUT BUFFER WRITES
  logic [LANES-1:0] write_q;
  logic [6:0]       write_address_q;
  logic [127:0]     write_data_q;
  logic [LANES-1:0] write_lane;

  if (LANES == 1) begin : one_lane_gen
    assign write_lane = 1'b1;
  end
  else begin : two_lane_gen
    assign write_lane = {entry_vertex[2], !entry_vertex[2]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_q <= '0;
    else
      write_q <= entry_write ? write_lane : '0;
  end

  // The address and data load every cycle, since the strobes qualify them.
  always_ff @(posedge clk) begin
    write_address_q <= {fill_half_q, entry_vertex[1:0], entry_register};
    write_data_q <= entry_data;
  end

  assign write = write_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset && beat)
      assert (!load_active)
      else $error("attribute beat taken during a state load");
  end

endmodule
