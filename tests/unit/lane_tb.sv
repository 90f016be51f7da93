// Unit testbench of the lane, checked against a reference model in the bench.
module lane_tb;

  typedef struct packed {
    logic [1:0] reserved_top;
    logic       cneg;
    logic       bneg;
    logic       aneg;
    logic [7:0] cswz;
    logic [7:0] bswz;
    logic [7:0] aswz;
    logic [1:0] acomp;
    logic [1:0] asel;
    logic       arl;
    logic [1:0] scomp;
    logic [1:0] ssel;
    logic [3:0] sop;
    logic [3:0] vop;
    logic [3:0] k;
    logic [1:0] cond;
    logic [2:0] flow;
    logic [8:0] target;
    logic       reserved_low;
    logic [3:0] smask;
    logic       sfile;
    logic [5:0] sdst;
    logic [3:0] vmask;
    logic       vfile;
    logic [5:0] vdst;
    logic [2:0] csrc;
    logic [2:0] bsrc;
    logic [2:0] asrc;
    logic [3:0] vaddr;
    logic [1:0] cmode;
    logic [7:0] cbase;
    logic [5:0] t2;
    logic [5:0] t1;
    logic [5:0] t0;
  } bundle_t;

  typedef struct {
    bundle_t     bits;
    logic [9:0]  loop_address;
  } entry_t;

  // OPERATION CODES
  localparam logic [3:0] V_NOP = 4'd0;
  localparam logic [3:0] V_MOV = 4'd1;
  localparam logic [3:0] V_ADD = 4'd2;
  localparam logic [3:0] V_MUL = 4'd3;
  localparam logic [3:0] V_MAD = 4'd4;
  localparam logic [3:0] V_SEL = 4'd13;
  localparam logic [3:0] V_RESERVED = 4'd14;
  localparam logic [3:0] S_NOP = 4'd0;
  localparam logic [3:0] S_MOV = 4'd9;
  localparam logic [3:0] S_RESERVED = 4'd12;

  localparam logic [2:0] SRC_T0 = 3'd0;
  localparam logic [2:0] SRC_T1 = 3'd1;
  localparam logic [2:0] SRC_T2 = 3'd2;
  localparam logic [2:0] SRC_CONST = 3'd3;
  localparam logic [2:0] SRC_INPUT = 3'd4;
  localparam logic [2:0] SRC_ZERO = 3'd5;
  localparam logic [2:0] SRC_ONE = 3'd6;

  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;

  // DUT
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         issue = 1'b0;
  logic [127:0] bundle = '0;
  logic         batch_first = 1'b0;
  logic         batch_last = 1'b0;
  logic [9:0]   loop_address = '0;
  logic         input_half = 1'b0;
  logic         output_half = 1'b0;
  logic         inputs_released;
  logic         outputs_complete;
  logic         const_write = 1'b0;
  logic [7:0]   const_address = '0;
  logic [127:0] const_data = '0;
  logic         attr_write = 1'b0;
  logic [6:0]   attr_address = '0;
  logic [127:0] attr_data = '0;
  logic         export_read = 1'b0;
  logic [6:0]   export_address = '0;
  logic [127:0] export_data;

  always #5 clk = ~clk;

  lane #(.LANE(0)) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .issue            (issue),
    .bundle           (bundle),
    .batch_first      (batch_first),
    .batch_last       (batch_last),
    .loop_address     (loop_address),
    .input_half       (input_half),
    .output_half      (output_half),
    .inputs_released  (inputs_released),
    .outputs_complete (outputs_complete),
    .const_write      (const_write),
    .const_address    (const_address),
    .const_data       (const_data),
    .attr_write       (attr_write),
    .attr_address     (attr_address),
    .attr_data        (attr_data),
    .export_read      (export_read),
    .export_address   (export_address),
    .export_data      (export_data)
  );

  int errors = 0;
  bit trace = $test$plusargs("trace");
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // FLOAT HELPERS
  // The simulator's shortreal support is incomplete, so the bench converts through real itself.
  function automatic real to_real(logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0)
      return $bitstoreal({bits[31], 63'd0});
    wide = {bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'd0};
    return $bitstoreal(wide);
  endfunction

  function automatic logic [31:0] to_float(real value);
    logic [63:0] wide;
    logic [23:0] significand;
    logic [28:0] rest;
    int          exponent;
    wide = $realtobits(value);
    if (wide[62:52] == 11'd0)
      return {wide[63], 31'd0};
    exponent = int'(wide[62:52]) - 896;
    significand = {1'b1, wide[51:29]};
    rest = wide[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && significand[0]))
      significand = significand + 24'd1;
    if (significand == 24'd0)
      exponent = exponent + 1;
    if (exponent <= 0)
      return {wide[63], 31'd0};
    if (exponent >= 255)
      return {wide[63], 8'hFF, 23'd0};
    return {wide[63], 8'(exponent), significand[22:0]};
  endfunction

  function automatic logic [31:0] from_int(int value);
    return to_float(real'(value));
  endfunction

  function automatic logic [127:0] vector(real x, real y, real z, real w);
    return {to_float(w), to_float(z), to_float(y), to_float(x)};
  endfunction

  function automatic logic [7:0] swizzle(string pattern);
    logic [7:0] code;
    code = '0;
    for (int n = 0; n < 4; n++) begin
      case (pattern[n])
        "x": code[2 * n +: 2] = 2'd0;
        "y": code[2 * n +: 2] = 2'd1;
        "z": code[2 * n +: 2] = 2'd2;
        default: code[2 * n +: 2] = 2'd3;
      endcase
    end
    return code;
  endfunction

  function automatic string component_name(int n);
    case (n)
      0: return "x";
      1: return "y";
      2: return "z";
      default: return "w";
    endcase
  endfunction

  function automatic bundle_t blank();
    bundle_t bits;
    bits = '0;
    bits.asrc = SRC_ZERO;
    bits.bsrc = SRC_ZERO;
    bits.csrc = SRC_ZERO;
    bits.aswz = swizzle("xyzw");
    bits.bswz = swizzle("xyzw");
    bits.cswz = swizzle("xyzw");
    return bits;
  endfunction

  // REFERENCE
  logic [127:0] model_temp [4][64];
  logic [3:0]   model_temp_known [4][64];
  logic [127:0] model_input [2][4][16];
  logic [127:0] model_output [2][4][16];
  logic [3:0]   model_output_known [2][4][16];
  logic [127:0] model_const [256];
  int           model_a0 [4];

  function automatic logic [31:0] model_arl(logic [31:0] bits);
    real value;
    if (bits[30:23] == 8'hFF && bits[22:0] != 0)
      return 32'd0;
    value = to_real(bits);
    if (bits[30:23] == 8'hFF)
      return bits[31] ? -32'sd512 : 32'sd511;
    value = $floor(value);
    if (value > 511.0)
      return 32'sd511;
    if (value < -512.0)
      return -32'sd512;
    return 32'(int'(value));
  endfunction

  function automatic logic [31:0] model_vec4(logic [3:0] opcode, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    case (opcode)
      V_MOV: return a;
      V_ADD: begin
        // Beyond 26 binades apart the smaller addend cannot move the rounded sum, and the
        // exact sum may not fit a real, so take the larger one.
        if (a[30:23] != 8'd0 && b[30:23] != 8'd0 && int'(a[30:23]) > int'(b[30:23]) + 26)
          return a;
        if (a[30:23] != 8'd0 && b[30:23] != 8'd0 && int'(b[30:23]) > int'(a[30:23]) + 26)
          return b;
        return to_float(to_real(a) + to_real(b));
      end
      V_MUL: return to_float(to_real(a) * to_real(b));
      V_MAD: return to_float(to_real(a) * to_real(b) + to_real(c));
      V_SEL: return (!a[31] || a[30:23] == 8'd0) ? b : c;
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  task automatic model_bundle(bundle_t bits, logic [9:0] loop_value, int in_half, int out_half, logic first);
    for (int vertex = 0; vertex < 4; vertex++) begin
      logic [127:0] raw [3];
      logic [127:0] operand [3];
      logic [2:0]   sources [3];
      logic [7:0]   swizzles [3];
      logic         negates [3];
      logic [127:0] constant;
      logic [3:0]   constant_known;
      logic [3:0]   raw_known [3];
      logic [3:0]   operand_known [3];
      int           address;
      int           scalar_index;
      int           address_index;
      logic [31:0]  scalar_value;
      logic [31:0]  address_value;
      logic [127:0] vec4_value;
      logic [3:0]   vmask;
      logic [3:0]   smask;

      if (first)
        model_a0[vertex] = 0;

      address = int'(bits.cbase);
      if (bits.cmode == 2'd1)
        address = address + model_a0[vertex];
      if (bits.cmode == 2'd2)
        address = address + int'($signed(loop_value));
      constant = (address >= 0 && address <= 255) ? model_const[address] : '0;
      constant_known = 4'hF;

      sources[0] = bits.asrc;
      sources[1] = bits.bsrc;
      sources[2] = bits.csrc;
      swizzles[0] = bits.aswz;
      swizzles[1] = bits.bswz;
      swizzles[2] = bits.cswz;
      negates[0] = bits.aneg;
      negates[1] = bits.bneg;
      negates[2] = bits.cneg;

      for (int index = 0; index < 3; index++) begin
        raw_known[index] = 4'hF;
        case (sources[index])
          SRC_T0: begin
            raw[index] = model_temp[vertex][bits.t0];
            raw_known[index] = model_temp_known[vertex][bits.t0];
          end
          SRC_T1: begin
            raw[index] = model_temp[vertex][bits.t1];
            raw_known[index] = model_temp_known[vertex][bits.t1];
          end
          SRC_T2: begin
            raw[index] = model_temp[vertex][bits.t2];
            raw_known[index] = model_temp_known[vertex][bits.t2];
          end
          SRC_CONST: begin
            raw[index] = constant;
            raw_known[index] = constant_known;
          end
          SRC_INPUT: raw[index] = model_input[in_half][vertex][bits.vaddr];
          SRC_ONE: raw[index] = {4{FLOAT_ONE}};
          default: raw[index] = '0;
        endcase
        for (int n = 0; n < 4; n++) begin
          int j;
          j = int'(swizzles[index][2 * n +: 2]);
          operand[index][32 * n +: 32] = raw[index][32 * j +: 32] ^ {negates[index], 31'd0};
          operand_known[index][n] = raw_known[index][j];
        end
      end

      scalar_index = bits.ssel == 2'd3 ? 0 : int'(bits.ssel);
      scalar_value = operand[scalar_index][32 * bits.scomp +: 32];
      address_index = bits.asel == 2'd3 ? 0 : int'(bits.asel);
      address_value = operand[address_index][32 * bits.acomp +: 32];

      for (int n = 0; n < 4; n++)
        vec4_value[32 * n +: 32] = model_vec4(bits.vop, operand[0][32 * n +: 32], operand[1][32 * n +: 32], operand[2][32 * n +: 32]);

      vmask = (bits.vop == V_NOP || bits.vop >= V_RESERVED) ? 4'd0 : bits.vmask;
      smask = (bits.sop == S_MOV) ? bits.smask : 4'd0;
      if (bits.sop != S_NOP && bits.sop != S_MOV && bits.sop < 4'd10)
        $display("ERROR: the bench models only the scalar MOV");

      // vec4 first, then the scalar over it
      for (int n = 0; n < 4; n++) begin
        if (vmask[n]) begin
          logic known;
          known = operand_known[0][n];
          if (bits.vop != V_MOV)
            known = known && operand_known[1][n];
          if (bits.vop == V_MAD || bits.vop == V_SEL)
            known = known && operand_known[2][n];
          if (bits.vfile) begin
            model_output[out_half][vertex][bits.vdst[3:0]][32 * n +: 32] = vec4_value[32 * n +: 32];
            model_output_known[out_half][vertex][bits.vdst[3:0]][n] = known;
          end else begin
            model_temp[vertex][bits.vdst][32 * n +: 32] = vec4_value[32 * n +: 32];
            model_temp_known[vertex][bits.vdst][n] = known;
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (smask[n]) begin
          logic known;
          known = operand_known[scalar_index][bits.scomp];
          if (bits.sfile) begin
            model_output[out_half][vertex][bits.sdst[3:0]][32 * n +: 32] = scalar_value;
            model_output_known[out_half][vertex][bits.sdst[3:0]][n] = known;
          end else begin
            model_temp[vertex][bits.sdst][32 * n +: 32] = scalar_value;
            model_temp_known[vertex][bits.sdst][n] = known;
          end
        end
      end

      if (bits.arl)
        model_a0[vertex] = int'($signed(model_arl(address_value)));

      if (trace && vertex == 0)
        $display("  vertex 0: vop %0d a %h b %h c %h -> %h mask %b file %0d dst %0d ; sop %0d %h mask %b file %0d dst %0d", bits.vop, operand[0], operand[1], operand[2], vec4_value, vmask, bits.vfile, bits.vdst, bits.sop, scalar_value, smask, bits.sfile, bits.sdst);
    end
  endtask

  // DRIVERS
  task automatic load_constant(int index, logic [127:0] value);
    @(negedge clk);
    const_write = 1'b1;
    const_address = 8'(index);
    const_data = value;
    @(negedge clk);
    const_write = 1'b0;
    model_const[index] = value;
  endtask

  task automatic load_attribute(int half, int vertex, int register_index, logic [127:0] value);
    @(negedge clk);
    attr_write = 1'b1;
    attr_address = {1'(half), 2'(vertex), 4'(register_index)};
    attr_data = value;
    @(negedge clk);
    attr_write = 1'b0;
    model_input[half][vertex][register_index] = value;
  endtask

  int released_count;
  int completed_count;
  int last_issue_cycle;
  int released_cycle;
  int completed_cycle;

  always @(posedge clk) begin
    if (!reset && inputs_released) begin
      released_count <= released_count + 1;
      released_cycle <= cycle;
    end
    if (!reset && outputs_complete) begin
      completed_count <= completed_count + 1;
      completed_cycle <= cycle;
    end
  end

  // Issue a program as one batch, one bundle every spacing cycles.
  task automatic run_batch(entry_t bundles [$], int in_half, int out_half, int spacing);
    int released_before;
    int completed_before;
    int waited;
    released_before = released_count;
    completed_before = completed_count;
    for (int index = 0; index < 4; index++) begin
      for (int register_index = 0; register_index < 16; register_index++)
        model_output_known[out_half][index][register_index] = 4'd0;
    end
    foreach (bundles[index]) begin
      @(negedge clk);
      issue = 1'b1;
      bundle = bundles[index].bits;
      batch_first = index == 0;
      batch_last = index == bundles.size() - 1;
      loop_address = bundles[index].loop_address;
      input_half = 1'(in_half);
      output_half = 1'(out_half);
      if (index == bundles.size() - 1)
        last_issue_cycle = cycle;
      model_bundle(bundles[index].bits, bundles[index].loop_address, in_half, out_half, index == 0);
      @(negedge clk);
      issue = 1'b0;
      bundle = {4{32'hBAD0_BAD0}};
      batch_first = 1'b0;
      batch_last = 1'b0;
      for (int gap = 2; gap < spacing; gap++)
        @(negedge clk);
    end
    waited = 0;
    while (completed_count == completed_before && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (released_count != released_before + 1 || completed_count != completed_before + 1) begin
      $display("ERROR: batch events: %0d released, %0d complete", released_count - released_before, completed_count - completed_before);
      errors++;
    end
    if (released_cycle - last_issue_cycle != 10 || completed_cycle - last_issue_cycle != 17) begin
      $display("ERROR: batch events %0d and %0d cycles after the last issue", released_cycle - last_issue_cycle, completed_cycle - last_issue_cycle);
      errors++;
    end
  endtask

  // Read every known output of a half through the export port, one read a cycle, and compare.
  task automatic check_outputs(int half, string name);
    logic [6:0] addresses [$];
    int checked;
    int mismatches;
    for (int vertex = 0; vertex < 4; vertex++) begin
      for (int register_index = 0; register_index < 16; register_index++) begin
        if (model_output_known[half][vertex][register_index] != 4'd0)
          addresses.push_back({1'(half), 2'(vertex), 4'(register_index)});
      end
    end
    checked = 0;
    mismatches = 0;
    for (int index = 0; index < addresses.size() + 3; index++) begin
      @(negedge clk);
      if (index >= 3) begin
        logic [6:0] address;
        logic [3:0] known;
        logic [127:0] expected;
        address = addresses[index - 3];
        known = model_output_known[half][address[5:4]][address[3:0]];
        expected = model_output[half][address[5:4]][address[3:0]];
        for (int n = 0; n < 4; n++) begin
          if (known[n] && export_data[32 * n +: 32] !== expected[32 * n +: 32]) begin
            if (mismatches < 10)
              $display("  %s: vertex %0d o%0d.%s is %h, expected %h", name, address[5:4], address[3:0], component_name(n), export_data[32 * n +: 32], expected[32 * n +: 32]);
            mismatches++;
          end
        end
        checked++;
      end
      export_read = index < addresses.size();
      export_address = index < addresses.size() ? addresses[index] : 7'd0;
    end
    @(negedge clk);
    export_read = 1'b0;
    if (mismatches != 0) begin
      $display("ERROR: %s: %0d components differ", name, mismatches);
      errors++;
    end else begin
      $display("%s: %0d output vectors match", name, checked);
    end
  endtask

  // COLLISION MONITOR
  // Counts edges at which a temporary register file is read and written, and fails any on one word.
  int shared_edges = 0;
  int same_word_edges = 0;

  for (genvar copy = 0; copy < 3; copy++) begin : copy_monitor
    for (genvar bank = 0; bank < 2; bank++) begin : bank_monitor
      for (genvar column = 0; column < 2; column++) begin : column_monitor
        always @(posedge clk) begin
          if (dut.copy_gen[copy].bank_gen[bank].column_gen[column].u_temp.read_enable && dut.copy_gen[copy].bank_gen[bank].column_gen[column].u_temp.write_enable) begin
            shared_edges++;
            if (dut.copy_gen[copy].bank_gen[bank].column_gen[column].u_temp.read_address == dut.copy_gen[copy].bank_gen[bank].column_gen[column].u_temp.write_address)
              same_word_edges++;
          end
        end
      end
    end
  end

  // PROGRAMS
  entry_t bundles [$];

  logic side_traffic_start = 1'b0;
  logic side_traffic_done = 1'b0;

  function automatic entry_t plain(bundle_t bits);
    entry_t item;
    item.bits = bits;
    item.loop_address = '0;
    return item;
  endfunction

  // Dependent bundles back to back, with swizzles that take x,y from z,w and back.
  task automatic test_crossing();
    bundle_t bits;
    bundles.delete();

    // MOV r1, v0
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_INPUT;
    bits.vaddr = 4'd0;
    bits.vdst = 6'd1;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MUL r2, r1.zwxy, c3
    bits = blank();
    bits.vop = V_MUL;
    bits.t0 = 6'd1;
    bits.asrc = SRC_T0;
    bits.aswz = swizzle("zwxy");
    bits.bsrc = SRC_CONST;
    bits.cbase = 8'd3;
    bits.vdst = 6'd2;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // ADD r3, r2.wzyx, -r1.yxwz
    bits = blank();
    bits.vop = V_ADD;
    bits.t0 = 6'd2;
    bits.t1 = 6'd1;
    bits.asrc = SRC_T0;
    bits.aswz = swizzle("wzyx");
    bits.bsrc = SRC_T1;
    bits.bswz = swizzle("yxwz");
    bits.bneg = 1'b1;
    bits.vdst = 6'd3;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MAD r3, r3.zzxx, r2.wwyy, r3 (reads its own previous result)
    bits = blank();
    bits.vop = V_MAD;
    bits.t0 = 6'd3;
    bits.t1 = 6'd2;
    bits.asrc = SRC_T0;
    bits.aswz = swizzle("zzxx");
    bits.bsrc = SRC_T1;
    bits.bswz = swizzle("wwyy");
    bits.csrc = SRC_T0;
    bits.vdst = 6'd3;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MOV o0, r3 ; scalar MOV r4.x, r3.z
    bits = blank();
    bits.vop = V_MOV;
    bits.t0 = 6'd3;
    bits.asrc = SRC_T0;
    bits.vfile = 1'b1;
    bits.vdst = 6'd0;
    bits.vmask = 4'hF;
    bits.sop = S_MOV;
    bits.ssel = 2'd0;
    bits.scomp = 2'd2;
    bits.sdst = 6'd4;
    bits.smask = 4'b0001;
    bundles.push_back(plain(bits));

    // scalar MOV r4.w, r4.x (written at edge 7 of the bundle before)
    bits = blank();
    bits.t1 = 6'd4;
    bits.bsrc = SRC_T1;
    bits.sop = S_MOV;
    bits.ssel = 2'd1;
    bits.scomp = 2'd0;
    bits.sdst = 6'd4;
    bits.smask = 4'b1000;
    bundles.push_back(plain(bits));

    // scalar MOV r4.y, -r4.w (written at edge 6 of the bundle before) ; MOV r4.z, c3.yyyy
    bits = blank();
    bits.t2 = 6'd4;
    bits.csrc = SRC_T2;
    bits.cneg = 1'b1;
    bits.sop = S_MOV;
    bits.ssel = 2'd2;
    bits.scomp = 2'd3;
    bits.sdst = 6'd4;
    bits.smask = 4'b0010;
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd3;
    bits.aswz = swizzle("yyyy");
    bits.vdst = 6'd4;
    bits.vmask = 4'b0100;
    bundles.push_back(plain(bits));

    // scalar MOV r5.z, r4.y ; MOV o1, r4.wzyx
    bits = blank();
    bits.t0 = 6'd4;
    bits.asrc = SRC_T0;
    bits.aswz = swizzle("wzyx");
    bits.vop = V_MOV;
    bits.vfile = 1'b1;
    bits.vdst = 6'd1;
    bits.vmask = 4'hF;
    bits.sop = S_MOV;
    bits.ssel = 2'd0;
    bits.scomp = 2'd2;
    bits.sdst = 6'd5;
    bits.smask = 4'b0100;
    bundles.push_back(plain(bits));

    // MOV o2, r5.zzzz ; scalar MOV o3.xyzw, -r5.z
    bits = blank();
    bits.t0 = 6'd5;
    bits.asrc = SRC_T0;
    bits.aswz = swizzle("zzzz");
    bits.vop = V_MOV;
    bits.vfile = 1'b1;
    bits.vdst = 6'd2;
    bits.vmask = 4'hF;
    bits.bsrc = SRC_T0;
    bits.bneg = 1'b1;
    bits.sop = S_MOV;
    bits.ssel = 2'd1;
    bits.scomp = 2'd2;
    bits.sfile = 1'b1;
    bits.sdst = 6'd3;
    bits.smask = 4'hF;
    bundles.push_back(plain(bits));

    run_batch(bundles, 0, 0, 8);
    check_outputs(0, "crossing halves");
  endtask

  // Both slots name one register with overlapping masks; the scalar result wins.
  task automatic test_overlap();
    bundle_t bits;
    bundles.delete();

    // MOV r6, v1
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_INPUT;
    bits.vaddr = 4'd1;
    bits.vdst = 6'd6;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MUL r7, r6, c4 ; scalar MOV r7.xz, r6.w
    bits = blank();
    bits.vop = V_MUL;
    bits.t0 = 6'd6;
    bits.asrc = SRC_T0;
    bits.bsrc = SRC_CONST;
    bits.cbase = 8'd4;
    bits.vdst = 6'd7;
    bits.vmask = 4'hF;
    bits.sop = S_MOV;
    bits.ssel = 2'd0;
    bits.scomp = 2'd3;
    bits.sdst = 6'd7;
    bits.smask = 4'b0101;
    bundles.push_back(plain(bits));

    // ADD o4.xyw, r7, r6 ; scalar MOV o4.yz, -r6.x
    bits = blank();
    bits.vop = V_ADD;
    bits.t0 = 6'd7;
    bits.t1 = 6'd6;
    bits.asrc = SRC_T0;
    bits.bsrc = SRC_T1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd4;
    bits.vmask = 4'b1011;
    bits.sop = S_MOV;
    bits.ssel = 2'd1;
    bits.scomp = 2'd0;
    bits.sfile = 1'b1;
    bits.sdst = 6'd4;
    bits.smask = 4'b0110;
    bits.bneg = 1'b0;
    bundles.push_back(plain(bits));

    // the vec4 and scalar name r20 and r4: same low bits, different registers, both written
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_ONE;
    bits.vdst = 6'd20;
    bits.vmask = 4'hF;
    bits.sop = S_MOV;
    bits.bsrc = SRC_INPUT;
    bits.vaddr = 4'd1;
    bits.ssel = 2'd1;
    bits.scomp = 2'd1;
    bits.sdst = 6'd4;
    bits.smask = 4'hF;
    bundles.push_back(plain(bits));

    // vec4 to o5 and scalar to r5: same number, different files, both written
    bits = blank();
    bits.vop = V_MOV;
    bits.t0 = 6'd20;
    bits.asrc = SRC_T0;
    bits.aneg = 1'b1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd5;
    bits.vmask = 4'hF;
    bits.sop = S_MOV;
    bits.t1 = 6'd4;
    bits.bsrc = SRC_T1;
    bits.ssel = 2'd1;
    bits.scomp = 2'd3;
    bits.sdst = 6'd5;
    bits.smask = 4'hF;
    bundles.push_back(plain(bits));

    // a reserved scalar code with a full mask writes nothing, so the vec4 keeps every component
    bits = blank();
    bits.vop = V_MOV;
    bits.t0 = 6'd5;
    bits.asrc = SRC_T0;
    bits.vfile = 1'b1;
    bits.vdst = 6'd6;
    bits.vmask = 4'hF;
    bits.sop = S_RESERVED;
    bits.sfile = 1'b1;
    bits.sdst = 6'd6;
    bits.smask = 4'hF;
    bundles.push_back(plain(bits));

    // a reserved vec4 code writes nothing
    bits = blank();
    bits.vop = V_RESERVED;
    bits.asrc = SRC_ONE;
    bits.vfile = 1'b1;
    bits.vdst = 6'd6;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MOV o7, r4 ; scalar MOV o7.w, r7.x ; output bits 3:0 of a destination above 15
    bits = blank();
    bits.vop = V_MOV;
    bits.t0 = 6'd4;
    bits.asrc = SRC_T0;
    bits.vfile = 1'b1;
    bits.vdst = 6'd7;
    bits.vmask = 4'hF;
    bits.t1 = 6'd7;
    bits.bsrc = SRC_T1;
    bits.sop = S_MOV;
    bits.ssel = 2'd1;
    bits.scomp = 2'd0;
    bits.sfile = 1'b1;
    bits.sdst = 6'd39;
    bits.smask = 4'b1000;
    bundles.push_back(plain(bits));

    // MOV o8, r7
    bits = blank();
    bits.vop = V_MOV;
    bits.t0 = 6'd7;
    bits.asrc = SRC_T0;
    bits.vfile = 1'b1;
    bits.vdst = 6'd8;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    run_batch(bundles, 0, 1, 8);
    check_outputs(1, "overlapping masks");
  endtask

  // Relative constant reads through a0 and aL, in range and out of range.
  task automatic test_relative(int spacing);
    bundle_t bits;
    entry_t item;
    bundles.delete();

    // ARL a0, v2.x ; MOV o0, c[a0 + 5], which still sees a0 = 0 of the batch start
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd5;
    bits.cmode = 2'd1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd0;
    bits.vmask = 4'hF;
    bits.bsrc = SRC_INPUT;
    bits.vaddr = 4'd2;
    bits.arl = 1'b1;
    bits.asel = 2'd1;
    bits.acomp = 2'd0;
    bundles.push_back(plain(bits));

    // MOV o1, c[a0 + 5]
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd5;
    bits.cmode = 2'd1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd1;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // ARL a0, -v2.y ; MOV o2, c[a0 + 250]
    bits = blank();
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd250;
    bits.cmode = 2'd1;
    bits.vop = V_MOV;
    bits.vfile = 1'b1;
    bits.vdst = 6'd2;
    bits.vmask = 4'hF;
    bits.bsrc = SRC_INPUT;
    bits.vaddr = 4'd2;
    bits.bneg = 1'b1;
    bits.arl = 1'b1;
    bits.asel = 2'd1;
    bits.acomp = 2'd1;
    bundles.push_back(plain(bits));

    // MOV o3, c[a0 + 0]
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd0;
    bits.cmode = 2'd1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd3;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));

    // MOV o4, c[aL + 2] with aL = -3, out of range
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd2;
    bits.cmode = 2'd2;
    bits.vfile = 1'b1;
    bits.vdst = 6'd4;
    bits.vmask = 4'hF;
    item = plain(bits);
    item.loop_address = -10'sd3;
    bundles.push_back(item);

    // MOV o5, c[aL + 10] with aL = -3
    bits.cbase = 8'd10;
    bits.vdst = 6'd5;
    item = plain(bits);
    item.loop_address = -10'sd3;
    bundles.push_back(item);

    // MOV o6, c[aL + 200] with aL = 100, out of range
    bits.cbase = 8'd200;
    bits.vdst = 6'd6;
    item = plain(bits);
    item.loop_address = 10'sd100;
    bundles.push_back(item);

    // MOV o7, c[aL + 255] with aL = 0 ; cmode 3 reads c[cbase] in o8
    bits.cbase = 8'd255;
    bits.vdst = 6'd7;
    item = plain(bits);
    item.loop_address = 10'sd0;
    bundles.push_back(item);
    bits.cbase = 8'd6;
    bits.cmode = 2'd3;
    bits.vdst = 6'd8;
    item = plain(bits);
    item.loop_address = 10'sd100;
    bundles.push_back(item);

    // MOV o12, c[aL + 255] with aL = 1, just out of range
    bits.cbase = 8'd255;
    bits.cmode = 2'd2;
    bits.vdst = 6'd12;
    item = plain(bits);
    item.loop_address = 10'sd1;
    bundles.push_back(item);

    // MOV o9, c[a0 + 7], o10, c[a0 + 253] and o11, c[a0 + 255] with the a0 of the last ARL
    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd7;
    bits.cmode = 2'd1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd9;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));
    bits.cbase = 8'd253;
    bits.vdst = 6'd10;
    bundles.push_back(plain(bits));
    bits.cbase = 8'd255;
    bits.vdst = 6'd11;
    bundles.push_back(plain(bits));

    run_batch(bundles, 1, 0, spacing);
    check_outputs(0, $sformatf("relative constants, %0d-cycle issue", spacing));
  endtask

  // A new batch reads a0 as zero from its first bundle on.
  task automatic test_batch_start();
    bundle_t bits;
    bundles.delete();

    bits = blank();
    bits.vop = V_MOV;
    bits.asrc = SRC_CONST;
    bits.cbase = 8'd12;
    bits.cmode = 2'd1;
    bits.vfile = 1'b1;
    bits.vdst = 6'd10;
    bits.vmask = 4'hF;
    bundles.push_back(plain(bits));
    bits.vdst = 6'd11;
    bundles.push_back(plain(bits));

    run_batch(bundles, 1, 1, 8);
    check_outputs(1, "a0 cleared at the batch start");
  endtask

  // Random bundles over r0 to r7 and o0 to o15, from defined registers only.
  task automatic test_random(int count, int out_half);
    bundle_t bits;
    logic [3:0] vops [5];
    bundles.delete();
    vops[0] = V_MOV;
    vops[1] = V_ADD;
    vops[2] = V_MUL;
    vops[3] = V_SEL;
    vops[4] = V_NOP;

    for (int register_index = 0; register_index < 8; register_index++) begin
      bits = blank();
      bits.vop = V_MOV;
      bits.asrc = SRC_INPUT;
      bits.vaddr = 4'(register_index);
      bits.vdst = 6'(register_index);
      bits.vmask = 4'hF;
      bundles.push_back(plain(bits));
    end

    for (int index = 0; index < count; index++) begin
      bits = blank();
      bits.t0 = 6'($urandom_range(0, 7));
      bits.t1 = 6'($urandom_range(0, 7));
      bits.t2 = 6'($urandom_range(0, 7));
      bits.cbase = 8'($urandom_range(16, 23));
      bits.vaddr = 4'($urandom_range(0, 7));
      bits.asrc = 3'($urandom_range(0, 6));
      bits.bsrc = 3'($urandom_range(0, 6));
      bits.csrc = 3'($urandom_range(0, 6));
      bits.aswz = 8'($urandom);
      bits.bswz = 8'($urandom);
      bits.cswz = 8'($urandom);
      bits.aneg = 1'($urandom);
      bits.bneg = 1'($urandom);
      bits.cneg = 1'($urandom);
      bits.vop = vops[$urandom_range(0, 4)];
      bits.vfile = 1'($urandom_range(0, 3) == 0);
      bits.vdst = 6'($urandom_range(0, 7));
      bits.vmask = 4'($urandom);
      bits.sop = $urandom_range(0, 2) == 0 ? S_RESERVED : S_MOV;
      bits.ssel = 2'($urandom);
      bits.scomp = 2'($urandom);
      bits.sfile = 1'($urandom_range(0, 3) == 0);
      bits.sdst = $urandom_range(0, 1) == 0 ? bits.vdst : 6'($urandom_range(0, 7));
      bits.smask = 4'($urandom);
      // MUL takes b from the small powers of two in c16 to c23 or 1.0, so no value overflows
      if (bits.vop == V_MUL)
        bits.bsrc = $urandom_range(0, 3) == 0 ? SRC_ONE : SRC_CONST;
      bundles.push_back(plain(bits));
    end

    for (int register_index = 0; register_index < 8; register_index++) begin
      bits = blank();
      bits.vop = V_MOV;
      bits.t0 = 6'(register_index);
      bits.asrc = SRC_T0;
      bits.vfile = 1'b1;
      bits.vdst = 6'(8 + register_index);
      bits.vmask = 4'hF;
      bundles.push_back(plain(bits));
    end

    run_batch(bundles, 0, out_half, 8);
    check_outputs(out_half, $sformatf("random program of %0d bundles", count));
  endtask

  // MAIN
  initial begin
    released_count = 0;
    completed_count = 0;
    for (int index = 0; index < 4; index++)
      model_a0[index] = 0;
    for (int vertex = 0; vertex < 4; vertex++) begin
      for (int register_index = 0; register_index < 64; register_index++)
        model_temp_known[vertex][register_index] = 4'd0;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // constants
    for (int index = 0; index < 256; index++)
      load_constant(index, vector(real'(index), real'(index) + 0.5, -real'(index), real'(index) * 0.25));
    load_constant(3, vector(2.0, -0.5, 4.0, 1.5));
    for (int index = 16; index < 24; index++)
      load_constant(index, vector(2.0, -0.5, 1.0, -2.0 * real'(index % 2 + 1)));
    load_constant(4, vector(3.0, 5.0, -2.0, 0.25));

    // inputs of half 0: v0 to v7
    for (int vertex = 0; vertex < 4; vertex++) begin
      for (int register_index = 0; register_index < 8; register_index++)
        load_attribute(0, vertex, register_index, vector(real'(vertex + 1), real'(register_index) - 2.0, 0.5 * real'(vertex), -real'(register_index + vertex)));
    end
    // inputs of half 1: v2 drives a0
    load_attribute(1, 0, 2, {32'd0, 32'd0, to_float(1.0), to_float(2.5)});
    load_attribute(1, 1, 2, {32'd0, 32'd0, to_float(-300.0), to_float(-1.5)});
    load_attribute(1, 2, 2, {32'd0, 32'd0, to_float(0.75), to_float(300.0)});
    load_attribute(1, 3, 2, {32'd0, 32'd0, 32'h7FC0_0000, to_float(-700.0)});

    test_crossing();
    test_overlap();
    test_relative(8);
    test_batch_start();
    test_relative(11);
    test_random(60, 1);

    // Attribute writes and export reads on the other halves while a batch runs.
    side_traffic_start = 1'b1;
    test_random(40, 0);
    wait (side_traffic_done);

    repeat (4) @(negedge clk);
    $display("register file edges with a read and a write: %0d, on one word: %0d", shared_edges, same_word_edges);
    if (shared_edges == 0 || same_word_edges != 0)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (side_traffic_start);
    repeat (20) @(negedge clk);
    for (int vertex = 0; vertex < 4; vertex++)
      load_attribute(1, vertex, 9, vector(1.0, 2.0, 3.0, real'(vertex)));
    check_outputs(1, "export during a batch");
    side_traffic_done = 1'b1;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
