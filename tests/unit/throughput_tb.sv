// Throughput bench of ginan_vs that measures the batch interval of straight programs against one vertex per N cycles.
module throughput_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLOCK_PERIOD = 952;
  localparam int RING_PERIOD = 10000;
  localparam int ROWS = 16;
  localparam int LOAD_BEATS = 256;
  localparam int VERTICES = 8;
  localparam int BATCHES = 12;
  localparam int FIRST_MEASURED = 3; // batch ends from here on are steady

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
  logic         exp_ready = 1'b1;
  logic [127:0] exp_data;
  logic         exp_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_start  (1'b0),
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
  int misses = 0;
  int rows_run = 0;

  // CASE FILES
  // Another row table can be given with +rows=FILE, and a row of zeros ends the table.
  string        rows_file;
  logic [55:0]  row_table [ROWS];
  logic [143:0] load_table [LOAD_BEATS];

  int attributes;
  int exports;
  int bundles;

  // Every component is a normal float that names its batch, vertex, attribute and component.
  function automatic logic [127:0] attribute(int batch, int vertex, int index);
    logic [127:0] value;

    for (int c = 0; c < 4; c++)
      value[32 * c +: 32] = 32'h4000_0000 | 32'(batch << 16) | 32'(vertex << 8) | 32'(index << 4) | 32'(c);
    return value;
  endfunction

  // Bundle i writes o[min(i, E - 1)] with v[min(i, A - 1)], so o[E - 1] keeps the last bundle's copy.
  function automatic logic [127:0] expected(int batch, int vertex, int output_index);
    int source;

    source = output_index < exports - 1 ? output_index : bundles - 1;
    return attribute(batch, vertex, source < attributes ? source : attributes - 1);
  endfunction

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // STATE LOAD
  // Inputs change just after a rising edge, and a transfer is decided from the values seen at the falling edge before it.
  task automatic send_load(int first, int count);
    for (int n = 0; n < count; n++) begin
      ld_valid <= 1'b1;
      ld_addr <= load_table[first + n][137:128];
      ld_data <= load_table[first + n][127:0];
      ld_last <= load_table[first + n][138];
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
  // attr_valid stays high from the first beat of the first batch to the last beat of the last.
  task automatic send_batches();
    for (int batch = 0; batch < BATCHES; batch++) begin
      for (int vertex = 0; vertex < VERTICES; vertex++) begin
        for (int index = 0; index < attributes; index++) begin
          attr_valid <= 1'b1;
          attr_data <= attribute(batch, vertex, index);
          attr_last <= vertex == VERTICES - 1 && index == attributes - 1;
          do
            @(negedge clk);
          while (!attr_ready);
          @(posedge clk);
          #1;
        end
      end
    end
    attr_valid <= 1'b0;
    attr_last <= 1'b0;
  endtask

  // EXPORT
  // exp_ready stays high, and the cycle of each batch's last beat is kept.
  int beats = 0;
  int batch_end [BATCHES];

  always @(negedge clk) begin
    int batch;
    int vertex;
    int output_index;

    if (rst_n && exp_valid && exp_ready && exports > 0) begin
      batch = beats / (VERTICES * exports);
      vertex = (beats / exports) % VERTICES;
      output_index = beats % exports;
      if (batch >= BATCHES) begin
        $display("ERROR: export beat %0d beyond the last batch", beats);
        errors++;
      end
      else begin
        if (exp_data !== expected(batch, vertex, output_index) || exp_last !== (output_index == exports - 1)) begin
          $display("ERROR: batch %0d vertex %0d o[%0d] is %h last %b, expected %h", batch, vertex, output_index, exp_data,
                   exp_last, expected(batch, vertex, output_index));
          errors++;
        end
        if (vertex == VERTICES - 1 && output_index == exports - 1)
          batch_end[batch] = cycle;
      end
      beats++;
    end
  end

  // MEASUREMENT
  // The interval is the mean spacing of the last export beats of eight successive batches from the steady part.
  task automatic run_row(int row);
    real interval;
    real per_vertex;
    real per_bundle;
    string verdict;

    attributes = int'(row_table[row][55:48]);
    exports = int'(row_table[row][47:40]);
    bundles = int'(row_table[row][39:32]);
    beats = 0;
    send_load(int'(row_table[row][31:16]), int'(row_table[row][15:0]));
    send_batches();
    for (int wait_count = 0; beats < BATCHES * VERTICES * exports && wait_count < 20000; wait_count++)
      @(posedge clk);
    if (beats != BATCHES * VERTICES * exports) begin
      $display("ERROR: A=%0d E=%0d N=%0d exported %0d of %0d beats", attributes, exports, bundles, beats,
               BATCHES * VERTICES * exports);
      errors++;
      return;
    end

    interval = real'(batch_end[BATCHES - 1] - batch_end[FIRST_MEASURED]) / real'(BATCHES - 1 - FIRST_MEASURED);
    per_vertex = interval / real'(VERTICES);
    per_bundle = per_vertex / real'(bundles);
    verdict = "met";
    if (interval > real'(8 * bundles) + 0.001) begin
      verdict = "MISS";
      misses++;
    end
    $display("row A=%0d E=%0d N=%0d: %0.2f cycles per batch (at most %0d), %0.3f cycles per vertex, %0.3f per bundle: %s",
             attributes, exports, bundles, interval, 8 * bundles, per_vertex, per_bundle, verdict);
    $display("FIGURE vertex_cycles_per_bundle_A%0d_E%0d_N%0d %0.3f", attributes, exports, bundles, per_bundle);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("rows=%s", rows_file))
      rows_file = "tests/cases/throughput.rows.hex";
    row_table = '{default: '0};
    $readmemh(rows_file, row_table);
    $readmemh("tests/cases/throughput.ld.hex", load_table);
    exports = 0;

    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;

    for (int row = 0; row < ROWS && row_table[row] != '0; row++) begin
      run_row(row);
      rows_run++;
    end

    if (errors != 0)
      $display("BENCH FAIL (%0d errors)", errors);
    else if (misses != 0)
      $display("BENCH MISS (%0d of %0d rows below one vertex per N cycles)", misses, rows_run);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
