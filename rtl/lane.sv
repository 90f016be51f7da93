// Lane with the register files, operand collector and vec4, scalar and address slots of four vertices.
module lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // bundle issue
  input  logic         issue,
  input  logic [127:0] bundle,
  input  logic         batch_first,
  input  logic         batch_last,
  input  logic [9:0]   loop_address,
  input  logic         input_half,
  input  logic         output_half,
  output logic         inputs_released,
  output logic         outputs_complete,
  // constant copy
  input  logic         const_write,
  input  logic [7:0]   const_address,
  input  logic [127:0] const_data,
  // input buffer
  input  logic         attr_write,
  input  logic [6:0]   attr_address,
  input  logic [127:0] attr_data,
  // output buffer
  input  logic         export_read,
  input  logic [6:0]   export_address,
  output logic [127:0] export_data
);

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

  // ENTRY REGISTERS
  logic       issue_q;
  logic       const_write_q;
  logic       attr_write_q;
  logic       export_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q <= 1'b0;
      const_write_q <= 1'b0;
      attr_write_q <= 1'b0;
      export_read_q <= 1'b0;
    end else begin
      issue_q <= issue;
      const_write_q <= const_write;
      attr_write_q <= attr_write;
      export_read_q <= export_read;
    end
  end

  // The flow fields and reserved bits belong to the sequencer, so synthesis drops their flops.
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t    bundle_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       batch_first_q;
  logic       batch_last_q;
  logic [9:0] loop_address_q;
  logic       input_half_q;
  logic       output_half_q;
  logic [7:0]   const_address_q;
  logic [127:0] const_data_q;
  logic [6:0]   attr_address_q;
  logic [127:0] attr_data_q;
  logic [6:0]   export_address_q;

  always_ff @(posedge clk) begin
    bundle_q <= bundle;
    batch_first_q <= batch_first;
    batch_last_q <= batch_last;
    loop_address_q <= loop_address;
    input_half_q <= input_half;
    output_half_q <= output_half;
    const_address_q <= const_address;
    const_data_q <= const_data;
    attr_address_q <= attr_address;
    attr_data_q <= attr_data;
    export_address_q <= export_address;
  end

  // STEPS
  // Step s is the s-th cycle after the one in which issue_q is high. Vertex v is read at the
  // end of step 2 + 2v (its edge 0) and written at the ends of steps 8 + 2v and 9 + 2v (edges 6 and 7).
  logic [15:0] step;

  assign step[0] = issue_q;

  always_ff @(posedge clk) begin
    if (reset)
      step[15:1] <= '0;
    else
      step[15:1] <= step[14:0];
  end

  // EXECUTE CLOCK
  // The last execute register loads at the end of step 14, and the step 15 write takes held results.
  logic execute_clock;

  clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (|step[14:0]),
    .test_enable (scan_en),
    .gated_clk   (execute_clock)
  );

  // BUNDLE HOLD
  // held for steps 1 to 8
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t    hold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       hold_batch_first;
  logic       hold_batch_last;
  logic [9:0] hold_loop_address;
  logic       hold_input_half;
  logic       hold_output_half;

  always_ff @(posedge execute_clock) begin
    if (step[0]) begin
      hold <= bundle_q;
      hold_batch_first <= batch_first_q;
      hold_batch_last <= batch_last_q;
      hold_loop_address <= loop_address_q;
      hold_input_half <= input_half_q;
      hold_output_half <= output_half_q;
    end
  end

  // ADDRESS STEP
  logic       address_step;
  logic [1:0] address_vertex;
  logic [2:0] temporary_used;
  logic       constant_used;
  logic       input_used;

  assign address_step = step[1] | step[3] | step[5] | step[7];
  assign address_vertex = {step[5] | step[7], step[3] | step[7]};

  for (genvar copy = 0; copy < 3; copy++) begin : used_gen
    assign temporary_used[copy] = hold.asrc == 3'(copy) || hold.bsrc == 3'(copy) || hold.csrc == 3'(copy);
  end

  assign constant_used = hold.asrc == 3'd3 || hold.bsrc == 3'd3 || hold.csrc == 3'd3;
  assign input_used = hold.asrc == 3'd4 || hold.bsrc == 3'd4 || hold.csrc == 3'd4;

  logic [6:0] temporary_read_address [3];
  logic       temporary_read_enable [3][2];
  logic [6:0] input_read_address;
  logic       input_read_enable;
  logic       constant_read_enable;

  always_ff @(posedge execute_clock) begin
    if (address_step) begin
      temporary_read_address[0] <= {address_vertex[0], hold.t0};
      temporary_read_address[1] <= {address_vertex[0], hold.t1};
      temporary_read_address[2] <= {address_vertex[0], hold.t2};
      input_read_address <= {hold_input_half, address_vertex, hold.vaddr};
    end
  end

  // The read enables run on the free clock with a reset, so that they fall after every read.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      for (int bank = 0; bank < 2; bank++) begin
        temporary_read_enable[copy][bank] <= !reset && address_step && temporary_used[copy] && address_vertex[1] == 1'(bank);
      end
    end
    input_read_enable <= !reset && address_step && input_used;
    constant_read_enable <= !reset && address_step && constant_used;
  end

  // ADDRESS SLOT
  logic [7:0]  constant_read_address;
  logic        constant_in_range;
  logic [31:0] address_operand;
  logic        execute_arl;
  logic        arl_step;
  logic [1:0]  arl_vertex;

  assign arl_step = step[4] | step[6] | step[8] | step[10];
  assign arl_vertex = {step[8] | step[10], step[6] | step[10]};

  address_slot u_address_slot (
    .clk               (execute_clock),
    .address_step      (address_step),
    .address_vertex    (address_vertex),
    .batch_first       (hold_batch_first),
    .cmode             (hold.cmode),
    .cbase             (hold.cbase),
    .loop_address      (hold_loop_address),
    .constant_address  (constant_read_address),
    .constant_in_range (constant_in_range),
    .load_step         (arl_step),
    .load_vertex       (arl_vertex),
    .arl               (execute_arl),
    .operand           (address_operand)
  );

  // MEMORIES
  logic [63:0]  temporary_data [3][2][2];
  logic [127:0] constant_data;
  logic [63:0]  input_data [2];
  logic [63:0]  output_data [2];

  logic         const_write_active;

  assign const_write_active = const_write_q & ~reset;

  ram_256x128 u_const (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (const_write_active | (constant_read_enable & constant_in_range)),
    .write_enable (const_write_active),
    .address      (const_write_q ? const_address_q : constant_read_address),
    .write_data   (const_data_q),
    .read_data    (constant_data)
  );

  logic        temporary_write_enable [2][2];
  logic [6:0]  temporary_write_address [2];
  logic        output_write_enable [2];
  logic [6:0]  output_write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];

  // every result into all three copies
  for (genvar copy = 0; copy < 3; copy++) begin : copy_gen
    for (genvar bank = 0; bank < 2; bank++) begin : bank_gen
      for (genvar column = 0; column < 2; column++) begin : column_gen
        regfile_128x64 u_temp (
          .clk           (clk),
          .scan_en       (scan_en),
          .read_enable   (temporary_read_enable[copy][bank]),
          .read_address  (temporary_read_address[copy]),
          .read_data     (temporary_data[copy][bank][column]),
          .write_enable  (temporary_write_enable[column][bank] & ~reset),
          .write_address (temporary_write_address[column]),
          .write_data    (write_data[column]),
          .write_mask    (write_mask[column])
        );
      end
    end
  end

  for (genvar column = 0; column < 2; column++) begin : input_gen
    regfile_128x64 u_input (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (input_read_enable),
      .read_address  (input_read_address),
      .read_data     (input_data[column]),
      .write_enable  (attr_write_q & ~reset),
      .write_address (attr_address_q),
      .write_data    (attr_data_q[64 * column +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  for (genvar column = 0; column < 2; column++) begin : output_gen
    regfile_128x64 u_output (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (export_read_q),
      .read_address  (export_address_q),
      .read_data     (output_data[column]),
      .write_enable  (output_write_enable[column] & ~reset),
      .write_address (output_write_address[column]),
      .write_data    (write_data[column]),
      .write_mask    (write_mask[column])
    );
  end

  always_ff @(posedge clk) begin
    export_data <= {output_data[1], output_data[0]};
  end

  // COLLECT FIELDS
  // held for steps 2 to 9
  logic [2:0] collect_asrc;
  logic [2:0] collect_bsrc;
  logic [2:0] collect_csrc;
  logic [7:0] collect_aswz;
  logic [7:0] collect_bswz;
  logic [7:0] collect_cswz;
  logic       collect_aneg;
  logic       collect_bneg;
  logic       collect_cneg;
  logic [1:0] collect_ssel;
  logic [1:0] collect_scomp;
  logic [1:0] collect_asel;
  logic [1:0] collect_acomp;

  always_ff @(posedge execute_clock) begin
    if (step[1]) begin
      collect_asrc <= hold.asrc;
      collect_bsrc <= hold.bsrc;
      collect_csrc <= hold.csrc;
      collect_aswz <= hold.aswz;
      collect_bswz <= hold.bswz;
      collect_cswz <= hold.cswz;
      collect_aneg <= hold.aneg;
      collect_bneg <= hold.bneg;
      collect_cneg <= hold.cneg;
      collect_ssel <= hold.ssel;
      collect_scomp <= hold.scomp;
      collect_asel <= hold.asel;
      collect_acomp <= hold.acomp;
    end
  end

  // COLLECTOR
  // Vertex v decodes its selects in steps 2 + 2v and 3 + 2v and collects x,y and z,w one step later.
  logic        collect_xy;
  logic        decode_bank;
  logic [31:0] a_x;
  logic [31:0] a_y;
  logic [31:0] b_x;
  logic [31:0] b_y;
  logic [31:0] c_x;
  logic [31:0] c_y;
  logic [31:0] scalar_operand;

  assign collect_xy = step[3] | step[5] | step[7] | step[9];
  assign decode_bank = step[6] | step[7] | step[8] | step[9];

  collector u_collector (
    .clk               (execute_clock),
    .temporary_data    (temporary_data),
    .constant_data     (constant_data),
    .input_data        (input_data),
    .collect_xy        (collect_xy),
    .bank              (decode_bank),
    .constant_in_range (constant_in_range),
    .asrc              (collect_asrc),
    .bsrc              (collect_bsrc),
    .csrc              (collect_csrc),
    .aswz              (collect_aswz),
    .bswz              (collect_bswz),
    .cswz              (collect_cswz),
    .aneg              (collect_aneg),
    .bneg              (collect_bneg),
    .cneg              (collect_cneg),
    .ssel              (collect_ssel),
    .scomp             (collect_scomp),
    .asel              (collect_asel),
    .acomp             (collect_acomp),
    .a_x               (a_x),
    .a_y               (a_y),
    .b_x               (b_x),
    .b_y               (b_y),
    .c_x               (c_x),
    .c_y               (c_y),
    .scalar_operand    (scalar_operand),
    .address_operand   (address_operand)
  );

  // EXECUTE FIELDS
  // held for steps 4 to 11
  logic [3:0] execute_vop;
  logic [3:0] execute_sop;

  always_ff @(posedge execute_clock) begin
    if (step[3]) begin
      execute_vop <= hold.vop;
      execute_sop <= hold.sop;
      execute_arl <= hold.arl;
    end
  end

  // SLOTS
  // The scalar operand stays for both cycles of a vertex, so the result does too.
  logic [31:0] result_x;
  logic [31:0] result_y;
  logic [31:0] scalar_result;

  vec4_slot u_vec4_slot (
    .clk      (execute_clock),
    .opcode   (execute_vop),
    .a_x      (a_x),
    .b_x      (b_x),
    .c_x      (c_x),
    .a_y      (a_y),
    .b_y      (b_y),
    .c_y      (c_y),
    .result_x (result_x),
    .result_y (result_y)
  );

  scalar_slot u_scalar_slot (
    .clk     (execute_clock),
    .opcode  (execute_sop),
    .operand (scalar_operand),
    .result  (scalar_result)
  );

  // WRITE FIELDS
  // held for steps 7 to 14, the scalar winning shared components
  logic       vector_writes;
  logic       scalar_writes;
  logic       same_register;
  logic [3:0] scalar_mask;
  logic [3:0] vector_mask;

  assign vector_writes = hold.vop != 4'd0 && hold.vop <= 4'd13;
  assign scalar_writes = hold.sop != 4'd0 && hold.sop <= 4'd9;
  assign same_register = hold.vfile == hold.sfile && hold.vdst[3:0] == hold.sdst[3:0] && (hold.vfile || hold.vdst[5:4] == hold.sdst[5:4]);
  assign scalar_mask = scalar_writes ? hold.smask : 4'd0;
  assign vector_mask = (vector_writes ? hold.vmask : 4'd0) & ~(same_register ? scalar_mask : 4'd0);

  logic [5:0] write_vdst;
  logic       write_vfile;
  logic [3:0] write_vmask;
  logic [5:0] write_sdst;
  logic       write_sfile;
  logic [3:0] write_smask;
  logic       write_output_half;
  logic       write_batch_last;

  always_ff @(posedge execute_clock) begin
    if (step[6]) begin
      write_vdst <= hold.vdst;
      write_vfile <= hold.vfile;
      write_vmask <= vector_mask;
      write_sdst <= hold.sdst;
      write_sfile <= hold.sfile;
      write_smask <= scalar_mask;
      write_output_half <= hold_output_half;
      write_batch_last <= hold_batch_last;
    end
  end

  // WRITE SETUP
  // Steps 7 + 2v and 8 + 2v set up the writes at edges 6 and 7 of vertex v. At edge 6 column 0
  // takes the vec4 x,y and column 1 the scalar; at edge 7 column 0 takes the scalar and column 1 the vec4 z,w.
  logic       setup_xy;
  logic       setup_zw;
  logic       setup_active;
  logic [1:0] setup_vertex;

  assign setup_xy = step[7] | step[9] | step[11] | step[13];
  assign setup_zw = step[8] | step[10] | step[12] | step[14];
  assign setup_active = setup_xy | setup_zw;
  assign setup_vertex = {step[11] | step[12] | step[13] | step[14], step[9] | step[10] | step[13] | step[14]};

  logic       column_vector [2];
  logic       column_file [2];
  logic [5:0] column_register [2];
  logic [1:0] column_mask [2];

  assign column_vector[0] = setup_xy;
  assign column_vector[1] = setup_zw;

  for (genvar column = 0; column < 2; column++) begin : setup_gen
    assign column_file[column] = column_vector[column] ? write_vfile : write_sfile;
    assign column_register[column] = column_vector[column] ? write_vdst : write_sdst;
    assign column_mask[column] = column_vector[column] ? write_vmask[2 * column +: 2] : write_smask[2 * column +: 2];
  end

  logic       write_xy;
  logic [1:0] write_component_mask [2];

  always_ff @(posedge execute_clock) begin
    write_xy <= setup_xy;
    for (int column = 0; column < 2; column++) begin
      temporary_write_address[column] <= {setup_vertex[0], column_register[column]};
      output_write_address[column] <= {write_output_half, setup_vertex, column_register[column][3:0]};
      write_component_mask[column] <= column_mask[column];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      for (int bank = 0; bank < 2; bank++) begin
        temporary_write_enable[column][bank] <= !reset && setup_active && !column_file[column] && column_mask[column] != 2'd0 && setup_vertex[1] == 1'(bank);
      end
      output_write_enable[column] <= !reset && setup_active && column_file[column] && column_mask[column] != 2'd0;
    end
  end

  // WRITE DATA
  assign write_data[0] = write_xy ? {result_y, result_x} : {scalar_result, scalar_result};
  assign write_data[1] = write_xy ? {scalar_result, scalar_result} : {result_y, result_x};

  for (genvar column = 0; column < 2; column++) begin : mask_gen
    assign write_mask[column] = {{32{write_component_mask[column][1]}}, {32{write_component_mask[column][0]}}};
  end

  // BATCH EVENTS
  // last input read at the end of step 8, last write at the end of step 15
  logic last_write_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      inputs_released <= 1'b0;
      last_write_next <= 1'b0;
      outputs_complete <= 1'b0;
    end else begin
      inputs_released <= step[8] & hold_batch_last;
      last_write_next <= step[14] & write_batch_last;
      outputs_complete <= last_write_next;
    end
  end

  // ASSERTIONS
  // Count edges since each vertex was read; its writes must land by its edge 7 and never at
  // the edge of its next read.
  logic [2:0] edges_since_read [4];
  logic       read_cycle;
  logic [1:0] read_vertex;
  logic       write_cycle;
  logic [1:0] write_vertex;

  assign read_cycle = step[2] | step[4] | step[6] | step[8];
  assign read_vertex = {step[6] | step[8], step[4] | step[8]};
  assign write_cycle = temporary_write_enable[0][0] | temporary_write_enable[0][1] | temporary_write_enable[1][0] | temporary_write_enable[1][1] | output_write_enable[0] | output_write_enable[1];
  assign write_vertex = {step[12] | step[13] | step[14] | step[15], step[10] | step[11] | step[14] | step[15]};

  always_ff @(posedge clk) begin
    for (int vertex = 0; vertex < 4; vertex++) begin
      if (reset)
        edges_since_read[vertex] <= 3'd7;
      else if (read_cycle && read_vertex == 2'(vertex))
        edges_since_read[vertex] <= 3'd0;
      else if (edges_since_read[vertex] != 3'd7)
        edges_since_read[vertex] <= edges_since_read[vertex] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && write_cycle) begin
      assert (edges_since_read[write_vertex] <= 3'd6 && !(read_cycle && read_vertex == write_vertex))
      else $error("lane %0d writes vertex %0d past its edge 7", LANE, write_vertex);
    end
  end

endmodule
