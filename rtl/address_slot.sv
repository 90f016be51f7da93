// Per-vertex address registers a0 and the relative constant address.
module address_slot (
  input  logic        clk,
  // constant address, in the address step of a vertex
  input  logic        address_step,
  input  logic [1:0]  address_vertex,
  input  logic        batch_first,
  input  logic [1:0]  cmode,
  input  logic [7:0]  cbase,
  input  logic [9:0]  loop_address,
  output logic [7:0]  constant_address,
  output logic        constant_in_range,
  // ARL, in the cycle after the vertex's operands are registered
  input  logic        load_step,
  input  logic [1:0]  load_vertex,
  input  logic        arl,
  input  logic [31:0] operand
);

  logic signed [9:0] a0 [4];

  // RELATIVE ADDRESS
  logic signed [9:0]  offset;
  logic signed [10:0] sum;

  always_comb begin
    offset = '0;
    if (cmode == 2'd1 && !batch_first)
      offset = a0[address_vertex];
    else if (cmode == 2'd2)
      offset = loop_address;
  end

  assign sum = $signed({3'b000, cbase}) + 11'(offset);

  always_ff @(posedge clk) begin
    if (address_step) begin
      constant_address <= sum[7:0];
      constant_in_range <= sum[10:8] == 3'b000;
    end
  end

  // ARL CONVERSION
  // floor of the flushed operand, saturated to -512..511, with NaN giving 0
  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic [22:0] operand_fraction;
  logic [3:0]  shift;
  logic [31:0] shifted;
  logic [8:0]  integer_part;
  logic        fraction_left;
  logic signed [9:0] arl_value;

  assign operand_sign = operand[31];
  assign operand_exponent = operand[30:23];
  assign operand_fraction = operand[22:0];

  assign shift = 4'(operand_exponent - 8'd127);
  assign shifted = {8'd0, 1'b1, operand_fraction} << shift;
  assign integer_part = shifted[31:23];
  assign fraction_left = shifted[22:0] != 23'd0;

  always_comb begin
    if (operand_exponent == 8'd0)
      arl_value = 10'sd0;
    else if (operand_exponent == 8'd255 && operand_fraction != 23'd0)
      arl_value = 10'sd0;
    else if (operand_exponent >= 8'd136)
      arl_value = operand_sign ? -10'sd512 : 10'sd511;
    else if (operand_exponent < 8'd127)
      arl_value = operand_sign ? -10'sd1 : 10'sd0;
    else if (operand_sign)
      arl_value = -$signed({1'b0, integer_part} + {9'd0, fraction_left});
    else
      arl_value = $signed({1'b0, integer_part});
  end

  // ADDRESS REGISTERS
  // A batch_first bundle reads a0 as zero and clears it in the same step, so the clear never races an ARL.
  always_ff @(posedge clk) begin
    for (int vertex = 0; vertex < 4; vertex++) begin
      if (address_step && batch_first && address_vertex == 2'(vertex))
        a0[vertex] <= 10'sd0;
      else if (load_step && arl && load_vertex == 2'(vertex))
        a0[vertex] <= arl_value;
    end
  end

endmodule
