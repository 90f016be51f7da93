// Packs an unsigned fixed-point value with a power-of-two scale as a truncated, flushed FP32 result.
module scalar_normalize (
  input  logic              sign,
  input  logic              zero,      // forces a signed zero
  input  logic [31:0]       value,
  input  logic signed [9:0] scale,     // result is value * 2^(scale - 127)
  output logic [31:0]       packed_result
);

  // LEADING ZEROS
  logic [31:0] shift16;
  logic [31:0] shift8;
  logic [31:0] shift4;
  logic [31:0] shift2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] normalized;             // the leading one and the bits below 24 are dropped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  leading;

  assign leading[4] = value[31:16] == 16'd0;
  assign shift16 = leading[4] ? {value[15:0], 16'd0} : value;
  assign leading[3] = shift16[31:24] == 8'd0;
  assign shift8 = leading[3] ? {shift16[23:0], 8'd0} : shift16;
  assign leading[2] = shift8[31:28] == 4'd0;
  assign shift4 = leading[2] ? {shift8[27:0], 4'd0} : shift8;
  assign leading[1] = shift4[31:30] == 2'd0;
  assign shift2 = leading[1] ? {shift4[29:0], 2'd0} : shift4;
  assign leading[0] = !shift2[31];
  assign normalized = leading[0] ? {shift2[30:0], 1'b0} : shift2;

  // EXPONENT
  logic signed [9:0] exponent;
  logic              overflow;
  logic              underflow;

  assign exponent = scale + 10'sd31 - $signed({5'd0, leading});
  assign overflow = exponent >= 10'sd255;
  assign underflow = exponent <= 10'sd0 || value == 32'd0 || zero;

  // PACK
  always_comb begin
    if (underflow) begin
      packed_result = {sign, 31'd0};
    end else if (overflow) begin
      packed_result = {sign, 8'hff, 23'd0};
    end else begin
      packed_result = {sign, exponent[7:0], normalized[30:8]};
    end
  end

endmodule
