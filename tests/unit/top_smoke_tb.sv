// Smoke testbench of ginan_vs with one load, one batch of six vertices and register reads over the ring.
module top_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLOCK_PERIOD = 952;
  localparam int RING_PERIOD = 10000;
  localparam int VERTICES = 6;
  localparam int ATTRIBUTES = 2;
  localparam int EXPORTS = 2;

  // DEVICE
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         attr_valid = 1'b0;
  logic         attr_ready;
  logic [127:0] attr_data = '0;
  logic         attr_last = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [9:0]   ld_addr = '0;
  logic [127:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         exp_valid;
  logic         exp_ready = 1'b0;
  logic [127:0] exp_data;
  logic         exp_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [16:0]  scan_out;

  ginan_vs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .attr_valid     (attr_valid),
    .attr_ready     (attr_ready),
    .attr_data      (attr_data),
    .attr_last      (attr_last),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .ld_last        (ld_last),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .exp_last       (exp_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  always #(CLOCK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  int errors = 0;

  // PROGRAM
  // Assembled from:
  //   main:  add r0, v0, c0 ; call sub
  //          loop i0, after
  //   top:   add r0, r0, c[aL] ; endloop top
  //   after: mov o1, r1 ; jump done if b1
  //          mov o1, zero
  //   done:  mov o0, r0 ; end
  //   sub:   mul r1, v1, v1 ; return
  // with the start at 0x10, A = E = 2, b1 = 1, i0 = (count 3, start 5, step 0),
  // c0 = (1, 2, 3, 4) and c5 = (0.5, 0.5, 0.5, 0.5).
  localparam int LOAD_BEATS = 15;

  logic [9:0]   load_address [LOAD_BEATS] = '{
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016,
    10'h200, 10'h205, 10'h300, 10'h301, 10'h302, 10'h303, 10'h304, 10'h305
  };
  logic [127:0] load_word [LOAD_BEATS] = '{
    128'h0007272000080416000f001c00000000,
    128'h00000000000008130000000000000000,
    128'h0007272000080a12000f001808000000,
    128'h0000072000045215000f820000000001,
    128'h0000072000040000000f820500000000,
    128'h0000072000040c00000f800000000000,
    128'h00072720000c0600000f022410000000,
    128'h4080000040400000400000003f800000,
    128'h3f0000003f0000003f0000003f000000,
    128'h00000000000000000000000001010010,
    128'h00000000000000000000000000000002,
    128'h00000000000000000000000000000503,
    128'h0,
    128'h0,
    128'h0
  };

  // Exact for the short binary fractions used here.
  function automatic logic [31:0] float_bits(real value);
    logic [63:0] double;

    double = $realtobits(value);
    if (value == 0.0)
      return {double[63], 31'd0};
    return {double[63], 8'(int'(double[62:52]) - 1023 + 127), double[51:29]};
  endfunction

  function automatic logic [127:0] vector(real x, real y, real z, real w);
    return {float_bits(w), float_bits(z), float_bits(y), float_bits(x)};
  endfunction

  // Vertex i has v0 = (i, i + 1, i + 2, i + 3) and v1 = (1, 2, 3, i + 1). The program gives
  // o0 = v0 + c0 + 3 c5 = v0 + (2.5, 3.5, 4.5, 5.5) and o1 = v1 * v1.
  function automatic logic [127:0] attribute(int i, int a);
    if (a == 0)
      return vector(i, i + 1, i + 2, i + 3);
    return vector(1, 2, 3, i + 1);
  endfunction

  function automatic logic [127:0] expected(int i, int o);
    if (o == 0)
      return vector(i + 2.5, i + 4.5, i + 6.5, i + 8.5);
    return vector(1, 4, 9, (i + 1) * (i + 1));
  endfunction

  // STATE LOAD
  // Inputs change just after a rising edge, and a transfer is decided from the values seen at
  // the falling edge before it.
  task automatic send_load();
    for (int n = 0; n < LOAD_BEATS; n++) begin
      ld_valid <= 1'b1;
      ld_addr <= load_address[n];
      ld_data <= load_word[n];
      ld_last <= n == LOAD_BEATS - 1;
      do
        @(negedge clk);
      while (!ld_ready);
      @(posedge clk);
      #1;
    end
    ld_valid <= 1'b0;
    ld_last <= 1'b0;
  endtask

  // ATTRIBUTES
  task automatic send_batch();
    for (int i = 0; i < VERTICES; i++) begin
      for (int a = 0; a < ATTRIBUTES; a++) begin
        attr_valid <= 1'b1;
        attr_data <= attribute(i, a);
        attr_last <= i == VERTICES - 1 && a == ATTRIBUTES - 1;
        do
          @(negedge clk);
        while (!attr_ready);
        @(posedge clk);
        #1;
      end
    end
    attr_valid <= 1'b0;
    attr_last <= 1'b0;
  endtask

  // EXPORT
  // exp_ready follows a fixed pattern with stalls, and every beat is checked in order.
  int beats = 0;
  int cycle = 0;

  always @(posedge clk) begin
    #1;
    cycle <= cycle + 1;
    exp_ready <= (cycle % 5) != 2;
  end

  always @(negedge clk) begin
    if (rst_n && exp_valid && exp_ready) begin
      if (beats >= VERTICES * EXPORTS) begin
        $display("ERROR: beat %0d beyond the batch", beats);
        errors++;
      end
      else if (exp_data !== expected(beats / EXPORTS, beats % EXPORTS) || exp_last !== (beats % EXPORTS == EXPORTS - 1)) begin
        $display("ERROR: beat %0d is %h last %b, expected %h", beats, exp_data, exp_last, expected(beats / EXPORTS, beats % EXPORTS));
        errors++;
      end
      beats++;
    end
  end

  // RING
  // The bench closes the ring, so a frame sent with hop count 0 comes back from this node. The
  // start byte is sampled at edge t and must be seen on ring_out at edge t + 9.
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [7:0] data, output logic [7:0] result [3]);
    logic [7:0] bytes [3];
    int         edges;

    bytes[0] = {3'b000, write, 4'd0};
    bytes[1] = address;
    bytes[2] = data;
    @(posedge ring_clk);
    edges = 0;
    for (int n = 0; n < 3; n++) begin
      #1;
      ring_in <= bytes[n];
      ring_in_valid <= 1'b1;
      ring_in_start <= n == 0;
      @(posedge ring_clk);
      edges++;
    end
    #1;
    ring_in_valid <= 1'b0;
    ring_in_start <= 1'b0;

    // edges counts the rising edges from the one that sampled the start byte (edge 1), and the
    // byte must appear on ring_out right after edge 9.
    do begin
      @(posedge ring_clk);
      edges++;
      @(negedge ring_clk);
    end while (!(ring_out_valid && ring_out_start) && edges < 40);
    if (edges != 9) begin
      $display("ERROR: frame forwarded after %0d edges", edges - 1);
      errors++;
    end
    for (int n = 0; n < 3; n++) begin
      if (n > 0)
        @(negedge ring_clk);
      if (!ring_out_valid || ring_out_start != (n == 0)) begin
        $display("ERROR: frame byte %0d missing", n);
        errors++;
      end
      result[n] = ring_out;
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] result [3];

    ring_access(1'b0, address, 8'h00, result);
    if (result[0] !== 8'h2F || result[1] !== address || result[2] !== value) begin
      $display("ERROR: read of register %h gave %h %h %h, expected 2f %h %h", address, result[0], result[1], result[2], address, value);
      errors++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] result [3];

    ring_access(1'b1, address, value, result);
    if (result[0] !== 8'h3F || result[2] !== value) begin
      $display("ERROR: write of register %h gave %h %h %h", address, result[0], result[1], result[2]);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;

    fork
      send_load();
      send_batch();
    join

    wait (beats == VERTICES * EXPORTS);
    repeat (20) @(posedge clk);

    check_register(8'h00, 8'h47);
    check_register(8'h03, 8'h01);
    check_register(8'h02, 8'h00);
    write_register(8'h04, 8'hA5);
    check_register(8'h04, 8'hA5);
    check_register(8'h01, 8'h01);
    check_register(8'h20, 8'h00);

    if (scan_out !== 17'd0) begin
      $display("ERROR: scan_out is %h", scan_out);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
