// Job queue and dispatch build

module slice_dispatch #(
  parameter int JOB_DEPTH = 6,
  parameter int JOB_INDEX = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cycle0,
  input  logic         cycle1,
  input  logic         cycle2,
  input  logic [2:0]   slice_id,

  // Operation that ends in this cycle 0
  input  logic         op_packet,
  input  logic         op_reassembled,
  input  logic         op_home_bad,
  input  logic [10:0]  op_sa,
  input  logic [31:0]  op_sequence,
  input  logic [21:0]  op_handle,
  input  logic [15:0]  op_length,
  input  logic         op_ipv6,
  input  logic         op_udp,
  input  logic [7:0]   op_head,
  input  logic [7:0]   packet_entry,

  // Window test
  input  logic         test_pass,
  input  logic         test_no_sa,
  input  logic [31:0]  test_high,
  input  logic [1:0]   test_generation,

  // Drop jobs of the reassembler
  input  logic         drop_valid,
  input  logic         drop_list,
  input  logic [3:0]   drop_status,
  input  logic [7:0]   drop_head,
  input  logic [10:0]  drop_sa,
  input  logic [21:0]  drop_handle,
  input  logic [15:0]  drop_length,
  input  logic [12:0]  drop_offset,

  // Reorder allocation
  input  logic [7:0]   reorder_tail,
  input  logic         reorder_room,
  output logic         alloc_valid,
  output logic [63:0]  alloc_entry,
  output logic         job_room,

  // Fragment walk
  output logic         walk_read,
  output logic [7:0]   walk_addr,
  input  logic [63:0]  fragment_rdata,

  // Dispatch port
  output logic         dsp_valid,
  output logic [191:0] dsp_data,
  input  logic         dsp_credit
);

  localparam int JOB_BITS = 145;

  localparam logic [3:0] STATUS_REPLAY = 4'd2;
  localparam logic [3:0] STATUS_NO_SA  = 4'd5;
  localparam logic [3:0] STATUS_HOME   = 4'd6;

  // Incoming job
  logic                in_valid;
  logic                in_list;
  logic                in_dispatch;
  logic                in_single;
  logic [3:0]          in_status;
  logic [7:0]          in_head;
  logic [10:0]         in_sa;
  logic [31:0]         in_sequence;
  logic [31:0]         in_high;
  logic [1:0]          in_generation;
  logic [21:0]         in_handle;
  logic [15:0]         in_length;
  logic [12:0]         in_offset;
  logic                in_ipv6;
  logic                in_udp;
  logic [JOB_BITS-1:0] in_job;

  // Job taken
  logic [JOB_BITS-1:0] queue_head;
  logic                queue_valid;
  logic [JOB_INDEX:0]  queue_count;
  logic [JOB_BITS-1:0] job;
  logic                job_valid;
  logic                job_list;
  logic                job_dispatch;
  logic                job_single;
  logic [3:0]          job_status;
  logic [7:0]          job_head;
  logic [10:0]         job_sa;
  logic [31:0]         job_sequence;
  logic [31:0]         job_high;
  logic [1:0]          job_generation;
  logic [21:0]         job_handle;
  logic [15:0]         job_length;
  logic [12:0]         job_offset;
  logic                job_ipv6;
  logic                job_udp;
  logic                credit_ready;
  logic                take;
  logic                push;
  logic                holds_sa;

  // Dispatch state
  logic [6:0]          credit_count;
  logic                credit_in;
  logic                walking;
  logic                walk_pending;
  logic                walk_reading;
  logic                walk_valid;
  logic                walk_first;
  logic [63:0]         walk_data;
  logic [10:0]         list_sa;
  logic [1:0]          list_generation;
  logic [63:0]         list_number;
  logic [7:0]          list_index;
  logic                emit_single;
  logic                emit_walk;
  logic                emit;

  // Build the job of the operation that ends now
  always_comb begin
    in_valid      = cycle0 && (op_packet || op_reassembled || drop_valid);
    in_list       = 1'b1;
    in_dispatch   = 1'b0;
    in_single     = op_packet;
    in_status     = test_no_sa ? STATUS_NO_SA : STATUS_REPLAY;
    in_head       = op_packet ? packet_entry : op_head;
    in_sa         = op_sa;
    in_sequence   = op_sequence;
    in_high       = test_high;
    in_generation = test_generation;
    in_handle     = op_handle;
    in_length     = op_length;
    in_offset     = 13'd0;
    in_ipv6       = op_ipv6;
    in_udp        = op_udp;
    if (op_packet && op_home_bad) begin
      in_status = STATUS_HOME;
    end else if (op_packet || op_reassembled) begin
      in_dispatch = test_pass;
    end else begin
      in_list     = drop_list;
      in_status   = drop_status;
      in_head     = drop_head;
      in_sa       = drop_sa;
      in_handle   = drop_handle;
      in_length   = drop_length;
      in_offset   = drop_offset;
    end
  end

  assign in_job = {in_list, in_dispatch, in_single, in_status, in_head, in_sa, in_sequence, in_high,
                   in_generation, in_handle, in_length, in_offset, in_ipv6, in_udp};

  // Queue jobs that cannot go at once, in order. Six entries keep the test
  // going at one job per round while a datagram of four fragments is walked.
  slice_input_queue #(
    .WIDTH      (JOB_BITS),
    .DEPTH      (JOB_DEPTH),
    .INDEX_BITS (JOB_INDEX)
  ) u_job_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write0     (push),
    .data0      (in_job),
    .write1     (1'b0),
    .data1      ({JOB_BITS{1'b0}}),
    .pop        (take && queue_valid),
    .head_valid (queue_valid),
    .head       (queue_head),
    .count      (queue_count)
  );

  // Leave room for the job in flight and the next one
  assign job_room = queue_count <= (JOB_INDEX + 1)'(JOB_DEPTH - 2);

  assign job       = queue_valid ? queue_head : in_job;
  assign job_valid = queue_valid || in_valid;
  assign {job_list, job_dispatch, job_single, job_status, job_head, job_sa, job_sequence, job_high,
          job_generation, job_handle, job_length, job_offset, job_ipv6, job_udp} = job;

  // Count a captured credit pulse at once. The top buffers two beats, so the
  // credit loop must close within two rounds, with cycles to spare for the merge.
  assign credit_ready = credit_count != 7'd0 || credit_in;

  // Take a job when no list is being sent; a job that arrives now needs a
  // credit in hand whether or not it passed, to keep the test off this path
  assign take = cycle0 && !walking && job_valid && reorder_room &&
                (queue_valid ? (!(job_dispatch && job_single) || credit_ready) : credit_ready);
  assign push = in_valid && !(take && !queue_valid);

  // Pack the reorder entry
  assign holds_sa = job_offset == 13'd0;

  always_comb begin
    alloc_valid = take;
    alloc_entry = '0;
    alloc_entry[63]    = job_list;
    alloc_entry[62]    = job_dispatch;
    alloc_entry[61:58] = job_status;
    if (job_list) begin
      alloc_entry[7:0]   = job_head;
      alloc_entry[18:8]  = job_sa;
      alloc_entry[50:19] = job_sequence;
    end else begin
      alloc_entry[21:0]  = job_handle;
      alloc_entry[37:22] = job_length;
      alloc_entry[50:38] = holds_sa ? {2'b00, job_sa} : job_offset;
      alloc_entry[51]    = holds_sa;
    end
  end

  // Walk the fragment list of a datagram, one beat per round
  assign emit_single = take && job_dispatch && job_single;
  assign emit_walk   = cycle0 && walking && walk_valid && credit_ready;
  assign emit        = emit_single || emit_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking      <= 1'b0;
      walk_pending <= 1'b0;
      walk_reading <= 1'b0;
      walk_valid   <= 1'b0;
    end else begin
      if (take && job_dispatch && !job_single) begin
        walking      <= 1'b1;
        walk_pending <= 1'b1;
      end
      if (emit_walk) begin
        walk_valid <= 1'b0;
        if (walk_data[59]) begin
          walking <= 1'b0;
        end else begin
          walk_pending <= 1'b1;
        end
      end
      if (cycle1 && walk_pending) begin
        walk_pending <= 1'b0;
        walk_reading <= 1'b1;
      end
      if (cycle2 && walk_reading) begin
        walk_reading <= 1'b0;
        walk_valid   <= 1'b1;
      end
    end
  end

  assign walk_read = cycle1 && walk_pending;

  always_ff @(posedge clk) begin
    if (take) begin
      walk_addr       <= job_head;
      list_sa         <= job_sa;
      list_generation <= job_generation;
      list_number     <= {job_high, job_sequence};
      list_index      <= reorder_tail;
      walk_first      <= 1'b1;
    end
    if (emit_walk) begin
      walk_addr  <= walk_data[58:51];
      walk_first <= 1'b0;
    end
    if (cycle2 && walk_reading) begin
      walk_data <= fragment_rdata;
    end
  end

  // Count dispatch credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in    <= dsp_credit;
      credit_count <= credit_count + {6'd0, credit_in} - {6'd0, emit};
    end
  end

  // Load the dispatch port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
    end else begin
      dsp_valid <= emit;
    end
  end

  // Select the beat's fields by the walk flag, which is settled early, and
  // leave the late emit decision on the register's enable alone
  always_ff @(posedge clk) begin
    if (emit) begin
      dsp_data <= '0;
      if (walking) begin
        dsp_data[21:0]    <= walk_data[21:0];
        dsp_data[37:22]   <= walk_data[37:22];
        dsp_data[50:38]   <= walk_data[50:38];
        dsp_data[51]      <= walk_first;
        dsp_data[52]      <= walk_data[59];
        dsp_data[53]      <= walk_data[60];
        dsp_data[54]      <= walk_data[61];
        dsp_data[55]      <= 1'b1;
        dsp_data[66:56]   <= list_sa;
        dsp_data[69:68]   <= list_generation;
        dsp_data[82:72]   <= {slice_id, list_index};
        dsp_data[191:128] <= list_number;
      end else begin
        dsp_data[21:0]    <= job_handle;
        dsp_data[37:22]   <= job_length;
        dsp_data[50:38]   <= 13'd0;
        dsp_data[51]      <= 1'b1;
        dsp_data[52]      <= 1'b1;
        dsp_data[53]      <= job_ipv6;
        dsp_data[54]      <= job_udp;
        dsp_data[55]      <= 1'b0;
        dsp_data[66:56]   <= job_sa;
        dsp_data[69:68]   <= job_generation;
        dsp_data[82:72]   <= {slice_id, reorder_tail};
        dsp_data[191:128] <= {job_high, job_sequence};
      end
    end
  end

endmodule
