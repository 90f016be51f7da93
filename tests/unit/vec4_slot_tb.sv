// Self-checking unit testbench of the vec4 slot against the reference model's vectors.
module vec4_slot_tb;

  localparam int CAPACITY = 65536;
  localparam int LATENCY = 4;
  localparam int WORD = 260;
  localparam int REPORT_LIMIT = 20;

  // VECTORS
  logic [WORD-1:0] vectors [CAPACITY];
  int count;
  string path;

  // DEVICE UNDER TEST
  logic clk;
  logic [3:0] opcode;
  logic [31:0] a_x;
  logic [31:0] b_x;
  logic [31:0] c_x;
  logic [31:0] a_y;
  logic [31:0] b_y;
  logic [31:0] c_y;
  logic [31:0] result_x;
  logic [31:0] result_y;

  vec4_slot dut (
    .clk(clk),
    .opcode(opcode),
    .a_x(a_x),
    .b_x(b_x),
    .c_x(c_x),
    .a_y(a_y),
    .b_y(b_y),
    .c_y(c_y),
    .result_x(result_x),
    .result_y(result_y)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS
  // The operands change right after each rising edge, as from the operand
  // collector's registers. in_flight[k] is the vector applied k edges ago,
  // or -1 for none.
  int next_vector;
  int in_flight [LATENCY+1];
  logic running;

  initial begin
    running = 1'b0;
    next_vector = 1;
    for (int k = 0; k <= LATENCY; k++) begin
      in_flight[k] = -1;
    end
    opcode = 4'd0;
    {a_x, b_x, c_x, a_y, b_y, c_y} = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/vec4_vectors.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    $display("vec4_slot_tb: %0d vectors from %s", count, path);
    repeat (2) @(posedge clk);
    running = 1'b1;
  end

  always @(posedge clk) begin
    if (running) begin
      for (int k = LATENCY; k > 0; k--) begin
        in_flight[k] <= in_flight[k-1];
      end
      if (next_vector <= count) begin
        {opcode, a_x, b_x, c_x, a_y, b_y, c_y} <= vectors[next_vector][WORD-1:64];
        in_flight[0] <= next_vector;
      end else begin
        opcode <= 4'd0;
        in_flight[0] <= -1;
      end
      next_vector <= next_vector + 1;
    end
  end

  // CHECK
  // Results are sampled in mid-cycle, LATENCY edges after their operands.
  int checked;
  int errors;

  initial begin
    checked = 0;
    errors = 0;
  end

  always @(negedge clk) begin
    if (running && in_flight[LATENCY] > 0) begin
      check(in_flight[LATENCY]);
    end
    if (running && next_vector > count + LATENCY + 1) begin
      finish_bench();
    end
  end

  task automatic check(input int index);
    logic [3:0] code;
    logic [31:0] expected_x;
    logic [31:0] expected_y;
    code = vectors[index][WORD-1:WORD-4];
    expected_x = vectors[index][63:32];
    expected_y = vectors[index][31:0];
    // NOP and the reserved opcodes write nothing, so their output is free.
    if (code == 4'd0 || code == 4'd14 || code == 4'd15) begin
      return;
    end
    checked += 2;
    if (result_x !== expected_x) begin
      report(index, "x", vectors[index][255:160], expected_x, result_x);
    end
    if (result_y !== expected_y) begin
      report(index, "y", vectors[index][159:64], expected_y, result_y);
    end
  endtask

  task automatic report(input int index, input string component, input logic [95:0] operands,
                        input logic [31:0] expected, input logic [31:0] actual);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH vector %0d %s opcode %0d a %08h b %08h c %08h expected %08h got %08h",
               index, component, vectors[index][WORD-1:WORD-4],
               operands[95:64], operands[63:32], operands[31:0], expected, actual);
    end
  endtask

  task automatic finish_bench();
    $display("vec4_slot_tb: %0d results checked, %0d mismatches", checked, errors);
    if (count > 0 && errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
