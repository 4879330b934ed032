// Ntcheu-RFE slice

module rfe_slice #(
  parameter int WINDOW_BITS = 256,
  parameter int INQ_DEPTH   = 24,
  parameter int CPLQ_DEPTH  = 8,
  parameter int TAG_BITS    = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic         ing0_valid,
  input  logic [143:0] ing0_data,
  input  logic         ing1_valid,
  input  logic [143:0] ing1_data,
  output logic         ing_credit,

  output logic         dsp_valid,
  output logic [191:0] dsp_data,
  input  logic         dsp_credit,

  input  logic         cpl0_valid,
  input  logic [47:0]  cpl0_data,
  input  logic         cpl1_valid,
  input  logic [47:0]  cpl1_data,
  output logic         cpl_credit,

  output logic         rel_valid,
  output logic [79:0]  rel_data,
  input  logic         rel_credit,

  input  logic [15:0]  cfg_age_interval,

  input  logic         sa_req,
  input  logic         sa_write,
  input  logic [7:0]   sa_row,
  input  logic [63:0]  sa_wdata,
  output logic         sa_ack,
  output logic [63:0]  sa_rdata,

  output logic [10:0]  sts_event,
  output logic         sts_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Size a queue index from its depth
  function automatic int index_bits(input int depth);
    int bits;
    bits = 0;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int INQ_INDEX   = index_bits(INQ_DEPTH);
  localparam int CPLQ_INDEX  = index_bits(CPLQ_DEPTH);
  localparam int INPUT_WIDTH = 144 + TAG_BITS;

  // Port registers
  logic                   ing0_valid_q;
  logic [143:0]           ing0_data_q;
  logic                   ing1_valid_q;
  logic [143:0]           ing1_data_q;
  logic                   cpl0_valid_q;
  logic [47:0]            cpl0_data_q;
  logic                   cpl1_valid_q;
  logic [47:0]            cpl1_data_q;
  logic                   sa_req_q;
  logic                   sa_write_q;
  logic [7:0]             sa_row_q;
  logic [63:0]            sa_wdata_q;
  logic [15:0]            age_interval;
  logic [2:0]             slice_number;

  // Queues
  logic [TAG_BITS-1:0]    ing0_tag;
  logic [TAG_BITS-1:0]    ing1_tag;
  logic                   input_valid;
  logic [INPUT_WIDTH-1:0] input_head;
  logic [INQ_INDEX:0]     input_count;
  logic                   input_pop;
  logic                   completion_valid;
  logic [47:0]            completion_head;
  logic [CPLQ_INDEX:0]    completion_count;
  logic                   completion_pop;

  // Slot plan
  logic                   sweeping;
  logic [7:0]             sweep_row;
  logic                   running;
  logic                   reset_n;
  logic                   cycle0;
  logic                   cycle1;
  logic                   cycle2;
  logic                   command_round;
  logic                   command_write;
  logic [7:0]             command_row;
  logic [63:0]            command_data;
  logic                   completion_slot;
  logic [7:0]             age_pointer;
  logic                   age_pointer_live;
  logic [7:0]             age_row;
  logic                   select_packet;
  logic                   select_fragment;
  logic                   select_reassembled;
  logic                   select_age;

  // Operation of the round
  logic                   op_packet;
  logic                   op_fragment;
  logic                   op_reassembled;
  logic                   op_age;
  logic                   op_home_bad;
  logic [7:0]             op_row;
  logic [21:0]            op_handle;
  logic [15:0]            op_length;
  logic [12:0]            op_offset;
  logic [16:0]            op_end;
  logic                   op_more;
  logic                   op_ipv6;
  logic                   op_udp;
  logic [31:0]            op_frag_id;
  logic [11:0]            op_tunnel;
  logic [10:0]            op_sa;
  logic [31:0]            op_sequence;
  logic [TAG_BITS-1:0]    op_tag;
  logic [7:0]             op_head;

  // Reassembler
  logic                   entry_room;
  logic [7:0]             packet_entry;
  logic                   entry_free;
  logic [7:0]             entry_free_index;
  logic                   drop_valid;
  logic                   drop_list;
  logic [3:0]             drop_status;
  logic [7:0]             drop_head;
  logic [10:0]            drop_sa;
  logic [21:0]            drop_handle;
  logic [15:0]            drop_length;
  logic [12:0]            drop_offset;
  logic                   reentry_valid;
  logic [1:0]             reentry_count;
  logic [7:0]             reentry_head;
  logic [7:0]             reentry_row;
  logic [31:0]            reentry_sequence;

  // Anti-replay checker
  logic                   test_request;
  logic                   test_valid;
  logic                   test_pass;
  logic                   test_no_sa;
  logic [31:0]            test_high;
  logic [1:0]             test_generation;
  logic                   update_request;
  logic                   update_pass;
  logic [7:0]             update_row;
  logic [63:0]            update_number;
  logic [1:0]             update_generation;
  logic [7:0]             update_index;
  logic                   update_done;
  logic [7:0]             update_done_index;
  logic [1:0]             update_status;

  // Dispatch and reorder
  logic [7:0]             reorder_tail;
  logic                   reorder_room;
  logic                   alloc_valid;
  logic [63:0]            alloc_entry;
  logic                   job_room;
  logic                   walk_read;
  logic [7:0]             walk_addr;
  logic                   release_read;
  logic [7:0]             release_addr;

  // Memory ports
  logic                   context_ce;
  logic                   context_we;
  logic [7:0]             context_addr;
  logic [127:0]           context_wdata;
  logic [127:0]           context_rdata;
  logic                   reassembler_context_ce;
  logic                   reassembler_context_we;
  logic [7:0]             reassembler_context_addr;
  logic [127:0]           reassembler_context_wdata;
  logic                   fragment_ce;
  logic                   fragment_we;
  logic [7:0]             fragment_addr;
  logic [63:0]            fragment_wdata;
  logic [63:0]            fragment_rdata;
  logic [7:0]             fragment_write_addr;
  logic                   high_water_ce;
  logic                   high_water_we;
  logic [7:0]             high_water_addr;
  logic [63:0]            high_water_wdata;
  logic [63:0]            high_water_rdata;
  logic                   checker_high_water_ce;
  logic                   checker_high_water_we;
  logic [7:0]             checker_high_water_addr;
  logic [63:0]            checker_high_water_wdata;
  logic                   window_low_ce;
  logic                   window_high_ce;
  logic                   window_we;
  logic [7:0]             window_addr;
  logic [127:0]           window_low_wdata;
  logic [127:0]           window_high_wdata;
  logic [127:0]           window_low_rdata;
  logic [127:0]           window_high_rdata;
  logic                   reorder_ce;
  logic                   reorder_we;
  logic [7:0]             reorder_addr;
  logic [63:0]            reorder_wdata;
  logic [63:0]            reorder_rdata;

  // Capture the reset
  // The reset port is registered like every other slice port, so its tree to
  // the control registers has a whole cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture the ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing0_valid_q <= 1'b0;
      ing1_valid_q <= 1'b0;
      cpl0_valid_q <= 1'b0;
      cpl1_valid_q <= 1'b0;
      sa_req_q     <= 1'b0;
    end else begin
      ing0_valid_q <= ing0_valid;
      ing1_valid_q <= ing1_valid;
      cpl0_valid_q <= cpl0_valid;
      cpl1_valid_q <= cpl1_valid;
      sa_req_q     <= sa_req;
    end
  end

  always_ff @(posedge clk) begin
    ing0_data_q  <= ing0_data;
    ing1_data_q  <= ing1_data;
    cpl0_data_q  <= cpl0_data;
    cpl1_data_q  <= cpl1_data;
    sa_write_q   <= sa_write;
    sa_row_q     <= sa_row;
    sa_wdata_q   <= sa_wdata;
    age_interval <= cfg_age_interval;
    slice_number <= slice_id;
  end

  // Hash the fragment key into the context tag
  function automatic logic [TAG_BITS-1:0] context_tag(input logic [143:0] descriptor);
    logic [31:0] frag_id;
    logic [11:0] tunnel;
    frag_id = descriptor[87:56];
    tunnel  = descriptor[99:88];
    return frag_id[11:0] ^ frag_id[23:12] ^ {4'd0, frag_id[31:24]} ^ {tunnel[5:0], tunnel[11:6]};
  endfunction

  assign ing0_tag = context_tag(ing0_data_q);
  assign ing1_tag = context_tag(ing1_data_q);

  // Queue descriptors and completions; both are ignored until the sweep ends
  slice_input_queue #(
    .WIDTH      (INPUT_WIDTH),
    .DEPTH      (INQ_DEPTH),
    .INDEX_BITS (INQ_INDEX)
  ) u_input_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .write0     (ing0_valid_q && running),
    .data0      ({ing0_tag, ing0_data_q}),
    .write1     (ing1_valid_q && running),
    .data1      ({ing1_tag, ing1_data_q}),
    .pop        (input_pop),
    .head_valid (input_valid),
    .head       (input_head),
    .count      (input_count)
  );

  slice_input_queue #(
    .WIDTH      (48),
    .DEPTH      (CPLQ_DEPTH),
    .INDEX_BITS (CPLQ_INDEX)
  ) u_completion_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .write0     (cpl0_valid_q && running),
    .data0      (cpl0_data_q),
    .write1     (cpl1_valid_q && running),
    .data1      (cpl1_data_q),
    .pop        (completion_pop),
    .head_valid (completion_valid),
    .head       (completion_head),
    .count      (completion_count)
  );

  assign input_pop = select_packet || select_fragment;

  // Return queue credits
  slice_credit_return #(
    .DEPTH      (INQ_DEPTH),
    .COUNT_BITS (INQ_INDEX + 1)
  ) u_ing_credit (
    .clk     (clk),
    .rst_n   (reset_n),
    .running (running),
    .freed   (input_pop),
    .credit  (ing_credit)
  );

  slice_credit_return #(
    .DEPTH      (CPLQ_DEPTH),
    .COUNT_BITS (CPLQ_INDEX + 1)
  ) u_cpl_credit (
    .clk     (clk),
    .rst_n   (reset_n),
    .running (running),
    .freed   (completion_pop),
    .credit  (cpl_credit)
  );

  // Schedule the rounds
  slice_slots u_slots (
    .clk                (clk),
    .rst_n              (reset_n),
    .sweeping           (sweeping),
    .sweep_row          (sweep_row),
    .running            (running),
    .cycle0             (cycle0),
    .cycle1             (cycle1),
    .cycle2             (cycle2),
    .age_interval       (age_interval),
    .command_request    (sa_req_q),
    .command_write_in   (sa_write_q),
    .command_row_in     (sa_row_q),
    .command_data_in    (sa_wdata_q),
    .command_round      (command_round),
    .command_write      (command_write),
    .command_row        (command_row),
    .command_data       (command_data),
    .input_valid        (input_valid),
    .input_fragment     (input_head[38]),
    .reentry_valid      (reentry_valid),
    .reentry_count      (reentry_count),
    .completion_valid   (completion_valid),
    .job_room           (job_room),
    .entry_room         (entry_room),
    .completion_slot    (completion_slot),
    .age_pointer        (age_pointer),
    .age_pointer_live   (age_pointer_live),
    .age_row            (age_row),
    .select_packet      (select_packet),
    .select_fragment    (select_fragment),
    .select_reassembled (select_reassembled),
    .select_age         (select_age)
  );

  assign sts_ready = running;

  // Load the operation of the round
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_packet      <= 1'b0;
      op_fragment    <= 1'b0;
      op_reassembled <= 1'b0;
      op_age         <= 1'b0;
    end else if (cycle0) begin
      op_packet      <= select_packet;
      op_fragment    <= select_fragment;
      op_reassembled <= select_reassembled;
      op_age         <= select_age;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle0 && (select_packet || select_fragment)) begin
      op_handle   <= input_head[21:0];
      op_length   <= input_head[37:22];
      op_offset   <= input_head[52:40];
      op_end      <= {1'b0, input_head[52:40], 3'b000} + {1'b0, input_head[37:22]};
      op_more     <= input_head[39];
      op_ipv6     <= input_head[53];
      op_udp      <= input_head[54];
      op_frag_id  <= input_head[87:56];
      op_tunnel   <= input_head[99:88];
      op_sa       <= input_head[110:100];
      op_sequence <= input_head[143:112];
      op_tag      <= input_head[143+TAG_BITS:144];
      op_home_bad <= input_head[110:108] != slice_number;
    end
    if (cycle0 && select_reassembled) begin
      op_sa       <= {slice_number, reentry_row};
      op_sequence <= reentry_sequence;
      op_head     <= reentry_head;
      op_home_bad <= 1'b0;
    end
    if (cycle0 && select_age) begin
      op_row <= age_row;
    end
  end

  // Reassemble fragments
  slice_reassembler #(
    .TAG_BITS (TAG_BITS)
  ) u_reassembler (
    .clk              (clk),
    .rst_n            (reset_n),
    .cycle0           (cycle0),
    .cycle1           (cycle1),
    .cycle2           (cycle2),
    .slice_id         (slice_number),
    .head_tag         (input_head[143+TAG_BITS:144]),
    .select_lookup    (select_fragment),
    .op_packet        (op_packet),
    .op_fragment      (op_fragment),
    .op_age           (op_age),
    .op_row           (op_row),
    .op_handle        (op_handle),
    .op_length        (op_length),
    .op_offset        (op_offset),
    .op_end           (op_end),
    .op_more          (op_more),
    .op_ipv6          (op_ipv6),
    .op_udp           (op_udp),
    .op_frag_id       (op_frag_id),
    .op_tunnel        (op_tunnel),
    .op_sa            (op_sa),
    .op_sequence      (op_sequence),
    .op_tag           (op_tag),
    .entry_room       (entry_room),
    .packet_entry     (packet_entry),
    .entry_free       (entry_free),
    .entry_free_index (entry_free_index),
    .age_pointer      (age_pointer),
    .age_pointer_live (age_pointer_live),
    .job_valid        (drop_valid),
    .job_list         (drop_list),
    .job_status       (drop_status),
    .job_head         (drop_head),
    .job_sa           (drop_sa),
    .job_handle       (drop_handle),
    .job_length       (drop_length),
    .job_offset       (drop_offset),
    .reentry_pop      (select_reassembled),
    .reentry_valid    (reentry_valid),
    .reentry_count    (reentry_count),
    .reentry_head     (reentry_head),
    .reentry_row      (reentry_row),
    .reentry_sequence (reentry_sequence),
    .context_ce       (reassembler_context_ce),
    .context_we       (reassembler_context_we),
    .context_addr     (reassembler_context_addr),
    .context_wdata    (reassembler_context_wdata),
    .context_rdata    (context_rdata),
    .fragment_we      (fragment_we),
    .fragment_addr    (fragment_write_addr),
    .fragment_wdata   (fragment_wdata)
  );

  // Test and update the windows
  assign test_request = (op_packet && !op_home_bad) || op_reassembled;

  slice_replay_check #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_replay_check (
    .clk               (clk),
    .rst_n             (reset_n),
    .cycle0            (cycle0),
    .cycle1            (cycle1),
    .cycle2            (cycle2),
    .test_request      (test_request),
    .test_row          (op_sa[7:0]),
    .test_sequence     (op_sequence),
    .test_valid        (test_valid),
    .test_pass         (test_pass),
    .test_no_sa        (test_no_sa),
    .test_high         (test_high),
    .test_generation   (test_generation),
    .update_request    (update_request),
    .update_pass       (update_pass),
    .update_row        (update_row),
    .update_number     (update_number),
    .update_generation (update_generation),
    .update_index      (update_index),
    .update_done       (update_done),
    .update_done_index (update_done_index),
    .update_status     (update_status),
    .command_round     (command_round),
    .command_write     (command_write),
    .command_row       (command_row),
    .command_data      (command_data),
    .command_ack       (sa_ack),
    .command_rdata     (sa_rdata),
    .high_water_ce     (checker_high_water_ce),
    .high_water_we     (checker_high_water_we),
    .high_water_addr   (checker_high_water_addr),
    .high_water_wdata  (checker_high_water_wdata),
    .high_water_rdata  (high_water_rdata),
    .window_low_ce     (window_low_ce),
    .window_high_ce    (window_high_ce),
    .window_we         (window_we),
    .window_addr       (window_addr),
    .window_low_wdata  (window_low_wdata),
    .window_high_wdata (window_high_wdata),
    .window_low_rdata  (window_low_rdata),
    .window_high_rdata (window_high_rdata)
  );

  // Build and send the dispatch beats
  slice_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (reset_n),
    .cycle0          (cycle0),
    .cycle1          (cycle1),
    .cycle2          (cycle2),
    .slice_id        (slice_number),
    .op_packet       (op_packet),
    .op_reassembled  (op_reassembled),
    .op_home_bad     (op_home_bad),
    .op_sa           (op_sa),
    .op_sequence     (op_sequence),
    .op_handle       (op_handle),
    .op_length       (op_length),
    .op_ipv6         (op_ipv6),
    .op_udp          (op_udp),
    .op_head         (op_head),
    .packet_entry    (packet_entry),
    .test_pass       (test_pass),
    .test_no_sa      (test_no_sa),
    .test_high       (test_high),
    .test_generation (test_generation),
    .drop_valid      (drop_valid),
    .drop_list       (drop_list),
    .drop_status     (drop_status),
    .drop_head       (drop_head),
    .drop_sa         (drop_sa),
    .drop_handle     (drop_handle),
    .drop_length     (drop_length),
    .drop_offset     (drop_offset),
    .reorder_tail    (reorder_tail),
    .reorder_room    (reorder_room),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .job_room        (job_room),
    .walk_read       (walk_read),
    .walk_addr       (walk_addr),
    .fragment_rdata  (fragment_rdata),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .dsp_credit      (dsp_credit)
  );

  // Release in dispatch order
  slice_reorder u_reorder_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .cycle0            (cycle0),
    .cycle1            (cycle1),
    .cycle2            (cycle2),
    .slice_id          (slice_number),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .tail              (reorder_tail),
    .room              (reorder_room),
    .completion_valid  (completion_valid),
    .completion_slot   (completion_slot),
    .completion_word   (completion_head),
    .completion_pop    (completion_pop),
    .update_request    (update_request),
    .update_pass       (update_pass),
    .update_row        (update_row),
    .update_number     (update_number),
    .update_generation (update_generation),
    .update_index      (update_index),
    .update_done       (update_done),
    .update_done_index (update_done_index),
    .update_status     (update_status),
    .reorder_ce        (reorder_ce),
    .reorder_we        (reorder_we),
    .reorder_addr      (reorder_addr),
    .reorder_wdata     (reorder_wdata),
    .reorder_rdata     (reorder_rdata),
    .release_read      (release_read),
    .release_addr      (release_addr),
    .fragment_rdata    (fragment_rdata),
    .entry_free        (entry_free),
    .entry_free_index  (entry_free_index),
    .rel_valid         (rel_valid),
    .rel_data          (rel_data),
    .rel_credit        (rel_credit),
    .sts_event         (sts_event)
  );

  // Clear the context and high-water rows during the sweep
  always_comb begin
    context_ce       = reassembler_context_ce;
    context_we       = reassembler_context_we;
    context_addr     = reassembler_context_addr;
    context_wdata    = reassembler_context_wdata;
    high_water_ce    = checker_high_water_ce;
    high_water_we    = checker_high_water_we;
    high_water_addr  = checker_high_water_addr;
    high_water_wdata = checker_high_water_wdata;
    if (sweeping) begin
      context_ce       = 1'b1;
      context_we       = 1'b1;
      context_addr     = sweep_row;
      context_wdata    = '0;
      high_water_ce    = 1'b1;
      high_water_we    = 1'b1;
      high_water_addr  = sweep_row;
      high_water_wdata = '0;
    end
  end

  // Share the fragment memory: write in cycle 0, dispatch walk in cycle 1, release walk in cycle 2
  always_comb begin
    fragment_ce   = fragment_we || walk_read || release_read;
    fragment_addr = fragment_write_addr;
    if (walk_read) begin
      fragment_addr = walk_addr;
    end else if (release_read) begin
      fragment_addr = release_addr;
    end
  end

  // Memories
  slice_memory_256x128 u_context (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (context_ce),
    .we      (context_we),
    .addr    (context_addr),
    .wdata   (context_wdata),
    .rdata   (context_rdata)
  );

  slice_memory_256x64 u_fragment (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fragment_ce),
    .we      (fragment_we),
    .addr    (fragment_addr),
    .wdata   (fragment_wdata),
    .rdata   (fragment_rdata)
  );

  slice_memory_256x128 u_window_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_low_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_low_wdata),
    .rdata   (window_low_rdata)
  );

  slice_memory_256x128 u_window_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_high_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_high_wdata),
    .rdata   (window_high_rdata)
  );

  slice_memory_256x64 u_high_water (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (high_water_ce),
    .we      (high_water_we),
    .addr    (high_water_addr),
    .wdata   (high_water_wdata),
    .rdata   (high_water_rdata)
  );

  slice_memory_256x64 u_reorder (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (reorder_ce),
    .we      (reorder_we),
    .addr    (reorder_addr),
    .wdata   (reorder_wdata),
    .rdata   (reorder_rdata)
  );

  // The contracts hold once the registered reset has been sampled low at an
  // edge, which resets every register that they read. From a random start the
  // counts are arbitrary until then. The flag feeds only the assertions, so
  // synthesis removes it.
  logic contracts_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contracts_armed <= 1'b1;
    end
  end

  // Check the credit contracts and the test of every tested operation
  always_ff @(posedge clk) begin
    if (reset_n && contracts_armed) begin
      assert (input_count <= (INQ_INDEX + 1)'(INQ_DEPTH));
      assert (completion_count <= (CPLQ_INDEX + 1)'(CPLQ_DEPTH));
      assert (test_valid == (cycle0 && test_request));
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
