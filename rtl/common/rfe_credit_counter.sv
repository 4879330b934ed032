// Sender credit counter taking up to two per cycle

module rfe_credit_counter #(
  parameter int WIDTH = 5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] take,
  input  logic       give,
  output logic       has_one,
  output logic       has_two
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(give) - WIDTH'(take);

  // Keep the thresholds in flip-flops for the steering decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      has_one <= 1'b0;
      has_two <= 1'b0;
    end else begin
      count <= count_next;
      has_one <= count_next >= WIDTH'(1);
      has_two <= count_next >= WIDTH'(2);
    end
  end

endmodule
