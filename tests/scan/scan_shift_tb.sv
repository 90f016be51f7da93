`timescale 1ns/1ps

module scan_shift_tb;

  // SIZES
  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;
  localparam int STRETCH = 40;    // bits between the starts of two 0011 runs
  localparam int RUN = 8;         // 00110011 closes every stretch

  // RUN SETTINGS
  real period_ns = 10.0;
  int cycles = 0;
  string chains_file;

  // CHAIN TABLE
  // One word a chain: bit 31 when it is checked, bit 16 when it inverts, bits 15:0 its length in flops.
  logic [31:0] chain_table [CHAINS];
  logic checked [CHAINS];
  logic inverting [CHAINS];
  int length [CHAINS];

  // CLOCKS AND MODES
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS
  logic attr_valid = 1'b0;
  wire attr_ready;
  logic [127:0] attr_data = '0;
  logic attr_last = 1'b0;
  logic ld_valid = 1'b0;
  wire ld_ready;
  logic [9:0] ld_addr = '0;
  logic [127:0] ld_data = '0;
  logic ld_last = 1'b0;
  wire exp_valid;
  logic exp_ready = 1'b0;
  wire [127:0] exp_data;
  wire exp_last;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_valid;
  wire ring_out_start;

  ginan_vs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain has its own PRBS, so a chain that reaches another chain's output cannot pass.
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];

  function automatic logic next_bit(int chain, int cycle);
    logic value;
    if (cycle % STRETCH >= STRETCH - RUN) begin
      return cycle % 4 >= 2;
    end
    value = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
    return value;
  endfunction

  // RESULTS
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];
  int first_known [CHAINS];
  logic four_state;

  task automatic check_outputs(int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end
      if (checked[chain] && cycle >= length[chain]) begin
        expected = sent[chain][cycle - length[chain]] ^ inverting[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled a quarter period after the falling edge, away from both clock edges.
  initial begin
    logic probe;
    four_state = $isunknown(probe);
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    $readmemh(chains_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = chain_table[chain][31] === 1'b1;
      inverting[chain] = chain_table[chain][16];
      length[chain] = int'(chain_table[chain][15:0]);
      lfsr[chain] = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
      if (checked[chain] && length[chain] + STRETCH >= cycles) begin
        $display("SCAN FAIL chain %0d of %0d flops is not shorter than the run of %0d cycles", chain, length[chain], cycles);
        $finish;
      end
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d shift cycles, outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns / 4);
      check_outputs(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #(period_ns / 4);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(period_ns / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    #(period_ns / 4);
    check_outputs(cycles);

    // REPORT
    // From an unknown start, an output that is known before the chain's length has passed means a shorter chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (four_state && checked[chain] && first_known[chain] >= 0 && first_known[chain] < length[chain]) begin
        $display("SCAN chain %0d known from cycle %0d, before its length of %0d", chain, first_known[chain], length[chain]);
        errors[chain]++;
      end
      $display("SCAN RESULT chain %0d checked %0d compared %0d errors %0d first_error %0d first_known %0d",
               chain, checked[chain], compared[chain], errors[chain], first_error[chain], first_known[chain]);
    end
    $display("SCAN DONE four_state %0d cycles %0d", four_state, cycles);
    $finish;
  end

endmodule
