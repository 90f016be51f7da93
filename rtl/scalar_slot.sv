// Scalar slot: table-and-quadratic functions and float-integer conversions in four stages.
module scalar_slot (
  input  logic        clk,
  input  logic [3:0]  opcode,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  localparam logic [3:0] OPCODE_RCP = 4'd1;
  localparam logic [3:0] OPCODE_RSQ = 4'd2;
  localparam logic [3:0] OPCODE_EX2 = 4'd3;
  localparam logic [3:0] OPCODE_LG2 = 4'd4;
  localparam logic [3:0] OPCODE_SIN = 4'd5;
  localparam logic [3:0] OPCODE_COS = 4'd6;
  localparam logic [3:0] OPCODE_F2I = 4'd7;
  localparam logic [3:0] OPCODE_I2F = 4'd8;
  localparam logic [3:0] OPCODE_MOV = 4'd9;

  localparam logic [2:0] TABLE_RECIPROCAL = 3'd0;
  localparam logic [2:0] TABLE_ROOT = 3'd1;
  localparam logic [2:0] TABLE_EXPONENTIAL = 3'd2;
  localparam logic [2:0] TABLE_LOGARITHM = 3'd3;
  localparam logic [2:0] TABLE_SINE = 3'd4;
  localparam logic [2:0] TABLE_COSINE = 3'd5;

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;
  localparam logic [30:0] INFINITY = 31'h7f800000;
  localparam logic [23:0] PI_FIXED = 24'd13176795;        // round(pi * 2^22)
  localparam logic [23:0] HALF_PI_FIXED = 24'd6588397;    // floor(PI_FIXED / 2)

  // E1 UNPACK
  logic        sign;
  logic [7:0]  exponent;
  logic        zero;
  logic [22:0] fraction;
  logic        all_ones;
  logic        nan;
  logic        infinity;
  logic [23:0] significand;

  assign sign = operand[31];
  assign exponent = operand[30:23];
  assign zero = exponent == 8'd0;
  assign fraction = zero ? 23'd0 : operand[22:0];
  assign all_ones = exponent == 8'hff;
  assign nan = all_ones && fraction != 23'd0;
  assign infinity = all_ones && fraction == 23'd0;
  assign significand = {!zero, fraction};

  // E1 FIXED POINT
  // EX2 takes floor(x * 2^23) and F2I floor(x), both from one arithmetic shift of the signed
  // significand. F2I then adds one in E2 where a negative value lost bits, to round toward zero.
  logic [7:0]  integer_amount;
  logic [7:0]  exponential_amount;
  logic [7:0]  fixed_amount;
  logic [4:0]  fixed_shift;
  logic [31:0] signed_significand;
  logic [31:0] fixed;
  logic [31:0] lost_mask;
  logic        fixed_sticky;

  assign integer_amount = 8'd157 - exponent;
  assign exponential_amount = 8'd134 - exponent;
  assign fixed_amount = (opcode == OPCODE_F2I) ? integer_amount : exponential_amount;
  assign fixed_shift = (fixed_amount > 8'd31) ? 5'd31 : fixed_amount[4:0];
  assign signed_significand = sign ? -{1'b0, significand, 7'd0} : {1'b0, significand, 7'd0};
  assign fixed = $signed(signed_significand) >>> fixed_shift;
  assign lost_mask = (integer_amount > 8'd31) ? 32'hffffffff : ~(32'hffffffff << integer_amount[4:0]);
  assign fixed_sticky = ({1'b0, significand, 7'd0} & lost_mask) != 32'd0;

  // E1 RADIANS
  // The angle is reflected about pi/2 so that both tables cover [0, pi/2] only. Only exponents
  // 127 and 128 can reach pi/2, so the reflection works on their one-place shift, beside the
  // general shifter.
  logic [7:0]  radian_amount;
  logic [22:0] radians;
  logic [23:0] near_radians;
  logic [24:0] reflected;
  logic        reflect;
  logic [22:0] angle;

  assign radian_amount = 8'd128 - exponent;
  assign radians = (radian_amount > 8'd31) ? 23'd0 : 23'(significand >> radian_amount[4:0]);
  assign near_radians = exponent[0] ? {1'b0, significand[23:1]} : significand;
  assign reflected = {1'b0, PI_FIXED} - {1'b0, near_radians};
  assign reflect = (exponent == 8'd127 || exponent == 8'd128) && near_radians > HALF_PI_FIXED;

  always_comb begin
    if (!reflect) begin
      angle = radians;
    end else if (reflected[24:23] != 2'd0) begin
      angle = 23'd0;
    end else begin
      angle = reflected[22:0];
    end
  end

  // E1 INTEGER MAGNITUDE
  logic [31:0] integer_magnitude;

  assign integer_magnitude = operand[31] ? -operand : operand;

  // E1 SPECIAL CASES
  logic        direct;
  logic [31:0] direct_value;
  logic        truncate_up;

  always_comb begin
    direct = 1'b1;
    direct_value = 32'd0;
    truncate_up = 1'b0;
    case (opcode)
      OPCODE_RCP: begin
        if (nan) begin
          direct_value = CANONICAL_NAN;
        end else if (infinity) begin
          direct_value = {sign, 31'd0};
        end else if (zero) begin
          direct_value = {sign, INFINITY};
        end else begin
          direct = 1'b0;
        end
      end
      OPCODE_RSQ: begin
        if (nan || (sign && !zero)) begin
          direct_value = CANONICAL_NAN;
        end else if (infinity) begin
          direct_value = 32'd0;
        end else if (zero) begin
          direct_value = {1'b0, INFINITY};
        end else begin
          direct = 1'b0;
        end
      end
      OPCODE_EX2: begin
        if (nan) begin
          direct_value = CANONICAL_NAN;
        end else if (exponent >= 8'd134) begin
          direct_value = sign ? 32'd0 : {1'b0, INFINITY};
        end else begin
          direct = 1'b0;
        end
      end
      OPCODE_LG2: begin
        if (nan || (sign && !zero)) begin
          direct_value = CANONICAL_NAN;
        end else if (infinity) begin
          direct_value = {1'b0, INFINITY};
        end else if (zero) begin
          direct_value = {1'b1, INFINITY};
        end else begin
          direct = 1'b0;
        end
      end
      OPCODE_SIN, OPCODE_COS: begin
        if (exponent >= 8'd129) begin
          direct_value = CANONICAL_NAN;
        end else begin
          direct = 1'b0;
        end
      end
      OPCODE_F2I: begin
        if (nan) begin
          direct_value = 32'd0;
        end else if (exponent >= 8'd158) begin
          direct_value = sign ? 32'h80000000 : 32'h7fffffff;
        end else begin
          direct_value = fixed;
          truncate_up = sign && fixed_sticky;
        end
      end
      OPCODE_I2F: begin
        direct = 1'b0;
      end
      OPCODE_MOV: begin
        direct_value = operand;
      end
      default: begin
      end
    endcase
  end

  // E1 TABLE INDEX AND SCALE
  logic [2:0]        table_select;
  logic [6:0]        index;
  logic [16:0]       offset;
  logic signed [8:0] whole;
  logic signed [9:0] half_exponent;
  logic signed [9:0] scale;
  logic              result_sign;

  assign half_exponent = ($signed({2'b0, exponent}) - 10'sd127) >>> 1;

  always_comb begin
    table_select = TABLE_RECIPROCAL;
    index = {1'b0, fraction[22:17]};
    offset = fraction[16:0];
    whole = $signed({1'b0, exponent}) - 9'sd127;
    scale = 10'sd97;
    result_sign = 1'b0;
    case (opcode)
      OPCODE_RCP: begin
        scale = 10'sd224 - $signed({2'b0, exponent});
        result_sign = sign;
      end
      OPCODE_RSQ: begin
        table_select = TABLE_ROOT;
        index = {!exponent[0], fraction[22:17]};
        scale = 10'sd97 - half_exponent;
      end
      OPCODE_EX2: begin
        table_select = TABLE_EXPONENTIAL;
        index = {1'b0, fixed[22:17]};
        offset = fixed[16:0];
        whole = $signed(fixed[31:23]);
      end
      OPCODE_LG2: begin
        table_select = TABLE_LOGARITHM;
        scale = 10'sd102;
        result_sign = exponent < 8'd127;
      end
      OPCODE_SIN: begin
        table_select = TABLE_SINE;
        index = {1'b0, angle[22:17]};
        offset = angle[16:0];
        result_sign = sign;
      end
      OPCODE_COS: begin
        table_select = TABLE_COSINE;
        index = {1'b0, angle[22:17]};
        offset = angle[16:0];
        result_sign = reflect;
      end
      OPCODE_I2F: begin
        scale = 10'sd127;
        result_sign = operand[31];
      end
      default: begin
      end
    endcase
  end

  // E1 REGISTERS
  logic              e1_direct;
  logic              e1_integer;
  logic              e1_truncate_up;
  logic              e1_exponential;
  logic              e1_logarithm;
  logic              e1_negate;
  logic [2:0]        e1_table_select;
  logic [6:0]        e1_index;
  logic [16:0]       e1_offset;
  logic signed [8:0] e1_whole;
  logic [31:0]       e1_value;
  logic signed [9:0] e1_scale;
  logic              e1_sign;

  always_ff @(posedge clk) begin
    e1_direct <= direct;
    e1_integer <= opcode == OPCODE_I2F;
    e1_truncate_up <= truncate_up;
    e1_exponential <= opcode == OPCODE_EX2;
    e1_logarithm <= opcode == OPCODE_LG2;
    e1_negate <= opcode == OPCODE_LG2 && exponent < 8'd127;
    e1_table_select <= table_select;
    e1_index <= index;
    e1_offset <= offset;
    e1_whole <= whole;
    e1_value <= (opcode == OPCODE_I2F) ? integer_magnitude : direct_value;
    e1_scale <= scale;
    e1_sign <= result_sign;
  end

  // E2 COEFFICIENTS
  logic [27:0] constant_term;
  logic [19:0] linear_term;
  logic [11:0] square_term;

  scalar_table table_lookup (
    .table_select (e1_table_select),
    .index        (e1_index),
    .constant_term(constant_term),
    .linear_term  (linear_term),
    .square_term  (square_term)
  );

  // E2 LINEAR TERM ROWS
  // Radix-4 Booth digits of the offset select multiples of the linear coefficient. A negative
  // row is inverted and its one is added in the next row. Sign extension is replaced by the
  // usual constant bits. They leave 2^38 over, which the E3 rows take back.
  logic [18:0] offset_bits;
  logic [21:0] linear_multiple [9];
  logic [8:0]  linear_negative;
  logic [38:0] linear_rows [9];
  logic [38:0] linear_sum;
  logic [38:0] linear_carry;

  assign offset_bits = {1'b0, e1_offset, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic [21:0] magnitude;
      bits = offset_bits[2 * digit +: 3];
      one = bits[1] ^ bits[0];
      two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
      linear_negative[digit] = bits[2] && !(bits[1] && bits[0]);
      magnitude = 22'd0;
      if (one) begin
        magnitude = {{2{linear_term[19]}}, linear_term};
      end else if (two) begin
        magnitude = {linear_term[19], linear_term, 1'b0};
      end
      linear_multiple[digit] = linear_negative[digit] ? ~magnitude : magnitude;
    end
  end

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      linear_rows[digit] = 39'd0;
      linear_rows[digit][2 * digit +: 21] = linear_multiple[digit][20:0];
      linear_rows[digit][2 * digit + 21] = !linear_multiple[digit][21];
      if (digit == 0) begin
        linear_rows[digit][22] = linear_multiple[digit][21];
        linear_rows[digit][23] = !linear_multiple[digit][21];
        linear_rows[digit][21] = linear_multiple[digit][21];
      end else begin
        linear_rows[digit][2 * digit - 2] = linear_negative[digit - 1];
        if (digit < 8) begin
          linear_rows[digit][2 * digit + 22] = 1'b1;
        end
      end
    end
  end

  scalar_compress #(
    .ROWS (9),
    .WIDTH(39)
  ) linear_compress (
    .rows (linear_rows),
    .sum  (linear_sum),
    .carry(linear_carry)
  );

  // E2 SQUARE
  logic [10:0] square;
  logic [12:0] square_bits;
  logic [17:0] square_digits;

  assign square = 11'(({13'd0, e1_offset[16:4]} * {13'd0, e1_offset[16:4]}) >> 15);
  assign square_bits = {1'b0, square, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] bits;
      bits = square_bits[2 * digit +: 3];
      square_digits[3 * digit] = bits[1] ^ bits[0];
      square_digits[3 * digit + 1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
      square_digits[3 * digit + 2] = bits[2] && !(bits[1] && bits[0]);
    end
  end

  // E2 SQUARE COEFFICIENT
  // LG2 below one negates the whole sum so that the value stays a magnitude. Both signs of the
  // coefficient go to E3, where the Booth digits of the square select them.
  logic signed [12:0] curvature;
  logic signed [12:0] negative_curvature;

  assign curvature = e1_negate ? -13'(signed'(square_term)) : 13'(signed'(square_term));
  assign negative_curvature = e1_negate ? 13'(signed'(square_term)) : -13'(signed'(square_term));

  // E2 CONSTANT TERM
  logic signed [34:0] constant_signed;

  assign constant_signed = e1_logarithm ? $signed({e1_whole[7:0], constant_term[26:0]}) : $signed({7'd0, constant_term});

  // E2 INTEGER ROUNDING
  // The smeared magnitude marks the leading one and every bit below it. For I2F, adding half a
  // unit less one, plus the unit bit, rounds to nearest even once the packer truncates to 24
  // bits. F2I adds the one that takes a negative value toward zero.
  logic [31:0] smeared;
  logic [31:0] unit_mask;
  logic        unit_bit;
  logic [31:0] rounded_integer;

  always_comb begin
    smeared = e1_value;
    for (int step = 1; step < 32; step = step * 2) begin
      smeared = smeared | (smeared >> step);
    end
  end

  assign unit_mask = (smeared >> 23) & ~(smeared >> 24);
  assign unit_bit = smeared[24] && (e1_value & unit_mask) != 32'd0;
  assign rounded_integer = e1_value + (e1_integer ? (smeared >> 25) + {31'd0, unit_bit} : {31'd0, e1_truncate_up});

  // E2 REGISTERS
  logic                      e2_direct;
  logic                      e2_integer;
  logic                      e2_logarithm;
  logic                      e2_negate;
  logic [38:0]               e2_linear_sum;
  logic [38:0]               e2_linear_carry;
  logic signed [34:0]        e2_constant;
  logic [17:0]               e2_square_digits;
  logic signed [12:0]        e2_curvature;
  logic signed [12:0]        e2_negative_curvature;
  logic [31:0]               e2_value;
  logic signed [9:0]         e2_scale;
  logic                      e2_sign;

  always_ff @(posedge clk) begin
    e2_direct <= e1_direct;
    e2_integer <= e1_integer;
    e2_logarithm <= e1_logarithm;
    e2_negate <= e1_negate;
    e2_linear_sum <= linear_sum;
    e2_linear_carry <= linear_carry;
    e2_constant <= constant_signed;
    e2_square_digits <= square_digits;
    e2_curvature <= curvature;
    e2_negative_curvature <= negative_curvature;
    e2_value <= rounded_integer;
    e2_scale <= e1_exponential ? 10'sd97 + 10'(e1_whole) : e1_scale;
    e2_sign <= e1_sign;
  end

  // E3 ROWS
  // The square rows sit 8 places up. The top bits of the last one hold what is left of the sign
  // extension constants, -2^32 here and -2^38 from the linear rows. A negated sum is the sum of
  // the inverted rows plus the row count, so then the top bits hold +2^38 and the second square
  // row carries 3 in its low bits.
  localparam logic [16:0] SQUARE_TOP = 17'h1ffbf;          // (2^49 - 2^38 - 2^32) >> 32
  localparam logic [16:0] SQUARE_TOP_NEGATED = 17'h0003f;  // (2^38 - 2^32) >> 32

  logic [48:0] negate_mask;
  logic [13:0] square_multiple [6];
  logic [48:0] quadratic_rows [9];

  assign negate_mask = {49{e2_negate}};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      logic               one;
      logic               two;
      logic signed [12:0] multiplicand;
      one = e2_square_digits[3 * digit];
      two = e2_square_digits[3 * digit + 1];
      multiplicand = e2_square_digits[3 * digit + 2] ? e2_negative_curvature : e2_curvature;
      square_multiple[digit] = 14'd0;
      if (one) begin
        square_multiple[digit] = {multiplicand[12], multiplicand};
      end else if (two) begin
        square_multiple[digit] = {multiplicand, 1'b0};
      end
    end
  end

  always_comb begin
    quadratic_rows[0] = {10'd0, e2_linear_sum} ^ negate_mask;
    quadratic_rows[1] = {10'd0, e2_linear_carry} ^ negate_mask;
    quadratic_rows[2] = {e2_constant[34], e2_constant, 13'd0} ^ negate_mask;
    for (int digit = 0; digit < 6; digit++) begin
      quadratic_rows[digit + 3] = 49'd0;
      quadratic_rows[digit + 3][8 + 2 * digit +: 13] = square_multiple[digit][12:0];
      quadratic_rows[digit + 3][21 + 2 * digit] = !square_multiple[digit][13];
    end
    quadratic_rows[3][21] = square_multiple[0][13];
    quadratic_rows[3][22] = square_multiple[0][13];
    quadratic_rows[3][23] = !square_multiple[0][13];
    for (int digit = 1; digit < 5; digit++) begin
      quadratic_rows[digit + 3][22 + 2 * digit] = 1'b1;
    end
    quadratic_rows[4][1:0] = {2{e2_negate}};
    quadratic_rows[8][48:32] = e2_negate ? SQUARE_TOP_NEGATED : SQUARE_TOP;
  end

  // E3 QUADRATIC
  logic [48:0] quadratic_sum;
  logic [48:0] quadratic_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] total;                  // bits below the value only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] quadratic_value;

  scalar_compress #(
    .ROWS (9),
    .WIDTH(49)
  ) quadratic_compress (
    .rows (quadratic_rows),
    .sum  (quadratic_sum),
    .carry(quadratic_carry)
  );

  assign total = quadratic_sum + quadratic_carry;

  assign quadratic_value = e2_logarithm ? total[46:15] : total[41:10];

  // E3 REGISTERS
  // A negative sum gives zero, which the packer applies.
  logic              e3_direct;
  logic              e3_negative;
  logic [31:0]       e3_value;
  logic signed [9:0] e3_scale;
  logic              e3_sign;

  always_ff @(posedge clk) begin
    e3_direct <= e2_direct;
    e3_negative <= total[48] && !e2_direct && !e2_integer;
    e3_value <= (e2_direct || e2_integer) ? e2_value : quadratic_value;
    e3_scale <= e2_scale;
    e3_sign <= e2_sign;
  end

  // E4 PACK
  logic [31:0] packed_result;

  scalar_normalize normalize (
    .sign         (e3_sign),
    .zero         (e3_negative),
    .value        (e3_value),
    .scale        (e3_scale),
    .packed_result(packed_result)
  );

  always_ff @(posedge clk) begin
    result <= e3_direct ? e3_value : packed_result;
  end

endmodule
