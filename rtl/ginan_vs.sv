// Ginan-VS vertex shader block.
module ginan_vs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [127:0] attr_data,
  input  logic         attr_last,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [9:0]   ld_addr,
  input  logic [127:0] ld_data,
  input  logic         ld_last,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [127:0] exp_data,
  output logic         exp_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Pipeline stages of the paths that cross the die. Lane 1 sits in the south-east corner, by the
  // export port, and lane 0 in the west leg, by the sequencer and the input units. The export unit
  // sees every lane's data READ_LATENCY cycles after its read register.
  localparam int LANE_READ_LATENCY = 3;
  localparam int READ_LATENCY = 6;

  function automatic int entry_stages(int lane);
    return (lane == 0) ? 0 : 2;
  endfunction

  function automatic int release_stages(int lane);
    return (lane == 0) ? 1 : 2;
  endfunction

  function automatic int command_stages(int lane);
    return (lane == 0) ? 1 : 2;
  endfunction

  function automatic int data_stages(int lane);
    return READ_LATENCY - LANE_READ_LATENCY - command_stages(lane);
  endfunction

  // RESETS
  logic reset;
  logic port_reset;
  logic ring_reset;
  logic ring_port_reset;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .port_reset (port_reset),
    .reset      (reset)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // STATE LOAD
  logic         attr_idle;
  logic         sequencer_idle;
  logic         load_waiting;
  logic         load_active;
  logic         loading;
  logic [8:0]   start_address;
  logic [3:0]   attribute_last;
  logic [3:0]   export_last;
  logic [15:0]  booleans;
  logic [7:0]   loop_count [4];
  logic [7:0]   loop_start [4];
  logic [7:0]   loop_step [4];
  logic         bank_write;
  logic         const_write;
  logic [8:0]   load_address;
  logic [127:0] load_data;

  state_load u_state_load (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_last        (ld_last),
    .attr_idle      (attr_idle),
    .sequencer_idle (sequencer_idle),
    .load_waiting   (load_waiting),
    .load_active    (load_active),
    .loading        (loading),
    .start_address  (start_address),
    .attribute_last (attribute_last),
    .export_last    (export_last),
    .booleans       (booleans),
    .loop_count     (loop_count),
    .loop_start     (loop_start),
    .loop_step      (loop_step),
    .bank_write     (bank_write),
    .const_write    (const_write),
    .write_address  (load_address),
    .write_data     (load_data)
  );

  // ATTRIBUTE INPUT
  logic             batch_start;
  logic             start_half;
  logic [3:0]       start_count;
  logic [LANES-1:0] inputs_released;
  logic [1:0]       input_full;
  logic [3:0]       vertex_count [2];
  logic [LANES-1:0] attr_write;
  logic [6:0]       attr_address;
  logic [127:0]     attr_write_data;

  attr_input #(
    .LANES (LANES)
  ) u_attr_input (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .attr_valid      (attr_valid),
    .attr_ready      (attr_ready),
    .attr_data       (attr_data),
    .attr_last       (attr_last),
    .attribute_last  (attribute_last),
    .load_waiting    (load_waiting),
    .load_active     (load_active),
    .idle            (attr_idle),
    .batch_start     (batch_start),
    .start_half      (start_half),
    .inputs_released (inputs_released),
    .input_full      (input_full),
    .vertex_count    (vertex_count),
    .write           (attr_write),
    .write_address   (attr_address),
    .write_data      (attr_write_data)
  );

  // SEQUENCER
  logic         run;
  logic         run_q;
  logic         export_done;
  logic         export_done_q;
  logic         busy;
  logic         stack_overflow;
  logic         stack_underflow;
  logic         issue;
  logic [127:0] bundle;
  logic         batch_first;
  logic         batch_last;
  logic [9:0]   loop_address;
  logic         batch_half;

  delay_line #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_run_pipe (
    .clk      (clk),
    .reset    (reset),
    .data_in  (run),
    .data_out (run_q)
  );

  delay_line #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_exported_pipe (
    .clk      (clk),
    .reset    (reset),
    .data_in  (export_done),
    .data_out (export_done_q)
  );

  sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start_address   (start_address),
    .booleans        (booleans),
    .loop_count      (loop_count),
    .loop_start      (loop_start),
    .loop_step       (loop_step),
    .run             (run_q),
    .input_full      (input_full),
    .vertex_count    (vertex_count),
    .load_active     (load_active),
    .batch_exported  (export_done_q),
    .batch_start     (batch_start),
    .start_half      (start_half),
    .start_count     (start_count),
    .idle            (sequencer_idle),
    .busy            (busy),
    .stack_overflow  (stack_overflow),
    .stack_underflow (stack_underflow),
    .bank_write      (bank_write),
    .bank_address    (load_address),
    .bank_data       (load_data),
    .issue           (issue),
    .bundle          (bundle),
    .batch_first     (batch_first),
    .batch_last      (batch_last),
    .loop_address    (loop_address),
    .batch_half      (batch_half)
  );

  // LANES
  // Constant and attribute writes never meet, because a load waits for every batch to be
  // exported and no attribute beat is taken during a load, so the two share one bus to each lane.
  logic [LANES-1:0] export_read;
  logic [6:0]       export_address;
  logic [127:0]     export_data [LANES];
  logic [LANES-1:0] outputs_complete;

  for (genvar l = 0; l < LANES; l++) begin : lane_gen
    logic         lane_issue;
    logic [127:0] lane_bundle;
    logic         lane_batch_first;
    logic         lane_batch_last;
    logic [9:0]   lane_loop_address;
    logic         lane_half;
    logic         lane_attr_write;
    logic         lane_const_write;
    logic [7:0]   lane_write_address;
    logic [127:0] lane_write_data;
    logic         lane_inputs_released;
    logic         lane_outputs_complete;
    logic         lane_export_read;
    logic [6:0]   lane_export_address;
    logic [127:0] lane_export_data;

    // ENTRY PIPELINE
    logic [141:0] issue_fields;
    logic [137:0] write_fields;
    logic [141:0] lane_issue_fields;
    logic [137:0] lane_write_fields;

    assign issue_fields = {bundle, batch_first, batch_last, loop_address, batch_half, issue};
    assign write_fields = {const_write ? load_data : attr_write_data,
                           const_write ? load_address[7:0] : {1'b0, attr_address},
                           const_write, attr_write[l]};

    if (entry_stages(l) == 0) begin : near_gen
      assign lane_issue_fields = issue_fields;
      assign lane_write_fields = write_fields;
    end
    else begin : far_gen
      delay_line #(
        .WIDTH       (142),
        .STAGES      (entry_stages(l)),
        .RESET_WIDTH (1)
      ) u_issue_pipe (
        .clk      (clk),
        .reset    (reset),
        .data_in  (issue_fields),
        .data_out (lane_issue_fields)
      );

      delay_line #(
        .WIDTH       (138),
        .STAGES      (entry_stages(l)),
        .RESET_WIDTH (2)
      ) u_write_pipe (
        .clk      (clk),
        .reset    (reset),
        .data_in  (write_fields),
        .data_out (lane_write_fields)
      );
    end

    assign {lane_bundle, lane_batch_first, lane_batch_last, lane_loop_address, lane_half, lane_issue} = lane_issue_fields;
    assign {lane_write_data, lane_write_address, lane_const_write, lane_attr_write} = lane_write_fields;

    // RETURN PIPELINES
    delay_line #(
      .WIDTH  (1),
      .STAGES (release_stages(l))
    ) u_release_pipe (
      .clk      (clk),
      .reset    (reset),
      .data_in  (lane_inputs_released),
      .data_out (inputs_released[l])
    );

    delay_line #(
      .WIDTH  (1),
      .STAGES (1)
    ) u_complete_pipe (
      .clk      (clk),
      .reset    (reset),
      .data_in  (lane_outputs_complete),
      .data_out (outputs_complete[l])
    );

    // EXPORT PIPELINES
    delay_line #(
      .WIDTH       (8),
      .STAGES      (command_stages(l)),
      .RESET_WIDTH (1)
    ) u_command_pipe (
      .clk      (clk),
      .reset    (reset),
      .data_in  ({export_address, export_read[l]}),
      .data_out ({lane_export_address, lane_export_read})
    );

    delay_line #(
      .WIDTH       (128),
      .STAGES      (data_stages(l)),
      .RESET_WIDTH (0)
    ) u_data_pipe (
      .clk      (clk),
      .reset    (reset),
      .data_in  (lane_export_data),
      .data_out (export_data[l])
    );

    lane #(
      .LANE (l)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .issue            (lane_issue),
      .bundle           (lane_bundle),
      .batch_first      (lane_batch_first),
      .batch_last       (lane_batch_last),
      .loop_address     (lane_loop_address),
      .input_half       (lane_half),
      .output_half      (lane_half),
      .inputs_released  (lane_inputs_released),
      .outputs_complete (lane_outputs_complete),
      .const_write      (lane_const_write),
      .const_address    (lane_write_address),
      .const_data       (lane_write_data),
      .attr_write       (lane_attr_write),
      .attr_address     (lane_write_address[6:0]),
      .attr_data        (lane_write_data),
      .export_read      (lane_export_read),
      .export_address   (lane_export_address),
      .export_data      (lane_export_data)
    );
  end

  // EXPORT
  logic         export_start;
  logic         export_start_half;
  logic [3:0]   export_start_count;
  logic [3:0]   export_last_q;
  logic         push_valid;
  logic [129:0] push_data;
  logic         push_ready;

  delay_line #(
    .WIDTH       (6),
    .STAGES      (2),
    .RESET_WIDTH (1)
  ) u_start_pipe (
    .clk      (clk),
    .reset    (reset),
    .data_in  ({start_count, start_half, batch_start}),
    .data_out ({export_start_count, export_start_half, export_start})
  );

  delay_line #(
    .WIDTH  (4),
    .STAGES (1)
  ) u_export_count_pipe (
    .clk      (clk),
    .reset    (reset),
    .data_in  (export_last),
    .data_out (export_last_q)
  );

  export_unit #(
    .LANES        (LANES),
    .READ_LATENCY (READ_LATENCY)
  ) u_export_unit (
    .clk              (clk),
    .reset            (reset),
    .export_last      (export_last_q),
    .batch_start      (export_start),
    .start_half       (export_start_half),
    .start_count      (export_start_count),
    .outputs_complete (outputs_complete),
    .export_read      (export_read),
    .export_address   (export_address),
    .export_data      (export_data),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_ready       (push_ready)
  );

  export_port u_export_port (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .exp_last       (exp_last),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_ready     (push_ready),
    .batch_exported (export_done)
  );

  // RING NODE
  logic [4:0] status;

  delay_line #(
    .WIDTH  (5),
    .STAGES (1)
  ) u_status_pipe (
    .clk      (clk),
    .reset    (reset),
    .data_in  ({export_done, stack_underflow, stack_overflow, loading, busy}),
    .data_out (status)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .clk             (clk),
    .reset           (reset),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .busy            (status[0]),
    .loading         (status[1]),
    .stack_overflow  (status[2]),
    .stack_underflow (status[3]),
    .batch_exported  (status[4]),
    .run             (run)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset && const_write)
      assert (attr_write == '0)
      else $error("constant and attribute writes in one cycle");
  end

endmodule
