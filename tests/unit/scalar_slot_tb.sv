// Unit testbench of the scalar slot against vectors from the bit-exact model.
module scalar_slot_tb;

  localparam int DEPTH = 65536;
  localparam int LATENCY = 4;

  logic        clk;
  logic [3:0]  opcode;
  logic [31:0] operand;
  logic [31:0] result;

  scalar_slot dut (
    .clk    (clk),
    .opcode (opcode),
    .operand(operand),
    .result (result)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  // VECTORS
  logic [71:0] vectors [DEPTH];
  int          count;
  string       path;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/scalar_vectors.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][71:68] == 4'h1) begin
      count++;
    end
  end

  // STIMULUS
  // Vector k is driven after edge k, so its result is read after edge k + 4.
  int  edge_count;
  logic running;

  initial begin
    edge_count = 0;
    running = 1'b0;
    opcode = 4'd0;
    operand = 32'd0;
    #1;
    running = 1'b1;
  end

  always @(posedge clk) begin
    if (running) begin
      if (edge_count < count) begin
        opcode <= vectors[edge_count][67:64];
        operand <= vectors[edge_count][63:32];
      end else begin
        opcode <= 4'd0;
        operand <= 32'd0;
      end
      edge_count <= edge_count + 1;
    end
  end

  // CHECK
  int errors;
  int checked;
  int per_opcode [16];

  initial begin
    errors = 0;
    checked = 0;
    for (int i = 0; i < 16; i++) begin
      per_opcode[i] = 0;
    end
  end

  always @(negedge clk) begin
    if (running) begin
      if (count == 0) begin
        $display("no vectors read from %s", path);
        finish_bench();
      end else if (edge_count > LATENCY && edge_count <= count + LATENCY) begin
        check(vectors[edge_count - 1 - LATENCY][67:0]);
      end else if (edge_count > count + LATENCY) begin
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    $display("%0d vectors checked, %0d errors", checked, errors);
    for (int i = 0; i < 16; i++) begin
      if (per_opcode[i] != 0) begin
        $display("  opcode %0d: %0d vectors", i, per_opcode[i]);
      end
    end
    if (errors == 0 && checked == count && count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic check(input logic [67:0] vector);
    logic [3:0]  vector_opcode;
    logic [31:0] vector_operand;
    logic [31:0] expected;
    vector_opcode = vector[67:64];
    vector_operand = vector[63:32];
    expected = vector[31:0];
    checked++;
    per_opcode[vector_opcode]++;
    if (result !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("mismatch: opcode %0d operand %08h result %08h expected %08h",
                 vector_opcode, vector_operand, result, expected);
      end
    end
  endtask

endmodule
