// Control and status registers on the core clock.
module control_registers (
  input  logic       clk,
  input  logic       reset,
  // handshake from the ring node
  input  logic       request,          // ring_clk level, synchronized here
  input  logic       access_write,     // qualified by the request
  input  logic [7:0] access_address,
  input  logic [7:0] access_data,
  output logic       acknowledge,
  output logic [7:0] read_data,        // stable from the acknowledge until the next request
  // core
  input  logic       busy,
  input  logic       loading,
  input  logic       stack_overflow,
  input  logic       stack_underflow,
  input  logic       batch_exported,
  output logic       run
);

  localparam logic [7:0] ID = 8'h47;

  // HANDSHAKE
  // After a core reset the request must be seen low first, so that a request left over from
  // before the reset, which the ring node refuses, is never performed.
  logic request_sync;
  logic armed_q;
  logic acknowledge_q;
  logic perform;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign perform = request_sync && armed_q && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end
    else begin
      if (!request_sync)
        armed_q <= 1'b1;

      if (perform)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_q;

  // REGISTERS
  logic       run_q;
  logic       overflow_q;
  logic       underflow_q;
  logic [7:0] batches_q;
  logic [7:0] scratch_q;
  logic       write;
  logic       clear_overflow;
  logic       clear_underflow;

  assign write = perform && access_write;
  assign clear_overflow = write && access_address == 8'h02 && access_data[4];
  assign clear_underflow = write && access_address == 8'h02 && access_data[5];

  // A flag set in the cycle of its clearing write stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b1;
      overflow_q <= 1'b0;
      underflow_q <= 1'b0;
      batches_q <= 8'd0;
      scratch_q <= 8'd0;
    end
    else begin
      if (write && access_address == 8'h01)
        run_q <= access_data[0];
      if (write && access_address == 8'h04)
        scratch_q <= access_data;
      overflow_q <= stack_overflow || (overflow_q && !clear_overflow);
      underflow_q <= stack_underflow || (underflow_q && !clear_underflow);
      if (batch_exported)
        batches_q <= batches_q + 8'd1;
    end
  end

  assign run = run_q;

  // READ
  logic [7:0] value;
  logic [7:0] read_data_q;

  always_comb begin
    case (access_address)
      8'h00: value = ID;
      8'h01: value = {7'd0, run_q};
      8'h02: value = {2'd0, underflow_q, overflow_q, 2'd0, loading, busy};
      8'h03: value = batches_q;
      8'h04: value = scratch_q;
      default: value = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform)
      read_data_q <= value;
  end

  assign read_data = read_data_q;

endmodule
