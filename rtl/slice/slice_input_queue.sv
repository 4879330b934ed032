// Flip-flop queue with two write ports

module slice_input_queue #(
  parameter int WIDTH      = 156,
  parameter int DEPTH      = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write0,
  input  logic [WIDTH-1:0]  data0,
  input  logic              write1,
  input  logic [WIDTH-1:0]  data1,
  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head,
  output logic [INDEX_BITS:0] count
);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] second_pointer;
  logic [INDEX_BITS:0]   count_next;

  // Step a pointer, wrapping at the depth
  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] pointer);
    if (pointer == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Lane 0 is queued ahead of lane 1
  assign second_pointer = write0 ? step(write_pointer) : write_pointer;

  assign head_valid = count != '0;
  assign head       = entry[read_pointer];

  always_comb begin
    count_next = count;
    count_next = count_next + {{INDEX_BITS{1'b0}}, write0};
    count_next = count_next + {{INDEX_BITS{1'b0}}, write1};
    count_next = count_next - {{INDEX_BITS{1'b0}}, pop};
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      if (write1) begin
        write_pointer <= step(second_pointer);
      end else if (write0) begin
        write_pointer <= step(write_pointer);
      end
    end
  end

  // Store the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write0 && write_pointer == i[INDEX_BITS-1:0]) begin
        entry[i] <= data0;
      end else if (write1 && second_pointer == i[INDEX_BITS-1:0]) begin
        entry[i] <= data1;
      end
    end
  end

endmodule
