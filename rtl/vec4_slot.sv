// Vec4 multiply-add slot: two FP32 pipelines take one pair of components a cycle.
module vec4_slot (
  input  logic        clk,
  input  logic [3:0]  opcode,
  input  logic [31:0] a_x,
  input  logic [31:0] b_x,
  input  logic [31:0] c_x,
  input  logic [31:0] a_y,
  input  logic [31:0] b_y,
  input  logic [31:0] c_y,
  output logic [31:0] result_x,
  output logic [31:0] result_y
);

  // X OR Z COMPONENT
  fma32 first_component (
    .clk(clk),
    .opcode(opcode),
    .a(a_x),
    .b(b_x),
    .c(c_x),
    .result(result_x)
  );

  // Y OR W COMPONENT
  fma32 second_component (
    .clk(clk),
    .opcode(opcode),
    .a(a_y),
    .b(b_y),
    .c(c_y),
    .result(result_y)
  );

endmodule
