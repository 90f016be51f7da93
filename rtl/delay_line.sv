// Chain of pipeline registers for signals that cross the die.
module delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter int RESET_WIDTH = WIDTH  // low bits that are control and take the reset
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = data_in;

  for (genvar s = 1; s <= STAGES; s++) begin : stage_gen

    // CONTROL BITS
    if (RESET_WIDTH > 0) begin : control_gen
      always_ff @(posedge clk) begin
        if (reset)
          stage[s][RESET_WIDTH-1:0] <= '0;
        else
          stage[s][RESET_WIDTH-1:0] <= stage[s-1][RESET_WIDTH-1:0];
      end
    end

    // DATA BITS
    if (RESET_WIDTH < WIDTH) begin : data_gen
      always_ff @(posedge clk) begin
        stage[s][WIDTH-1:RESET_WIDTH] <= stage[s-1][WIDTH-1:RESET_WIDTH];
      end
    end
  end

  assign data_out = stage[STAGES];

endmodule
