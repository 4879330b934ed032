// Four-entry buffer with a fixed head register

module rfe_fifo4 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [2:0]       count
);

  logic [2:0][WIDTH-1:0] tail;
  logic [1:0]            tail_count;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  head_from_tail;
  logic                  head_from_push;
  logic                  tail_load;

  assign count = 3'(valid) + 3'(tail_count);

  // Choose where the entries load from
  assign head_from_tail = pop && (tail_count != 2'd0);
  assign head_from_push = push && (!valid || (pop && (tail_count == 2'd0)));
  assign tail_load = push && !head_from_push;

  // Track occupancy and the tail pointers, which wrap at three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      tail_count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (head_from_tail || head_from_push) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
      tail_count <= tail_count + 2'(tail_load) - 2'(head_from_tail);
      if (tail_load) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_from_tail) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // Load the head
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      data <= tail[read_pointer];
    end else if (head_from_push) begin
      data <= push_data;
    end
  end

  // Load the tail
  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail[write_pointer] <= push_data;
    end
  end

endmodule
