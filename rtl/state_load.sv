// State load of bundles, constants and state registers, ordered against batches.
module state_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,     // port registers, one edge ahead of reset
  // port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [9:0]   ld_addr,
  input  logic [127:0] ld_data,
  input  logic         ld_last,
  // ordering
  input  logic         attr_idle,
  input  logic         sequencer_idle,
  output logic         load_waiting,
  output logic         load_active,
  output logic         loading,
  // state registers
  output logic [8:0]   start_address,
  output logic [3:0]   attribute_last,   // A - 1
  output logic [3:0]   export_last,      // E - 1
  output logic [15:0]  booleans,
  output logic [7:0]   loop_count [4],
  output logic [7:0]   loop_start [4],
  output logic [7:0]   loop_step [4],
  // memory writes
  output logic         bank_write,
  output logic         const_write,
  output logic [8:0]   write_address,
  output logic [127:0] write_data
);

  // The ld_last beat is in every memory within this many cycles of its write, which covers the
  // two pipeline stages to the far lane, its entry register and the macro edge.
  localparam int DRAIN_CYCLES = 8;

  // PORT REGISTERS
  logic         valid_q;
  logic [9:0]   address_q;
  logic [127:0] data_q;
  logic         last_q;
  logic         ready_q;
  logic         ready_sampled_q;
  logic         ready_next;

  // The input registers take no reset, so that each port goes straight into a flop. A beat
  // counts only if ready was high, and ready is low from reset.
  always_ff @(posedge clk) begin
    valid_q <= ld_valid;
    address_q <= ld_addr;
    data_q <= ld_data;
    last_q <= ld_last;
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

  assign ld_ready = ready_q;

  // SKID BUFFER
  logic         beat;
  logic         entry_valid;
  logic [9:0]   entry_address;
  logic [127:0] entry_data;
  logic         entry_last;
  logic         entry_write;
  logic [1:0]   skid_count_next;

  assign beat = valid_q && ready_sampled_q;

  bypass_fifo #(
    .WIDTH (139),
    .DEPTH (2)
  ) u_skid (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (beat),
    .in_data    ({last_q, address_q, data_q}),
    .out_ready  (entry_write),
    .out_valid  (entry_valid),
    .out_data   ({entry_last, entry_address, entry_data}),
    .count_next (skid_count_next)
  );

  // ORDER
  // The block belongs to the load from the grant (or the core reset) until the ld_last beat has
  // drained into every memory. Beats after ld_last stay in the skid buffer for the next load, and
  // the port takes no beat while a taken ld_last waits there.
  logic       active_q;
  logic [1:0] lasts_q;    // taken ld_last beats not yet written
  logic       written_q;
  logic       loading_q;
  logic [3:0] drain_q;
  logic [1:0] lasts_next;
  logic       grant;
  logic       finish;

  assign load_waiting = valid_q || entry_valid;
  assign grant = !active_q && load_waiting && attr_idle && sequencer_idle;
  assign entry_write = active_q && !written_q && entry_valid;
  assign finish = written_q && drain_q == 4'd0;
  assign lasts_next = lasts_q + 2'(beat && last_q) - 2'(entry_write && entry_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b1;
      lasts_q <= 2'd0;
      written_q <= 1'b0;
      loading_q <= 1'b0;
      drain_q <= 4'd0;
    end
    else begin
      lasts_q <= lasts_next;

      if (grant)
        active_q <= 1'b1;
      else if (finish)
        active_q <= 1'b0;

      if (entry_write && entry_last) begin
        written_q <= 1'b1;
        drain_q <= 4'(DRAIN_CYCLES);
      end
      else if (finish) begin
        written_q <= 1'b0;
      end
      else if (written_q) begin
        drain_q <= drain_q - 4'd1;
      end

      if (entry_write)
        loading_q <= 1'b1;
      else if (finish)
        loading_q <= 1'b0;
    end
  end

  assign load_active = active_q;
  assign loading = loading_q;

  // READY
  // The beat in flight at the next edge must still fit when ld_last is seen.
  assign ready_next = active_q && !written_q && !(entry_write && entry_last) && lasts_next == 2'd0
                      && ({1'b0, skid_count_next} + 3'(ready_q) <= 3'd1);

  // STATE REGISTERS
  logic [8:0]  start_address_q;
  logic [3:0]  attribute_last_q;
  logic [3:0]  export_last_q;
  logic [15:0] booleans_q;
  logic [23:0] integer_q [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      start_address_q <= '0;
      attribute_last_q <= '0;
      export_last_q <= '0;
      booleans_q <= '0;
      for (int k = 0; k < 4; k++)
        integer_q[k] <= '0;
    end
    else if (entry_write) begin
      if (entry_address == 10'h300) begin
        start_address_q <= entry_data[8:0];
        attribute_last_q <= entry_data[19:16];
        export_last_q <= entry_data[27:24];
      end
      if (entry_address == 10'h301)
        booleans_q <= entry_data[15:0];
      for (int k = 0; k < 4; k++) begin
        if (entry_address == 10'h302 + 10'(k))
          integer_q[k] <= entry_data[23:0];
      end
    end
  end

  assign start_address = start_address_q;
  assign attribute_last = attribute_last_q;
  assign export_last = export_last_q;
  assign booleans = booleans_q;

  for (genvar k = 0; k < 4; k++) begin : integer_gen
    assign loop_count[k] = integer_q[k][7:0];
    assign loop_start[k] = integer_q[k][15:8];
    assign loop_step[k] = integer_q[k][23:16];
  end

  // MEMORY WRITES
  logic         bank_write_q;
  logic         const_write_q;
  logic [8:0]   write_address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_q <= 1'b0;
      const_write_q <= 1'b0;
    end
    else begin
      bank_write_q <= entry_write && !entry_address[9];
      const_write_q <= entry_write && entry_address[9:8] == 2'b10;
    end
  end

  // The address and data load every cycle, since the strobes qualify them.
  always_ff @(posedge clk) begin
    write_address_q <= entry_address[8:0];
    write_data_q <= entry_data;
  end

  assign bank_write = bank_write_q;
  assign const_write = const_write_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset && beat)
      assert (active_q)
      else $error("state-load beat taken outside a load");
  end

endmodule
