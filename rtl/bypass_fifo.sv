// Small first-in first-out buffer whose empty state passes the input straight through.
module bypass_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     in_valid,
  input  logic [WIDTH-1:0]         in_data,
  input  logic                     out_ready,
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_data,
  output logic [$clog2(DEPTH+1)-1:0] count_next
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic                   empty;
  logic                   store;
  logic                   remove;

  // OUTPUT
  assign empty = count == '0;
  assign out_valid = !empty || in_valid;
  assign out_data = empty ? in_data : entry[head];

  // OCCUPANCY
  // An input that leaves in the cycle it arrives is never stored.
  assign remove = out_ready && !empty;
  assign store = in_valid && !(out_ready && empty);
  assign count_next = count + COUNT_WIDTH'(store) - COUNT_WIDTH'(remove);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end
    else begin
      count <= count_next;
      if (remove)
        head <= (head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      if (store)
        tail <= (tail == INDEX_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (store)
      entry[tail] <= in_data;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    // Checked only once the state is known, because a four-state start leaves it unknown until reset acts.
    if (!reset)
      assert ($isunknown({store, remove, count}) || !(store && !remove && count == COUNT_WIDTH'(DEPTH)))
      else $error("bypass_fifo overflow");
  end

endmodule
