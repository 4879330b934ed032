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

  // The head is a registered copy of the oldest entry, so that readers see a
  // flip-flop and no read multiplexer. The pop only enables its load and
  // steps the read pointer; the writes do not depend on it.
  logic [WIDTH-1:0]       entry [DEPTH];
  logic [DEPTH-1:0]       next_select;
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       second_select;
  logic [WIDTH-1:0]       next_entry;
  logic [WIDTH-1:0]       arrival;
  logic                   head_load;
  logic [INDEX_BITS:0]    count_next;

  // Step a one-hot pointer, wrapping at the depth
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] stepped;
    for (int i = 0; i < DEPTH; i++) begin
      stepped[i] = pointer[(i + DEPTH - 1) % DEPTH];
    end
    return stepped;
  endfunction

  // Lane 0 is queued ahead of lane 1
  assign second_select = write0 ? rotate(write_select) : write_select;
  assign arrival       = (write1 && !write0) ? data1 : data0;

  assign head_valid = count != '0;

  // Read the entry behind the head
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_entry = next_entry | (entry[i] & {WIDTH{next_select[i]}});
    end
  end

  always_comb begin
    count_next = count;
    count_next = count_next + {{INDEX_BITS{1'b0}}, write0};
    count_next = count_next + {{INDEX_BITS{1'b0}}, write1};
    count_next = count_next - {{INDEX_BITS{1'b0}}, pop};
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_select  <= rotate(DEPTH'(1));
      write_select <= DEPTH'(1);
      count        <= '0;
    end else begin
      count <= count_next;
      if (pop) begin
        next_select <= rotate(next_select);
      end
      if (write1) begin
        write_select <= rotate(second_select);
      end else if (write0) begin
        write_select <= rotate(write_select);
      end
    end
  end

  // Load the head: an arrival when the queue is empty or holds only the head,
  // else the entry behind it
  assign head_load = pop || (count == '0 && (write0 || write1));

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (count <= (INDEX_BITS + 1)'(1)) ? arrival : next_entry;
    end
  end

  // Store the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write0 && write_select[i]) begin
        entry[i] <= data0;
      end else if (write1 && second_select[i]) begin
        entry[i] <= data1;
      end
    end
  end

endmodule
