// Leading-zero counter built as a binary tree.
module leading_zero_count #(
  parameter int WIDTH = 75
) (
  input  logic [WIDTH-1:0]               value,
  output logic [$clog2(WIDTH + 1) - 1:0] count,
  output logic                           zero
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] padded;
  assign padded = {value, {(SPAN - WIDTH){1'b0}}};

  // TREE
  // Node n of a level covers the n-th group of 2^level bits from the top.
  for (genvar level = 1; level <= LEVELS; level++) begin : stage
    localparam int NODES = SPAN >> level;
    logic [NODES-1:0] empty;
    logic [level-1:0] zeros [NODES];
    for (genvar node = 0; node < NODES; node++) begin : merge
      if (level == 1) begin : pair
        assign empty[node] = ~padded[SPAN-1-2*node] & ~padded[SPAN-2-2*node];
        assign zeros[node] = ~padded[SPAN-1-2*node];
      end else begin : combine
        assign empty[node] = stage[level-1].empty[2*node] & stage[level-1].empty[2*node+1];
        assign zeros[node] = stage[level-1].empty[2*node]
                           ? {1'b1, stage[level-1].zeros[2*node+1]}
                           : {1'b0, stage[level-1].zeros[2*node]};
      end
    end
  end

  // The count is all ones, past WIDTH, when the value is zero.
  assign count = stage[LEVELS].zeros[0];
  assign zero = stage[LEVELS].empty[0];

endmodule
