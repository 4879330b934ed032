// Two-flop synchronizer that reads busy while its reset is held
//
// Its output is 1 in reset and stays 1 until the far side's level has passed
// both stages, so that the receiving side waits for the far side's true state
// after its own reset.

module rfe_sync2_busy (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b1;
      q <= 1'b1;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
