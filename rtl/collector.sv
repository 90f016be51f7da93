// Operand collector with bank select, source select, swizzle and negate.
module collector (
  input  logic         clk,
  // read data of the vertex
  input  logic [63:0]  temporary_data [3][2][2],
  input  logic [127:0] constant_data,
  input  logic [63:0]  input_data [2],
  // decode for the next collect
  input  logic         collect_xy,
  input  logic         bank,
  input  logic         constant_in_range,
  input  logic [2:0]   asrc,
  input  logic [2:0]   bsrc,
  input  logic [2:0]   csrc,
  input  logic [7:0]   aswz,
  input  logic [7:0]   bswz,
  input  logic [7:0]   cswz,
  input  logic         aneg,
  input  logic         bneg,
  input  logic         cneg,
  input  logic [1:0]   ssel,
  input  logic [1:0]   scomp,
  input  logic [1:0]   asel,
  input  logic [1:0]   acomp,
  // operands
  output logic [31:0]  a_x,
  output logic [31:0]  a_y,
  output logic [31:0]  b_x,
  output logic [31:0]  b_y,
  output logic [31:0]  c_x,
  output logic [31:0]  c_y,
  output logic [31:0]  scalar_operand,
  output logic [31:0]  address_operand
);

  localparam int WORDS = 32;
  localparam int OUTPUTS = 8;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  // SOURCE WORDS
  // Word {source[1:0], bank, component} for the temporaries, 24 + component for the constant and 28 + component for the input.
  logic [31:0] word [WORDS];

  for (genvar component = 0; component < 4; component++) begin : word_gen
    for (genvar copy = 0; copy < 3; copy++) begin : copy_gen
      for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : bank_gen
        assign word[8 * copy + 4 * bank_index + component] = temporary_data[copy][bank_index][component / 2][32 * (component % 2) +: 32];
      end
    end
    assign word[24 + component] = constant_data[32 * component +: 32];
    assign word[28 + component] = input_data[component / 2][32 * (component % 2) +: 32];
  end

  // SELECT DECODE
  // Operand 3 is A again, as ssel and asel read it.
  logic [2:0] source [4];
  logic [7:0] swizzle [4];
  logic       negate [4];

  assign source[0] = asrc;
  assign source[1] = bsrc;
  assign source[2] = csrc;
  assign source[3] = asrc;
  assign swizzle[0] = aswz;
  assign swizzle[1] = bswz;
  assign swizzle[2] = cswz;
  assign swizzle[3] = aswz;
  assign negate[0] = aneg;
  assign negate[1] = bneg;
  assign negate[2] = cneg;
  assign negate[3] = aneg;

  logic [1:0] operand_of [OUTPUTS];
  logic [1:0] position_of [OUTPUTS];

  // Outputs 0 to 5 are a_x to c_y. Each operand register takes x,y in one cycle and z,w in the next.
  for (genvar output_index = 0; output_index < 6; output_index++) begin : vector_gen
    assign operand_of[output_index] = 2'(output_index / 2);
    assign position_of[output_index] = {collect_xy, 1'(output_index % 2)};
  end

  assign operand_of[6] = ssel;
  assign position_of[6] = scomp;
  assign operand_of[7] = asel;
  assign position_of[7] = acomp;

  logic [WORDS-1:0] select_next [OUTPUTS];
  logic             one_next [OUTPUTS];
  logic             negate_next [OUTPUTS];

  always_comb begin
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [2:0] chosen_source;
      logic [1:0] component;
      chosen_source = source[operand_of[index]];
      component = swizzle[operand_of[index]][2 * position_of[index] +: 2];
      select_next[index] = '0;
      case (chosen_source)
        3'd0, 3'd1, 3'd2: select_next[index][{chosen_source[1:0], bank, component}] = 1'b1;
        3'd3: select_next[index][{3'b110, component}] = constant_in_range;
        3'd4: select_next[index][{3'b111, component}] = 1'b1;
        default: select_next[index] = '0;
      endcase
      one_next[index] = chosen_source == 3'd6;
      negate_next[index] = negate[operand_of[index]];
    end
  end

  // SELECT REGISTERS
  logic [WORDS-1:0] select [OUTPUTS];
  logic             one [OUTPUTS];
  logic             negated [OUTPUTS];

  always_ff @(posedge clk) begin
    select <= select_next;
    one <= one_next;
    negated <= negate_next;
  end

  // COLLECT
  logic [31:0] collected [OUTPUTS];

  always_comb begin
    for (int index = 0; index < OUTPUTS; index++) begin
      collected[index] = ONE & {32{one[index]}};
      for (int word_index = 0; word_index < WORDS; word_index++) begin
        collected[index] = collected[index] | (word[word_index] & {32{select[index][word_index]}});
      end
      collected[index][31] = collected[index][31] ^ negated[index];
    end
  end

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    a_x <= collected[0];
    a_y <= collected[1];
    b_x <= collected[2];
    b_y <= collected[3];
    c_x <= collected[4];
    c_y <= collected[5];
  end

  always_ff @(posedge clk) begin
    if (collect_xy) begin
      scalar_operand <= collected[6];
      address_operand <= collected[7];
    end
  end

endmodule
