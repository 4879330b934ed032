// Two-entry buffer with a fixed head register

module rfe_fifo2 #(
  parameter int WIDTH = 8,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             full
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_from_spare;
  logic             head_from_push;
  logic             spare_load;

  assign full = spare_valid;

  // Choose where the entries load from
  assign head_from_spare = pop && spare_valid;
  assign head_from_push = push && (!valid || (pop && !spare_valid));
  assign spare_load = push && !head_from_push;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_from_spare || head_from_push) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_from_spare) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Load the head
  always_ff @(posedge clk) begin
    if (CLEAR_DATA && !rst_n) begin
      data <= '0;
    end else if (head_from_spare) begin
      data <= spare_data;
    end else if (head_from_push) begin
      data <= push_data;
    end
  end

  // Load the spare entry
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= push_data;
    end
  end

endmodule
