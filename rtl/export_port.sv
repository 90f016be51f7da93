// Export port registers and their skid register.
module export_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,       // exp_valid, one edge ahead of reset
  // port
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [127:0] exp_data,
  output logic         exp_last,
  // from the export unit
  input  logic         push_valid,
  input  logic [129:0] push_data,        // {batch end, vertex end, vector}
  output logic         push_ready,
  output logic         batch_exported
);

  // exp_ready arrives late in the cycle, so it reaches nothing but the output registers, the
  // skid valid and batch_exported. The skid data follow the push whenever the skid is empty.

  // OUTPUT REGISTERS
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_last_q;
  logic         out_end_q;
  logic         out_hold;

  // SKID REGISTER
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic         skid_end_q;
  logic [129:0] next_beat;
  logic         next_valid;

  assign out_hold = out_valid_q && !exp_ready;
  assign next_valid = skid_valid_q || push_valid;
  assign next_beat = skid_valid_q ? {skid_end_q, skid_last_q, skid_data_q} : push_data;

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end
    else if (!out_hold) begin
      out_valid_q <= next_valid;
      out_last_q <= next_valid && next_beat[128];
    end
  end

  always_ff @(posedge clk) begin
    if (!out_hold) begin
      out_data_q <= next_beat[127:0];
      out_end_q <= next_beat[129];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid_q <= 1'b0;
    else if (!out_hold)
      skid_valid_q <= 1'b0;
    else if (push_valid)
      skid_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= push_data[127:0];
      skid_last_q <= push_data[128];
      skid_end_q <= push_data[129];
    end
  end

  assign exp_valid = out_valid_q;
  assign exp_data = out_data_q;
  assign exp_last = out_last_q;
  assign push_ready = !skid_valid_q;

  // BATCH COUNT
  always_ff @(posedge clk) begin
    if (reset)
      batch_exported <= 1'b0;
    else
      batch_exported <= out_valid_q && out_end_q && exp_ready;
  end

  // ASSERTIONS
  logic         held_q;
  logic [128:0] held_beat_q;

  always_ff @(posedge clk) begin
    if (reset)
      held_q <= 1'b0;
    else
      held_q <= exp_valid && !exp_ready;
    held_beat_q <= {exp_last, exp_data};
  end

  always_ff @(posedge clk) begin
    if (!reset && held_q)
      assert (exp_valid && {exp_last, exp_data} == held_beat_q)
      else $error("exp_valid or its beat changed before the transfer");
  end

endmodule
