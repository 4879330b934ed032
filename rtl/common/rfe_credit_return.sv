// Credit return of a receiving buffer

module rfe_credit_return #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic free,
  output logic credit
);

  logic [3:0] owed;
  logic       send;

  // Return the full depth first, then one pulse per freed entry. A freed
  // entry's pulse leaves in the next cycle: the slice buffers hold two beats,
  // and a pulse one cycle late can cost the slice a whole round.
  assign send = enable && (free || owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed + {3'b000, free} - {3'b000, send};
      credit <= send;
    end
  end

endmodule
