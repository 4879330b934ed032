// Reset synchronizer

module rfe_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic meta;

  // Assert at once, release after two edges. These two flip-flops are the
  // only ones with an asynchronous clear; all logic behind them resets
  // synchronously.
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      meta <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      reset_n <= meta;
    end
  end

endmodule
