// Reset synchronizer that turns an asynchronous active-low reset into a synchronous active-high one.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic port_reset,
  output logic reset
);

  logic       clear_n;
  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // In scan mode the asynchronous clear is held off, so the reset comes only from the plain stages, which are
  // scan flip-flops that the tester loads through the chains.
  assign clear_n = reset_n_in | scan_mode;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // SYNCHRONOUS STAGES
  // Both edges of reset leave these flops on a clock edge, so the logic behind never sees the asynchronous assertion.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~release_stage[1]};
  end

  // The port registers take the reset one edge early, so no port takes a transfer at the edge at which the logic
  // enters reset.
  assign port_reset = reset_stage[0];
  assign reset = reset_stage[1];

endmodule
