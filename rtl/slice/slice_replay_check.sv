// Anti-replay test and update

module slice_replay_check #(
  parameter int WINDOW_BITS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cycle0,
  input  logic         cycle1,
  input  logic         cycle2,

  // Test of the round, result in cycle 0 of the next round
  input  logic         test_request,
  input  logic [7:0]   test_row,
  input  logic [31:0]  test_sequence,
  output logic         test_valid,
  output logic         test_pass,
  output logic         test_no_sa,
  output logic [31:0]  test_high,
  output logic [1:0]   test_generation,

  // Update of the round, requested in cycle 0
  input  logic         update_request,
  input  logic         update_pass,
  input  logic [7:0]   update_row,
  input  logic [63:0]  update_number,
  input  logic [1:0]   update_generation,
  input  logic [7:0]   update_index,
  output logic         update_done,
  output logic [7:0]   update_done_index,
  output logic [1:0]   update_status,

  // SA command round
  input  logic         command_round,
  input  logic         command_write,
  input  logic [7:0]   command_row,
  input  logic [63:0]  command_data,
  output logic         command_ack,
  output logic [63:0]  command_rdata,

  // Memories
  output logic         high_water_ce,
  output logic         high_water_we,
  output logic [7:0]   high_water_addr,
  output logic [63:0]  high_water_wdata,
  input  logic [63:0]  high_water_rdata,
  output logic         window_low_ce,
  output logic         window_high_ce,
  output logic         window_we,
  output logic [7:0]   window_addr,
  output logic [127:0] window_low_wdata,
  output logic [127:0] window_high_wdata,
  input  logic [127:0] window_low_rdata,
  input  logic [127:0] window_high_rdata
);

  localparam int HALF_BITS  = WINDOW_BITS / 2;
  localparam int INDEX_BITS = (WINDOW_BITS == 256) ? 8 : 7;
  localparam int HALF_INDEX = INDEX_BITS - 1;

  localparam logic [1:0] UPDATE_DECRYPTED   = 2'd0;
  localparam logic [1:0] UPDATE_INTEGRITY   = 2'd1;
  localparam logic [1:0] UPDATE_REPLAY_LATE = 2'd2;
  localparam logic [1:0] UPDATE_STALE_SA    = 2'd3;

  // Update registers
  logic                   update_active;
  logic                   update_read;
  logic [7:0]             update_row_q;
  logic [63:0]            update_number_q;
  logic [1:0]             update_generation_q;
  logic [7:0]             update_index_q;
  logic [63:0]            update_row_data;
  logic [WINDOW_BITS-1:0] update_window;

  // Update results
  logic [63:0]            update_top;
  logic [64:0]            update_difference;
  logic                   update_newer;
  logic                   update_far;
  logic                   update_inside;
  logic                   update_seen;
  logic                   update_matches;
  logic                   update_accept;
  logic [INDEX_BITS-1:0]  update_bit;
  logic [INDEX_BITS-1:0]  range_start;
  logic [WINDOW_BITS-1:0] range_mask;
  logic [WINDOW_BITS-1:0] below_bit;
  logic [WINDOW_BITS-1:0] below_start;
  logic [WINDOW_BITS-1:0] update_one;
  logic [WINDOW_BITS-1:0] window_next;
  logic [63:0]            row_next;

  // Test registers
  logic                   test_captured;
  logic [63:0]            test_row_data;
  logic [HALF_BITS-1:0]   test_half;
  logic                   test_upper;
  logic                   test_bypass;

  // Test results
  logic [31:0]            top_low;
  logic [27:0]            top_high;
  logic                   top_esn;
  logic [33:0]            sequence_reach;
  logic [33:0]            test_distance;
  logic                   distance_negative;
  logic                   distance_wrapped;
  logic                   top_low_small;
  logic                   test_newer;
  logic                   test_below;
  logic                   test_seen;
  logic                   test_zero;
  logic [31:0]            high_same;
  logic [31:0]            high_up;
  logic [31:0]            high_down;

  // Command registers
  logic [63:0]            command_row_data;
  logic [63:0]            install_row;

  assign test_upper = test_sequence[HALF_INDEX];

  // Drive the memories by round cycle
  always_comb begin
    high_water_ce     = 1'b0;
    high_water_we     = 1'b0;
    high_water_addr   = update_row;
    high_water_wdata  = row_next;
    window_low_ce     = 1'b0;
    window_high_ce    = 1'b0;
    window_we         = 1'b0;
    window_addr       = update_row;
    window_low_wdata  = '0;
    window_high_wdata = '0;
    window_low_wdata[HALF_BITS-1:0]  = window_next[HALF_BITS-1:0];
    window_high_wdata[HALF_BITS-1:0] = window_next[WINDOW_BITS-1:HALF_BITS];
    if (cycle0 && command_round) begin
      high_water_ce   = 1'b1;
      high_water_addr = command_row;
    end else if (cycle0 && update_request && update_pass) begin
      high_water_ce  = 1'b1;
      window_low_ce  = 1'b1;
      window_high_ce = 1'b1;
    end
    if (cycle1 && test_request) begin
      high_water_ce   = 1'b1;
      high_water_addr = test_row;
      window_low_ce   = !test_upper;
      window_high_ce  = test_upper;
      window_addr     = test_row;
    end
    if (cycle2 && command_round && command_write) begin
      high_water_ce     = 1'b1;
      high_water_we     = 1'b1;
      high_water_addr   = command_row;
      high_water_wdata  = install_row;
      window_low_ce     = 1'b1;
      window_high_ce    = 1'b1;
      window_we         = 1'b1;
      window_addr       = command_row;
      window_low_wdata  = '0;
      window_high_wdata = '0;
    end else if (cycle2 && update_read) begin
      high_water_ce   = 1'b1;
      high_water_we   = 1'b1;
      high_water_addr = update_row_q;
      window_low_ce   = 1'b1;
      window_high_ce  = 1'b1;
      window_we       = 1'b1;
      window_addr     = update_row_q;
    end
  end

  // Take the update of the round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_read   <= 1'b0;
    end else if (cycle0) begin
      update_active <= update_request;
      update_read   <= update_request && update_pass;
    end else if (cycle2) begin
      update_active <= 1'b0;
      update_read   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle0 && update_request) begin
      update_row_q        <= update_row;
      update_number_q     <= update_number;
      update_generation_q <= update_generation;
      update_index_q      <= update_index;
    end
    if (cycle1 && update_read) begin
      update_row_data <= high_water_rdata;
      update_window   <= {window_high_rdata[HALF_BITS-1:0], window_low_rdata[HALF_BITS-1:0]};
    end
  end

  // Repeat the test on the carried number
  assign update_top        = {4'd0, update_row_data[59:32], update_row_data[31:0]};
  assign update_difference = {1'b0, update_number_q} - {1'b0, update_top};
  assign update_newer      = !update_difference[64] && update_difference[63:0] != 64'd0;
  assign update_far        = !update_difference[64] && update_difference[63:INDEX_BITS] != '0;
  assign update_inside     = update_difference == 65'd0 ||
                             (update_difference[64] && &update_difference[63:INDEX_BITS] &&
                              update_difference[INDEX_BITS-1:0] != '0);
  assign update_bit        = update_number_q[INDEX_BITS-1:0];
  assign update_seen       = update_window[update_bit];
  assign update_matches    = update_row_data[61] && update_row_data[63:62] == update_generation_q;
  assign update_accept     = update_matches && (update_newer || (update_inside && !update_seen));

  // Clear the numbers between the old and new high-water marks
  assign range_start = update_row_data[INDEX_BITS-1:0] + 1'b1;

  // Build a mask of the positions below a bit index, one index bit at a time
  function automatic logic [WINDOW_BITS-1:0] below(input logic [INDEX_BITS-1:0] bound);
    logic [WINDOW_BITS-1:0] mask;
    logic [WINDOW_BITS-1:0] wider;
    mask = '0;
    for (int k = 0; k < INDEX_BITS; k++) begin
      wider = '0;
      for (int i = 0; i < (2 << k); i++) begin
        if (i < (1 << k)) begin
          wider[i] = bound[k] | mask[i];
        end else begin
          wider[i] = bound[k] & mask[i - (1 << k)];
        end
      end
      mask = wider;
    end
    return mask;
  endfunction

  assign below_bit   = below(update_bit);
  assign below_start = below(range_start);
  assign range_mask  = (range_start <= update_bit) ? (below_bit & ~below_start) : (below_bit | ~below_start);

  always_comb begin
    update_one = '0;
    update_one[update_bit] = 1'b1;
  end

  always_comb begin
    window_next = update_window;
    row_next    = update_row_data;
    if (update_accept) begin
      if (update_far) begin
        window_next = update_one;
      end else if (update_newer) begin
        window_next = (update_window & ~range_mask) | update_one;
      end else begin
        window_next = update_window | update_one;
      end
      if (update_newer) begin
        row_next[31:0]  = update_number_q[31:0];
        row_next[59:32] = update_number_q[59:32];
      end
    end
  end

  assign update_done       = cycle2 && update_active;
  assign update_done_index = update_index_q;

  always_comb begin
    if (!update_read) begin
      update_status = UPDATE_INTEGRITY;
    end else if (!update_matches) begin
      update_status = UPDATE_STALE_SA;
    end else if (!update_accept) begin
      update_status = UPDATE_REPLAY_LATE;
    end else begin
      update_status = UPDATE_DECRYPTED;
    end
  end

  // Capture the test read, or the state that the update of this round writes
  assign test_bypass = update_read && update_row_q == test_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_captured <= 1'b0;
    end else if (cycle2) begin
      test_captured <= test_request;
    end else if (cycle0) begin
      test_captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle2 && test_request) begin
      if (test_bypass) begin
        test_row_data <= row_next;
        test_half     <= test_upper ? window_next[WINDOW_BITS-1:HALF_BITS] : window_next[HALF_BITS-1:0];
      end else begin
        test_row_data <= high_water_rdata;
        test_half     <= test_upper ? window_high_rdata[HALF_BITS-1:0] : window_low_rdata[HALF_BITS-1:0];
      end
    end
  end

  // Add W - 1 to the sequence number while the test reads its row
  always_ff @(posedge clk) begin
    if (cycle1 && test_request) begin
      sequence_reach <= {2'b00, test_sequence} + 34'(WINDOW_BITS - 1);
    end
  end

  // Infer the high half and test the window
  assign top_low  = test_row_data[31:0];
  assign top_high = test_row_data[59:32];
  assign top_esn  = test_row_data[60];

  assign test_distance     = sequence_reach - {2'b00, top_low};
  assign distance_negative = test_distance[33];
  assign distance_wrapped  = !test_distance[33] && test_distance[32];
  assign top_low_small     = top_low < 32'(WINDOW_BITS - 1);

  assign high_same = {4'd0, top_high};
  assign high_up   = {4'd0, top_high} + 32'd1;
  assign high_down = {4'd0, top_high} - 32'd1;

  always_comb begin
    test_high  = 32'd0;
    test_below = 1'b0;
    test_newer = 1'b0;
    if (top_esn) begin
      test_newer = test_distance[31:INDEX_BITS] != '0;
      if (!top_low_small) begin
        test_high = distance_negative ? high_up : high_same;
      end else begin
        test_high  = distance_wrapped ? high_down : high_same;
        test_below = distance_wrapped && top_high == 28'd0;
      end
    end else begin
      test_below = distance_negative;
      test_newer = !distance_negative && (distance_wrapped || test_distance[31:INDEX_BITS] != '0);
    end
  end

  assign test_seen       = test_half[test_sequence[HALF_INDEX-1:0]];
  assign test_zero       = test_sequence == 32'd0 && test_high == 32'd0 && test_row_data[59:0] == 60'd0;
  assign test_no_sa      = !test_row_data[61];
  assign test_pass       = test_row_data[61] && !test_below && !test_zero && (test_newer || !test_seen);
  assign test_generation = test_row_data[63:62];
  assign test_valid      = cycle0 && test_captured;

  // Carry out the SA command
  assign install_row = {command_row_data[63:62] + 2'd1, 1'b1, command_data[60:0]};

  always_ff @(posedge clk) begin
    if (cycle1 && command_round) begin
      command_row_data <= high_water_rdata;
    end
    if (cycle2 && command_round) begin
      command_rdata <= command_write ? install_row : command_row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= cycle2 && command_round;
    end
  end

  // Check the two-cycle rule: a test of the row written by the update of its
  // own round takes the bypass, and a later test reads what was written
  logic        check_written;
  logic [7:0]  check_row;
  logic [63:0] check_row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_written <= 1'b0;
    end else if (cycle2 && (update_read || (command_round && command_write))) begin
      check_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle2 && command_round && command_write) begin
      check_row      <= command_row;
      check_row_data <= install_row;
    end else if (cycle2 && update_read) begin
      check_row      <= update_row_q;
      check_row_data <= row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cycle0 && test_captured && check_written && check_row == test_row) begin
      assert (test_row_data == check_row_data);
    end
  end

endmodule
