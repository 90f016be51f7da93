// Carry-save reduction of equal-width rows to one sum row and one carry row.
module scalar_compress #(
  parameter int ROWS = 9,
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // FULL ADDER LEVELS
  // Each level adds its rows in groups of three and passes the one or two left over.
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : load
      for (genvar row = 0; row < ROWS; row++) begin : copy
        assign level_rows[row] = rows[row];
      end
    end else begin : reduce
      localparam int GROUPS = rows_after(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [WIDTH-1:0] majority;         // the top carry leaves the word
        /* verilator lint_on UNUSEDSIGNAL */

        assign first = stage[level - 1].level_rows[3 * group];
        assign second = stage[level - 1].level_rows[3 * group + 1];
        assign third = stage[level - 1].level_rows[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign level_rows[2 * group] = first ^ second ^ third;
        assign level_rows[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < rows_after(level - 1); rest++) begin : pass
        assign level_rows[rest - GROUPS] = stage[level - 1].level_rows[rest];
      end
    end
  end

  assign sum = stage[LEVELS].level_rows[0];
  assign carry = stage[LEVELS].level_rows[1];

endmodule
