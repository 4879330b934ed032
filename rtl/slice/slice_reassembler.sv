// Fragment reassembly and ageing

module slice_reassembler #(
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cycle0,
  input  logic                cycle1,
  input  logic                cycle2,
  input  logic [2:0]          slice_id,

  // Lookup at selection
  input  logic [TAG_BITS-1:0] head_tag,
  input  logic                select_lookup,

  // Operation of the round
  input  logic                op_packet,
  input  logic                op_fragment,
  input  logic                op_age,
  input  logic [7:0]          op_row,
  input  logic [21:0]         op_handle,
  input  logic [15:0]         op_length,
  input  logic [12:0]         op_offset,
  input  logic [16:0]         op_end,
  input  logic                op_more,
  input  logic                op_ipv6,
  input  logic                op_udp,
  input  logic [31:0]         op_frag_id,
  input  logic [11:0]         op_tunnel,
  input  logic [10:0]         op_sa,
  input  logic [31:0]         op_sequence,
  input  logic [TAG_BITS-1:0] op_tag,

  // Fragment entries
  output logic                entry_room,
  output logic [7:0]          packet_entry,
  input  logic                entry_free,
  input  logic [7:0]          entry_free_index,

  // Ageing pointer
  input  logic [7:0]          age_pointer,
  output logic                age_pointer_live,

  // Drop jobs, in cycle 0
  output logic                job_valid,
  output logic                job_list,
  output logic [3:0]          job_status,
  output logic [7:0]          job_head,
  output logic [10:0]         job_sa,
  output logic [21:0]         job_handle,
  output logic [15:0]         job_length,
  output logic [12:0]         job_offset,

  // Completed datagrams
  input  logic                reentry_pop,
  output logic                reentry_valid,
  output logic [1:0]          reentry_count,
  output logic [7:0]          reentry_head,
  output logic [7:0]          reentry_row,
  output logic [31:0]         reentry_sequence,

  // Memories
  output logic                context_ce,
  output logic                context_we,
  output logic [7:0]          context_addr,
  output logic [127:0]        context_wdata,
  input  logic [127:0]        context_rdata,
  output logic                fragment_we,
  output logic [7:0]          fragment_addr,
  output logic [63:0]         fragment_wdata
);

  localparam logic [3:0] STATUS_HOME      = 4'd6;
  localparam logic [3:0] STATUS_TIMEOUT   = 4'd7;
  localparam logic [3:0] STATUS_OVERLAP   = 4'd8;
  localparam logic [3:0] STATUS_FRAG_FULL = 4'd9;
  localparam logic [8:0] FRAGMENT_RESERVE = 9'd32;
  localparam logic [3:0] STATUS_CTX_FULL  = 4'd10;

  // Context tags and row flags
  logic [255:0]          row_valid;
  logic [TAG_BITS-1:0]   row_tag [256];
  logic [255:0]          row_stale;
  logic [255:0]          row_first;
  logic [255:0]          row_match;
  logic                  lookup_hit;
  logic [7:0]            lookup_row;
  logic                  free_row_found;
  logic [7:0]            free_row_index;
  logic                  free_row_any;
  logic [7:0]            free_row;

  // Fragment entries
  logic [255:0]          entry_idle;
  logic [8:0]            entry_count;
  logic                  free_entry_found;
  logic [7:0]            free_entry_index;
  logic                  free_entry_any;
  logic [7:0]            free_entry;

  // Lookup pipeline
  logic                  hit;
  logic [7:0]            hit_row;
  logic                  cancel;
  logic                  forward;
  logic                  context_read;
  logic [127:0]          context_data;
  logic [15:0]           start_mix;
  logic [15:0]           end_mix;
  logic [15:0]           start_hash;
  logic [15:0]           end_hash;

  // Previous decision
  logic                  previous_open;
  logic                  previous_free;
  logic [7:0]            previous_row;
  logic [TAG_BITS-1:0]   previous_tag;
  logic [127:0]          previous_data;

  // Decision
  logic                  live;
  logic [7:0]            row;
  logic [127:0]          base;
  logic                  base_first;
  logic [31:0]           key;
  logic                  first_fragment;
  logic                  home_bad;
  logic                  clash;
  logic                  no_row;
  logic                  no_entry;
  logic                  add;
  logic [16:0]           sum_next;
  logic [15:0]           length_next;
  logic                  length_known;
  logic [15:0]           signature_sum;
  logic [15:0]           signature_next;
  logic                  signature_zero;
  logic                  first_next;
  logic [7:0]            sa_row_next;
  logic [31:0]           sequence_next;
  logic                  overlap;
  logic                  complete;
  logic                  open;
  logic [7:0]            target_row;
  logic [127:0]          row_data;
  logic                  age_live;
  logic                  timeout;
  logic                  reentry_push;

  // Mix a byte position into 16 bits
  function automatic logic [15:0] mix_first(input logic [15:0] position);
    logic [15:0] folded;
    logic [15:0] product;
    folded  = position ^ (position >> 8);
    product = folded * 16'h9E37;
    return product ^ (product >> 7);
  endfunction

  function automatic logic [15:0] mix_second(input logic [15:0] mixed);
    logic [15:0] product;
    product = mixed * 16'h2A6B;
    return product ^ (product >> 8);
  endfunction

  // Compare the head's tag with every live context
  always_comb begin
    lookup_row = 8'd0;
    for (int i = 0; i < 256; i++) begin
      row_match[i] = row_valid[i] && row_tag[i] == head_tag;
      if (row_match[i]) begin
        lookup_row = lookup_row | 8'(i);
      end
    end
  end

  assign lookup_hit = |row_match;

  // Find the lowest free context row and fragment entry, one cycle late
  slice_lowest_set u_free_row (
    .bits  (~row_valid),
    .found (free_row_found),
    .index (free_row_index)
  );

  slice_lowest_set u_free_entry (
    .bits  (entry_idle),
    .found (free_entry_found),
    .index (free_entry_index)
  );

  always_ff @(posedge clk) begin
    free_row         <= free_row_index;
    free_entry       <= free_entry_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_row_any   <= 1'b0;
      free_entry_any <= 1'b0;
    end else begin
      free_row_any   <= free_row_found;
      free_entry_any <= free_entry_found;
    end
  end

  // Keep one entry in hand for the decision that may be in flight
  assign entry_room   = entry_count >= 9'd2;
  assign packet_entry = free_entry;

  // Register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (cycle0) begin
      hit <= select_lookup && lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle0) begin
      hit_row <= lookup_row;
    end
  end

  // Correct the lookup for the decision taken in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel  <= 1'b0;
      forward <= 1'b0;
    end else if (cycle1) begin
      cancel  <= op_fragment && hit && previous_free && previous_row == hit_row;
      forward <= op_fragment && !hit && previous_open && previous_tag == op_tag;
    end
  end

  // Read the context row
  assign context_read = cycle1 && ((op_fragment && hit) || op_age);

  always_comb begin
    context_ce    = context_read;
    context_we    = 1'b0;
    context_addr  = op_age ? op_row : hit_row;
    context_wdata = row_data;
    // Write back on every added fragment, so that the outcome stays off the
    // memory pins; a row that the decision frees is written but never read
    if (cycle0 && add) begin
      context_ce   = 1'b1;
      context_we   = 1'b1;
      context_addr = target_row;
    end
  end

  // Register the row that the decision starts from: the row read, the row
  // that the previous decision wrote, or an empty row for a miss
  always_ff @(posedge clk) begin
    if (cycle2) begin
      live         <= (hit && !cancel) || forward;
      row          <= forward ? previous_row : hit_row;
      base_first   <= ((hit && !cancel) || forward) && row_first[forward ? previous_row : hit_row];
      if (op_age || (hit && !cancel)) begin
        context_data <= context_rdata;
      end else if (forward) begin
        context_data <= previous_data;
      end else begin
        context_data <= '0;
      end
    end
  end

  // Hash the fragment's start and end
  always_ff @(posedge clk) begin
    if (cycle1 && op_fragment) begin
      start_mix <= mix_first({op_offset, 3'b000});
      end_mix   <= mix_first(op_end[15:0]);
    end
    if (cycle2 && op_fragment) begin
      start_hash <= mix_second(start_mix);
      end_hash   <= mix_second(end_mix);
    end
  end

  // Decide the fragment
  assign key            = {op_tunnel, op_frag_id[31:12]};
  assign base           = context_data;
  assign first_fragment = op_offset == 13'd0;
  assign home_bad       = first_fragment && op_sa[10:8] != slice_id;
  assign clash          = live && base[31:0] != key;
  assign no_row         = !live && !free_row_any;
  // Keep entries for packets in flight, so open fragments never hold a packet back
  assign no_entry       = !free_entry_any || entry_count <= FRAGMENT_RESERVE;
  assign add            = op_fragment && !home_bad && !clash && !no_row && !no_entry;

  assign sum_next       = {1'b0, base[47:32]} + {1'b0, op_length};
  assign length_next    = op_more ? base[63:48] : op_end[15:0];
  assign length_known   = length_next != 16'd0;
  assign signature_sum  = base[79:64] + start_hash;
  assign signature_next = op_more ? signature_sum - end_hash : signature_sum;
  // Test the new signature for zero without its last subtraction, which is off the decision's path
  assign signature_zero = signature_sum == (op_more ? end_hash : 16'd0);
  assign first_next     = base_first || first_fragment;
  assign sa_row_next    = base_first ? base[95:88] : op_sa[7:0];
  assign sequence_next  = base_first ? base[127:96] : op_sequence;

  always_comb begin
    overlap = 1'b0;
    if (!op_more && base[63:48] != 16'd0) begin
      overlap = 1'b1;
    end
    if (op_end[16] || sum_next[16]) begin
      overlap = 1'b1;
    end
    if (length_known && (sum_next[15:0] > length_next || op_end[15:0] > length_next)) begin
      overlap = 1'b1;
    end
    if (length_known && sum_next[15:0] == length_next && (!signature_zero || !first_next)) begin
      overlap = 1'b1;
    end
  end

  assign complete   = !overlap && length_known && sum_next[15:0] == length_next;
  assign open       = cycle0 && add && !overlap && !complete;
  assign target_row = live ? row : free_row;
  assign row_data   = {sequence_next, sa_row_next, free_entry, signature_next, length_next, sum_next[15:0], key};

  // Decide the ageing visit
  assign age_live = row_valid[op_row];
  assign timeout  = op_age && age_live && row_stale[op_row];

  // Write the new fragment entry
  always_comb begin
    fragment_we    = cycle0 && (op_packet || add);
    fragment_addr  = free_entry;
    fragment_wdata = '0;
    fragment_wdata[21:0]  = op_handle;
    fragment_wdata[37:22] = op_length;
    fragment_wdata[50:38] = op_packet ? 13'd0 : op_offset;
    fragment_wdata[58:51] = base[87:80];
    fragment_wdata[59]    = op_packet || !live;
    fragment_wdata[60]    = op_ipv6;
    fragment_wdata[61]    = op_udp;
  end

  // Release a rejected fragment, an overlap or a timeout
  always_comb begin
    job_valid  = 1'b0;
    job_list   = 1'b1;
    job_status = STATUS_OVERLAP;
    job_head   = free_entry;
    job_sa     = first_next ? {slice_id, sa_row_next} : 11'd0;
    job_handle = op_handle;
    job_length = op_length;
    job_offset = op_offset;
    if (cycle0 && op_fragment && !add) begin
      job_valid = 1'b1;
      job_list  = 1'b0;
      job_sa    = first_fragment ? op_sa : 11'd0;
      if (home_bad) begin
        job_status = STATUS_HOME;
      end else if (clash || no_row) begin
        job_status = STATUS_CTX_FULL;
      end else begin
        job_status = STATUS_FRAG_FULL;
      end
    end else if (cycle0 && add && overlap) begin
      job_valid = 1'b1;
    end else if (cycle0 && timeout) begin
      job_valid  = 1'b1;
      job_status = STATUS_TIMEOUT;
      job_head   = context_data[87:80];
      job_sa     = row_first[op_row] ? {slice_id, context_data[95:88]} : 11'd0;
    end
  end

  // Update the context tags and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (cycle0) begin
      if (open && !live) begin
        row_valid[target_row] <= 1'b1;
      end
      if (add && live && (overlap || complete)) begin
        row_valid[row] <= 1'b0;
      end
      if (timeout) begin
        row_valid[op_row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle0 && open) begin
      row_tag[target_row]   <= op_tag;
      row_first[target_row] <= first_next;
      row_stale[target_row] <= 1'b0;
    end
    if (cycle0 && op_age && age_live && !timeout) begin
      row_stale[op_row] <= 1'b1;
    end
  end

  // Remember this decision for the lookup taken in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_open <= 1'b0;
      previous_free <= 1'b0;
    end else if (cycle0) begin
      previous_open <= open && !live;
      previous_free <= (add && live && (overlap || complete)) || timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle0) begin
      previous_row  <= op_age ? op_row : target_row;
      previous_tag  <= op_tag;
      previous_data <= row_data;
    end
  end

  // Track the free fragment entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_idle  <= '1;
      entry_count <= 9'd256;
    end else begin
      if (fragment_we) begin
        entry_idle[free_entry] <= 1'b0;
      end
      if (entry_free) begin
        entry_idle[entry_free_index] <= 1'b1;
      end
      entry_count <= entry_count - {8'd0, fragment_we} + {8'd0, entry_free};
    end
  end

  // Queue completed datagrams for their test
  assign reentry_push = cycle0 && add && complete;

  logic [47:0] reentry_head_data;

  slice_input_queue #(
    .WIDTH      (48),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_reentry (
    .clk        (clk),
    .rst_n      (rst_n),
    .write0     (reentry_push),
    .data0      ({sequence_next, sa_row_next, free_entry}),
    .write1     (1'b0),
    .data1      (48'd0),
    .pop        (reentry_pop),
    .head_valid (reentry_valid),
    .head       (reentry_head_data),
    .count      (reentry_count)
  );

  assign reentry_head     = reentry_head_data[7:0];
  assign reentry_row      = reentry_head_data[15:8];
  assign reentry_sequence = reentry_head_data[47:16];

  // Report whether the row under the ageing pointer is live
  assign age_pointer_live = row_valid[age_pointer];

endmodule
