// Four-stage FP32 fused multiply-add that also runs the other vec4 operations.
module fma32 (
  input  logic        clk,
  input  logic [3:0]  opcode,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam logic [3:0] OP_MOV = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_MUL = 4'd3;
  localparam logic [3:0] OP_MAD = 4'd4;
  localparam logic [3:0] OP_MIN = 4'd5;
  localparam logic [3:0] OP_MAX = 4'd6;
  localparam logic [3:0] OP_SLT = 4'd7;
  localparam logic [3:0] OP_SGE = 4'd8;
  localparam logic [3:0] OP_SEQ = 4'd9;
  localparam logic [3:0] OP_SNE = 4'd10;
  localparam logic [3:0] OP_FRC = 4'd11;
  localparam logic [3:0] OP_FLR = 4'd12;
  localparam logic [3:0] OP_SEL = 4'd13;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;
  localparam logic [7:0] ONE_EXPONENT = 8'd127;
  localparam logic [23:0] ONE_MANTISSA = 24'h80_0000;

  // The sum is formed in a 76-bit field. Bit 0 is a sticky bit for addend
  // bits aligned below the product, bits 48:1 hold the product, the addend
  // starts at bits 74:51 and bit 75 is the sign of the difference.
  localparam int FIELD = 76;
  localparam int TREE = 49;
  localparam int SHIFT_LIMIT = 80;
  localparam int BELOW = SHIFT_LIMIT + 24 - (FIELD - 2);
  localparam int BLOCK = 4;
  localparam int BLOCKS = FIELD / BLOCK;

  // E1 UNPACK, OPERAND SELECT AND PARTIAL PRODUCTS

  // Opcode decode
  logic op_add;
  logic op_mul;
  logic op_mad;
  logic op_frc;
  logic op_flr;
  logic fused;
  assign op_add = opcode == OP_ADD;
  assign op_mul = opcode == OP_MUL;
  assign op_mad = opcode == OP_MAD;
  assign op_frc = opcode == OP_FRC;
  assign op_flr = opcode == OP_FLR;
  assign fused = op_add | op_mul | op_mad | op_frc | op_flr;

  // Operand classes
  logic a_small;
  logic b_small;
  logic c_small;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  assign a_small = a[30:23] == 8'h00;
  assign b_small = b[30:23] == 8'h00;
  assign c_small = c[30:23] == 8'h00;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign c_nan = c[30:23] == 8'hFF && c[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign c_inf = c[30:23] == 8'hFF && c[22:0] == 23'd0;

  // Flush denormals
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [23:0] c_mantissa;
  assign a_flushed = a_small ? {a[31], 31'd0} : a;
  assign b_flushed = b_small ? {b[31], 31'd0} : b;
  assign a_mantissa = a_small ? 24'd0 : {1'b1, a[22:0]};
  assign b_mantissa = b_small ? 24'd0 : {1'b1, b[22:0]};
  assign c_mantissa = c_small ? 24'd0 : {1'b1, c[22:0]};

  // Integer and fraction bits of a
  logic [23:0] fraction_mask;
  logic [23:0] a_fraction;
  logic [23:0] a_integer;
  logic a_has_fraction;
  logic [4:0] fraction_shift;
  assign fraction_shift = 5'(a[30:23] - 8'd126);
  always_comb begin
    if (a[30:23] < 8'd127) begin
      fraction_mask = 24'hFF_FFFF;
    end else if (a[30:23] > 8'd149) begin
      fraction_mask = 24'd0;
    end else begin
      fraction_mask = 24'hFF_FFFF >> fraction_shift;
    end
  end
  assign a_fraction = a_mantissa & fraction_mask;
  assign a_integer = a_mantissa & ~fraction_mask;
  assign a_has_fraction = a_fraction != 24'd0;

  // Multiplicand
  // FRC multiplies the fraction bits of a and FLR the integer bits, both by
  // 1.0, with the exponent of a. The mantissa is then left unnormalized,
  // which the field positions allow.
  logic [23:0] multiplicand;
  always_comb begin
    if (op_frc) begin
      multiplicand = a_fraction;
    end else if (op_flr) begin
      multiplicand = a_integer;
    end else begin
      multiplicand = a_mantissa;
    end
  end

  // Multiplier
  logic multiply;
  logic multiplier_sign;
  logic [7:0] multiplier_exponent;
  logic [23:0] multiplier;
  assign multiply = op_mul | op_mad;
  assign multiplier_sign = multiply & b[31];
  assign multiplier_exponent = multiply ? b[30:23] : ONE_EXPONENT;
  assign multiplier = multiply ? b_mantissa : ONE_MANTISSA;

  // Addend
  // FRC adds 1.0 and FLR adds -1.0 when a is negative with fraction bits,
  // otherwise +0 and -0. The exponent of that addend follows the sign of a
  // alone, which keeps the fraction bits out of the alignment path. A
  // negative integer then gets a zero addend of exponent 127, below its
  // product.
  logic step_down;
  logic addend_sign;
  logic [7:0] addend_exponent;
  logic [23:0] addend;
  logic addend_nan;
  logic addend_inf;
  assign step_down = a[31] & a_has_fraction;
  always_comb begin
    addend_exponent = 8'd0;
    addend = 24'd0;
    addend_nan = 1'b0;
    addend_inf = 1'b0;
    if (op_mad) begin
      addend_sign = c[31];
      addend_exponent = c[30:23];
      addend = c_mantissa;
      addend_nan = c_nan;
      addend_inf = c_inf;
    end else if (op_add) begin
      addend_sign = b[31];
      addend_exponent = b[30:23];
      addend = b_mantissa;
      addend_nan = b_nan;
      addend_inf = b_inf;
    end else if (op_frc | op_flr) begin
      addend_sign = op_flr;
      addend_exponent = a[31] ? ONE_EXPONENT : 8'd0;
      addend = step_down ? ONE_MANTISSA : 24'd0;
    end else begin
      addend_sign = 1'b1;
    end
  end

  // Special cases
  logic product_sign;
  logic effective_subtract;
  logic product_zero;
  logic product_inf;
  logic invalid;
  assign product_sign = a[31] ^ multiplier_sign;
  assign effective_subtract = product_sign ^ addend_sign;
  // FRC of an integer is left out. Its addend is zero too, so the sum is an
  // exact zero on either alignment.
  assign product_zero = a_small | (multiply & b_small) | (op_flr & a[30:23] < 8'd127);
  assign product_inf = a_inf | (multiply & b_inf);
  assign invalid = a_nan
                 | (multiply & b_nan)
                 | addend_nan
                 | (product_inf & product_zero)
                 | (product_inf & addend_inf & effective_subtract)
                 | (op_frc & a_inf);

  // Exponents
  // product_exponent is the biased exponent that the addend would need to
  // sit unshifted at bits 74:51. A smaller addend is shifted right by the
  // difference. A larger one stays unshifted and the result exponent comes
  // from it, since the product then lies below a quarter of its last place.
  // A zero addend of exponent field 0 leads only beside a product below
  // 2^-152, which flushes either way.
  logic signed [10:0] product_exponent;
  logic signed [10:0] exponent_difference;
  logic addend_leads;
  logic [8:0] base_exponent;  // 0 to 408
  logic [6:0] align_shift;
  assign product_exponent = 11'(a[30:23]) + 11'(multiplier_exponent) - 11'sd100;
  assign exponent_difference = product_exponent - 11'(addend_exponent);
  assign addend_leads = product_zero | (exponent_difference <= 11'sd0);
  assign base_exponent = addend_leads ? 9'(addend_exponent) : product_exponent[8:0];
  always_comb begin
    if (addend_leads) begin
      align_shift = 7'd0;
    end else if (exponent_difference > 11'(SHIFT_LIMIT)) begin
      align_shift = 7'(SHIFT_LIMIT);
    end else begin
      align_shift = 7'(exponent_difference);
    end
  end

  // Booth radix-4 partial products
  // Row i is digit i times the multiplicand, in ones' complement when the
  // digit is negative. The missing +1 of row i rides in the free low bits
  // of row i + 1. Sign extension uses the constant-prefix form, which sums
  // to zero modulo 2^49.
  logic [26:0] multiplier_bits;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;
  logic [24:0] digit_product [13];
  logic [TREE-1:0] rows [13];
  assign multiplier_bits = {2'b00, multiplier, 1'b0};
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      digit_one[i] = multiplier_bits[2*i+1] ^ multiplier_bits[2*i];
      digit_two[i] = (multiplier_bits[2*i+2] & ~multiplier_bits[2*i+1] & ~multiplier_bits[2*i])
                   | (~multiplier_bits[2*i+2] & multiplier_bits[2*i+1] & multiplier_bits[2*i]);
      digit_negative[i] = multiplier_bits[2*i+2] & ~(multiplier_bits[2*i+1] & multiplier_bits[2*i]);
      digit_product[i] = (({25{digit_one[i]}} & {1'b0, multiplicand})
                        | ({25{digit_two[i]}} & {multiplicand, 1'b0}))
                       ^ {25{digit_negative[i]}};
    end
    rows[0] = {21'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], digit_product[0]};
    for (int i = 1; i < 13; i++) begin
      rows[i] = {22'd0, 1'b1, ~digit_negative[i], digit_product[i]} << (2 * i);
      rows[i][2*i-2] = digit_negative[i-1];
    end
  end

  // Compressor levels 1 to 3
  logic [TREE-1:0] level1 [9];
  logic [TREE-1:0] level2 [6];
  logic [TREE-1:0] level3 [4];
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = tree_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = tree_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = tree_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  // Compare and copy operations
  logic unordered;
  logic both_zero;
  logic total_less;
  logic ordered_less;
  logic ordered_equal;
  logic take_b;
  logic [31:0] bypass;
  assign unordered = a_nan | b_nan;
  assign both_zero = a_small & b_small;
  // The raw magnitudes order the flushed ones too, except that two small
  // operands are equal. -0 sorts below +0 here, as MIN and MAX need.
  assign total_less = (a[31] & ~b[31])
                    | (~a[31] & ~b[31] & ~both_zero & (a[30:0] < b[30:0]))
                    | (a[31] & b[31] & ~both_zero & (b[30:0] < a[30:0]));
  assign ordered_less = ~unordered & ~both_zero & total_less;
  assign ordered_equal = ~unordered & (both_zero | a == b);
  assign take_b = ~a_nan & (~a[31] | a_small);
  always_comb begin
    case (opcode)
      OP_MOV: bypass = a;
      OP_MIN: bypass = unordered ? CANONICAL_NAN : (total_less ? a_flushed : b_flushed);
      OP_MAX: bypass = unordered ? CANONICAL_NAN : (total_less ? b_flushed : a_flushed);
      OP_SLT: bypass = ordered_less ? FLOAT_ONE : 32'd0;
      OP_SGE: bypass = (~unordered & ~ordered_less) ? FLOAT_ONE : 32'd0;
      OP_SEQ: bypass = ordered_equal ? FLOAT_ONE : 32'd0;
      OP_SNE: bypass = ordered_equal ? 32'd0 : FLOAT_ONE;
      OP_SEL: bypass = take_b ? b : c;
      default: bypass = a;
    endcase
  end

  // E1 registers
  logic [41:0] e1_row0;
  logic e1_row1_low;
  logic [37:5] e1_row1;
  logic e1_row2_low;
  logic [48:13] e1_row2;
  logic e1_row3_low;
  logic [48:19] e1_row3;
  logic [23:0] e1_addend;
  logic [6:0] e1_align_shift;
  logic [8:0] e1_base_exponent;
  logic e1_product_sign;
  logic e1_addend_sign;
  logic e1_effective_subtract;
  logic e1_invalid;
  logic e1_inf;
  logic e1_inf_sign;
  logic e1_fused;
  logic [31:0] e1_bypass;
  always_ff @(posedge clk) begin
    e1_row0 <= level3[0][41:0];
    e1_row1_low <= level3[1][3];
    e1_row1 <= level3[1][37:5];
    e1_row2_low <= level3[2][11];
    e1_row2 <= level3[2][48:13];
    e1_row3_low <= level3[3][17];
    e1_row3 <= level3[3][48:19];
    e1_addend <= addend;
    e1_align_shift <= align_shift;
    e1_base_exponent <= base_exponent;
    e1_product_sign <= product_sign;
    e1_addend_sign <= addend_sign;
    e1_effective_subtract <= effective_subtract;
    e1_invalid <= invalid;
    e1_inf <= product_inf | addend_inf;
    e1_inf_sign <= product_inf ? product_sign : addend_sign;
    e1_fused <= fused;
    e1_bypass <= bypass;
  end

  // E2 COMPRESSION AND ADDEND ALIGNMENT

  // Rows from E1
  // Only the bits that vary with the operands are registered in E1. The
  // constant bits are put back here.
  logic [TREE-1:0] e1_rows [4];
  assign e1_rows[0] = {6'd0, 1'b1, e1_row0};
  assign e1_rows[1] = {11'd0, e1_row1, 1'b0, e1_row1_low, 3'd0};
  assign e1_rows[2] = {e1_row2, 1'b0, e1_row2_low, 11'd0};
  assign e1_rows[3] = {e1_row3, 1'b0, e1_row3_low, 17'd0};

  // Compressor levels 4 and 5
  logic [TREE-1:0] level4 [3];
  logic [TREE-1:0] product_sum;
  logic [TREE-1:0] product_carry;
  always_comb begin
    level4[0] = e1_rows[0] ^ e1_rows[1] ^ e1_rows[2];
    level4[1] = tree_carry(e1_rows[0], e1_rows[1], e1_rows[2]);
    level4[2] = e1_rows[3];
    product_sum = level4[0] ^ level4[1] ^ level4[2];
    product_carry = tree_carry(level4[0], level4[1], level4[2]);
  end

  // Product rows in the field
  // The tree works modulo 2^49 and its two rows may sum to the product plus
  // 2^49. The product is below 2^48, so that happens exactly when a top bit
  // of either row is set, and the wrap is then taken off through the sign
  // extension of the sum row.
  logic wrap;
  logic [FIELD-1:0] product_sum_row;
  logic [FIELD-1:0] product_carry_row;
  assign wrap = product_sum[TREE-1] | product_carry[TREE-1];
  assign product_sum_row = {{(FIELD - TREE - 1){wrap}}, product_sum, 1'b0};
  assign product_carry_row = {{(FIELD - TREE - 1){1'b0}}, product_carry, 1'b0};

  // Addend alignment
  logic [SHIFT_LIMIT+23:0] addend_shifted;
  logic [FIELD-1:0] addend_row;
  assign addend_shifted = {e1_addend, {SHIFT_LIMIT{1'b0}}} >> e1_align_shift;
  // Subtraction adds the ones' complement, and E3 adds the missing 1.
  assign addend_row = {1'b0, addend_shifted[SHIFT_LIMIT+23:BELOW], addend_shifted[BELOW-1:0] != '0}
                    ^ {FIELD{e1_effective_subtract}};

  // Merge the addend
  logic [FIELD-1:0] field_sum;
  logic [FIELD-1:1] field_carry;
  logic [FIELD-1:0] field_carry_row;
  assign field_sum = product_sum_row ^ product_carry_row ^ addend_row;
  assign field_carry = field_majority(product_sum_row[FIELD-2:0], product_carry_row[FIELD-2:0], addend_row[FIELD-2:0]);
  assign field_carry_row = {field_carry, 1'b0};

  // Block sums
  // The carry-propagate add starts here, in blocks of 4 bits.
  logic [FIELD-1:0] block_sum;
  logic [BLOCKS-2:0] block_generate;
  logic [BLOCKS-2:0] block_propagate;
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      block_sum[BLOCK*k +: BLOCK] = field_sum[BLOCK*k +: BLOCK] + field_carry_row[BLOCK*k +: BLOCK];
    end
    for (int k = 0; k < BLOCKS - 1; k++) begin
      block_generate[k] = (5'(field_sum[BLOCK*k +: BLOCK]) + 5'(field_carry_row[BLOCK*k +: BLOCK])) > 5'd15;
      block_propagate[k] = (field_sum[BLOCK*k +: BLOCK] ^ field_carry_row[BLOCK*k +: BLOCK]) == 4'hF;
    end
  end

  // E2 registers
  logic [FIELD-1:0] e2_block_sum;
  logic [BLOCKS-2:0] e2_block_generate;
  logic [BLOCKS-2:0] e2_block_propagate;
  logic [8:0] e2_base_exponent;
  logic e2_product_sign;
  logic e2_addend_sign;
  logic e2_effective_subtract;
  logic e2_invalid;
  logic e2_inf;
  logic e2_inf_sign;
  logic e2_fused;
  logic [31:0] e2_bypass;
  always_ff @(posedge clk) begin
    e2_block_sum <= block_sum;
    e2_block_generate <= block_generate;
    e2_block_propagate <= block_propagate;
    e2_base_exponent <= e1_base_exponent;
    e2_product_sign <= e1_product_sign;
    e2_addend_sign <= e1_addend_sign;
    e2_effective_subtract <= e1_effective_subtract;
    e2_invalid <= e1_invalid;
    e2_inf <= e1_inf;
    e2_inf_sign <= e1_inf_sign;
    e2_fused <= e1_fused;
    e2_bypass <= e1_bypass;
  end

  // E3 CARRY PROPAGATION AND LEADING ZEROS

  // Block carries
  // Adding the generate bits to the generate-or-propagate bits runs the
  // block carry chain through an ordinary adder. A block that propagates
  // never generates, so each carry is the sum bit with the propagate bit
  // taken off.
  logic [BLOCKS-2:0] block_either;
  logic [BLOCKS-1:0] chain_plain;
  logic [BLOCKS-1:0] chain_plus;
  logic [BLOCKS-1:0] carry_plain;
  logic [BLOCKS-1:0] carry_plus;
  assign block_either = e2_block_generate | e2_block_propagate;
  assign chain_plain = BLOCKS'(e2_block_generate) + BLOCKS'(block_either);
  assign chain_plus = BLOCKS'(e2_block_generate) + BLOCKS'(block_either) + 1'b1;
  assign carry_plain = chain_plain ^ BLOCKS'(e2_block_propagate);
  assign carry_plus = chain_plus ^ BLOCKS'(e2_block_propagate);

  // Sums
  logic [FIELD-1:0] total;
  logic [FIELD-2:0] total_plus_one;
  logic [BLOCK-1:0] block_next [BLOCKS];
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      block_next[k] = e2_block_sum[BLOCK*k +: BLOCK] + 1'b1;
      total[BLOCK*k +: BLOCK] = carry_plain[k] ? block_next[k] : e2_block_sum[BLOCK*k +: BLOCK];
    end
    for (int k = 0; k < BLOCKS - 1; k++) begin
      total_plus_one[BLOCK*k +: BLOCK] = carry_plus[k] ? block_next[k] : e2_block_sum[BLOCK*k +: BLOCK];
    end
    total_plus_one[FIELD-2:FIELD-BLOCK] = carry_plus[BLOCKS-1]
                                        ? block_next[BLOCKS-1][BLOCK-2:0]
                                        : e2_block_sum[FIELD-2:FIELD-BLOCK];
  end

  // Magnitude
  // A subtraction gives total = difference - 1. A negative total is turned
  // into the magnitude by inverting it, a positive one by adding the 1.
  logic negative;
  logic [FIELD-2:0] magnitude;
  assign negative = e2_effective_subtract & total[FIELD-1];
  always_comb begin
    if (negative) begin
      magnitude = ~total[FIELD-2:0];
    end else if (e2_effective_subtract) begin
      magnitude = total_plus_one;
    end else begin
      magnitude = total[FIELD-2:0];
    end
  end

  // Leading zeros
  logic [6:0] leading_zeros;
  logic exact_zero;
  logic result_sign;
  leading_zero_count #(
    .WIDTH(FIELD - 1)
  ) count_zeros (
    .value(magnitude),
    .count(leading_zeros),
    .zero(exact_zero)
  );
  // An exact zero is -0 only when both addends are -0.
  always_comb begin
    if (exact_zero) begin
      result_sign = e2_product_sign & e2_addend_sign;
    end else if (negative) begin
      result_sign = e2_addend_sign;
    end else begin
      result_sign = e2_product_sign;
    end
  end

  // E3 registers
  logic [FIELD-2:0] e3_magnitude;
  logic [6:0] e3_leading_zeros;
  logic e3_sign;
  logic [8:0] e3_base_exponent;
  logic e3_invalid;
  logic e3_inf;
  logic e3_inf_sign;
  logic e3_fused;
  logic [31:0] e3_bypass;
  always_ff @(posedge clk) begin
    e3_magnitude <= magnitude;
    e3_leading_zeros <= leading_zeros;
    e3_sign <= result_sign;
    e3_base_exponent <= e2_base_exponent;
    e3_invalid <= e2_invalid;
    e3_inf <= e2_inf;
    e3_inf_sign <= e2_inf_sign;
    e3_fused <= e2_fused;
    e3_bypass <= e2_bypass;
  end

  // E4 NORMALIZATION, ROUNDING AND PACKING

  // Normalize
  // An exact zero shifts out completely and leaves the leading bit clear.
  // The sticky bit is taken before the shift, from the magnitude bits that
  // the shift leaves below the round bit.
  logic [FIELD-2:0] normalized;
  logic [FIELD-2:0] sticky_mask;
  logic zero;
  logic [22:0] fraction;
  logic round_bit;
  logic sticky;
  assign normalized = e3_magnitude << e3_leading_zeros;
  assign sticky_mask = {(FIELD - 1){1'b1}} >> (8'(e3_leading_zeros) + 8'(FIELD - 51));
  assign zero = ~normalized[FIELD-2];
  assign fraction = normalized[FIELD-3:FIELD-25];
  assign round_bit = normalized[FIELD-26];
  assign sticky = (e3_magnitude & sticky_mask) != '0;

  // Exponent
  logic signed [10:0] exponent;
  logic [7:0] exponent_up;
  assign exponent = 11'(e3_base_exponent) - 11'(e3_leading_zeros);
  assign exponent_up = exponent[7:0] + 8'd1;

  // Round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic carry;
  logic overflow;
  logic underflow;
  logic [7:0] final_exponent;
  assign round_up = round_bit & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign carry = rounded[23];
  assign overflow = carry ? exponent > 11'sd253 : exponent > 11'sd254;
  assign underflow = carry ? exponent < 11'sd0 : exponent < 11'sd1;
  assign final_exponent = carry ? exponent_up : exponent[7:0];

  // Pack
  logic [31:0] packed_result;
  always_comb begin
    if (!e3_fused) begin
      packed_result = e3_bypass;
    end else if (e3_invalid) begin
      packed_result = CANONICAL_NAN;
    end else if (e3_inf) begin
      packed_result = {e3_inf_sign, 8'hFF, 23'd0};
    end else if (zero | underflow) begin
      packed_result = {e3_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {e3_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {e3_sign, final_exponent, rounded[22:0]};
    end
  end

  // E4 register
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

  // CARRY-SAVE HELPERS
  function automatic logic [TREE-1:0] tree_carry(
    input logic [TREE-1:0] x,
    input logic [TREE-1:0] y,
    input logic [TREE-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [FIELD-2:0] field_majority(
    input logic [FIELD-2:0] x,
    input logic [FIELD-2:0] y,
    input logic [FIELD-2:0] z
  );
    return (x & y) | (x & z) | (y & z);
  endfunction

endmodule
