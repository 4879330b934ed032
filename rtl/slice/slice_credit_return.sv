// Credit return for a slice queue

module slice_credit_return #(
  parameter int DEPTH      = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic freed,
  output logic credit
);

  logic [COUNT_BITS-1:0] owed;
  logic                  send;

  // Owe the full depth from reset, and pay it back once the sweep has ended;
  // an entry freed now is paid in the next cycle to keep the credit loop short
  assign send = running && (freed || owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= COUNT_BITS'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed + {{(COUNT_BITS-1){1'b0}}, freed} - {{(COUNT_BITS-1){1'b0}}, send};
      credit <= send;
    end
  end

endmodule
