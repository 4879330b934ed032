// Reorder buffer and release

module slice_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cycle0,
  input  logic         cycle1,
  input  logic         cycle2,
  input  logic [2:0]   slice_id,

  // Allocation in dispatch order, in cycle 0
  input  logic         alloc_valid,
  input  logic [63:0]  alloc_entry,
  output logic [7:0]   tail,
  output logic         room,

  // Completions
  input  logic         completion_valid,
  input  logic         completion_slot,
  input  logic [47:0]  completion_word,
  output logic         completion_pop,

  // Update of the round after next
  output logic         update_request,
  output logic         update_pass,
  output logic [7:0]   update_row,
  output logic [63:0]  update_number,
  output logic [1:0]   update_generation,
  output logic [7:0]   update_index,
  input  logic         update_done,
  input  logic [7:0]   update_done_index,
  input  logic [1:0]   update_status,

  // Reorder memory
  output logic         reorder_ce,
  output logic         reorder_we,
  output logic [7:0]   reorder_addr,
  output logic [63:0]  reorder_wdata,
  input  logic [63:0]  reorder_rdata,

  // Fragment walk
  output logic         release_read,
  output logic [7:0]   release_addr,
  input  logic [63:0]  fragment_rdata,
  output logic         entry_free,
  output logic [7:0]   entry_free_index,

  // Release port and events
  output logic         rel_valid,
  output logic [79:0]  rel_data,
  input  logic         rel_credit,
  output logic [10:0]  sts_event
);

  // Pointers
  logic [8:0]   tail_pointer;
  logic [8:0]   read_pointer;
  logic [8:0]   head_pointer;
  logic [8:0]   occupancy;

  // Entry flags
  logic [255:0] done;
  logic [1:0]   update_code [256];
  logic         outcome_valid;
  logic [7:0]   outcome_index;
  logic [1:0]   outcome_code;

  // Allocation register
  logic         alloc_write;
  logic [7:0]   alloc_index;
  logic [63:0]  alloc_data;

  // Completion pipeline
  logic         stage1_valid;
  logic [7:0]   stage1_index;
  logic         stage1_pass;
  logic [1:0]   stage1_generation;
  logic [31:0]  stage1_high;
  logic         stage2_valid;
  logic [7:0]   stage2_index;
  logic         stage2_pass;
  logic [1:0]   stage2_generation;
  logic [31:0]  stage2_high;
  logic [63:0]  stage2_entry;

  // Release pipeline
  logic         head_read;
  logic         head_reading;
  logic [7:0]   head_index;
  logic         pending_valid;
  logic [63:0]  pending_entry;
  logic [7:0]   pending_index;
  logic [3:0]   pending_status;
  logic [3:0]   entry_status;
  logic         current_active;
  logic         current_list;
  logic [10:0]  current_sa;
  logic [3:0]   current_status;
  logic [7:0]   current_index;
  logic         start_packet;
  logic         next_read;
  logic         walk_reading;
  logic         walk_valid;
  logic         walk_first;
  logic [63:0]  walk_data;
  logic [7:0]   walk_entry;
  logic         direct_holds_sa;
  logic [6:0]   credit_count;
  logic         credit_in;
  logic         emit;
  logic         emit_last;

  assign tail      = tail_pointer[7:0];
  assign occupancy = tail_pointer - head_pointer;
  assign room      = !occupancy[8];

  // Share the memory by round cycle
  assign completion_pop = completion_slot && completion_valid;
  assign head_read      = cycle0 && !pending_valid && !head_reading && read_pointer != tail_pointer &&
                          done[read_pointer[7:0]];

  always_comb begin
    reorder_ce    = 1'b0;
    reorder_we    = 1'b0;
    reorder_addr  = read_pointer[7:0];
    reorder_wdata = alloc_data;
    if (head_read) begin
      reorder_ce = 1'b1;
    end
    if (cycle1 && alloc_write) begin
      reorder_ce   = 1'b1;
      reorder_we   = 1'b1;
      reorder_addr = alloc_index;
    end
    if (completion_pop) begin
      reorder_ce   = 1'b1;
      reorder_addr = completion_word[7:0];
    end
  end

  // Allocate at the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      alloc_write  <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (cycle0) begin
        alloc_write <= alloc_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_index <= tail_pointer[7:0];
      alloc_data  <= alloc_entry;
    end
  end

  // Mark entries done: drops in the cycle after their allocation, dispatched
  // packets at their update. A head read comes only in cycle 0, so a drop
  // marked in cycle 1 is seen by the same head read as before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (cycle1 && alloc_write && !alloc_data[62]) begin
        done[alloc_index] <= 1'b1;
      end
      if (update_done) begin
        done[update_done_index] <= 1'b1;
      end
      if (emit_last) begin
        done[current_index] <= 1'b0;
      end
    end
  end

  // Write the update outcome a cycle late; its status is read in the cycle
  // after the head read that follows the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= update_done;
    end
  end

  always_ff @(posedge clk) begin
    if (update_done) begin
      outcome_index <= update_done_index;
      outcome_code  <= update_status;
    end
    if (outcome_valid) begin
      update_code[outcome_index] <= outcome_code;
    end
  end

  // Look up the completed entry for the update two rounds later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (cycle2) begin
        stage1_valid <= completion_pop;
      end
      if (cycle0) begin
        stage2_valid <= stage1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completion_pop) begin
      stage1_index      <= completion_word[7:0];
      stage1_pass       <= completion_word[11];
      stage1_generation <= completion_word[13:12];
      stage1_high       <= completion_word[47:16];
    end
    if (cycle0 && stage1_valid) begin
      stage2_index      <= stage1_index;
      stage2_pass       <= stage1_pass;
      stage2_generation <= stage1_generation;
      stage2_high       <= stage1_high;
      stage2_entry      <= reorder_rdata;
    end
  end

  // Ignore a completion whose entry was never dispatched
  assign update_request    = cycle0 && stage2_valid && stage2_entry[63] && stage2_entry[62];
  assign update_pass       = stage2_pass;
  assign update_row        = stage2_entry[15:8];
  assign update_number     = {stage2_high, stage2_entry[50:19]};
  assign update_generation = stage2_generation;
  assign update_index      = stage2_index;

  // Read the head entry once it is done
  always_comb begin
    case (update_code[head_index])
      2'd0:    entry_status = 4'd0;
      2'd1:    entry_status = 4'd1;
      2'd2:    entry_status = 4'd3;
      default: entry_status = 4'd4;
    endcase
    if (!reorder_rdata[62]) begin
      entry_status = reorder_rdata[61:58];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      head_reading  <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (head_read) begin
        read_pointer <= read_pointer + 1'b1;
        head_reading <= 1'b1;
      end
      if (cycle1 && head_reading) begin
        head_reading  <= 1'b0;
        pending_valid <= 1'b1;
      end
      if (start_packet) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      head_index <= read_pointer[7:0];
    end
    if (cycle1 && head_reading) begin
      pending_entry  <= reorder_rdata;
      pending_index  <= head_index;
      pending_status <= entry_status;
    end
  end

  // Start the next packet, or read the next fragment of this one
  assign start_packet    = cycle2 && !current_active && pending_valid;
  assign next_read       = cycle2 && current_active && !walk_valid;
  assign direct_holds_sa = pending_entry[51];

  assign release_read = (start_packet && pending_entry[63]) || next_read;
  assign release_addr = next_read ? walk_data[58:51] : pending_entry[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      walk_reading   <= 1'b0;
      walk_valid     <= 1'b0;
    end else begin
      if (start_packet) begin
        current_active <= 1'b1;
        walk_valid     <= !pending_entry[63];
      end
      if (release_read) begin
        walk_reading <= 1'b1;
      end
      if (cycle0 && walk_reading) begin
        walk_reading <= 1'b0;
        walk_valid   <= 1'b1;
      end
      if (emit) begin
        walk_valid <= 1'b0;
      end
      if (emit_last) begin
        current_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      current_list   <= pending_entry[63];
      current_status <= pending_status;
      current_index  <= pending_index;
      walk_first     <= 1'b1;
      if (pending_entry[63]) begin
        current_sa <= pending_entry[18:8];
      end else begin
        current_sa <= direct_holds_sa ? pending_entry[48:38] : 11'd0;
      end
      walk_data        <= '0;
      walk_data[21:0]  <= pending_entry[21:0];
      walk_data[37:22] <= pending_entry[37:22];
      walk_data[50:38] <= direct_holds_sa ? 13'd0 : pending_entry[50:38];
      walk_data[59]    <= 1'b1;
    end
    if (release_read) begin
      walk_entry <= release_addr;
    end
    if (cycle0 && walk_reading) begin
      walk_data <= fragment_rdata;
    end
    if (emit) begin
      walk_first <= 1'b0;
    end
  end

  // Send one beat per round while a release credit is in hand, counting a
  // captured pulse at once
  assign emit      = cycle1 && walk_valid && (credit_count != 7'd0 || credit_in);
  assign emit_last = emit && (walk_data[59] || !current_list);

  assign entry_free       = emit && current_list;
  assign entry_free_index = walk_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (emit_last) begin
      head_pointer <= head_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credit_count <= '0;
      rel_valid    <= 1'b0;
      sts_event    <= '0;
    end else begin
      credit_in    <= rel_credit;
      credit_count <= credit_count + {6'd0, credit_in} - {6'd0, emit};
      rel_valid    <= emit;
      sts_event    <= '0;
      if (emit_last) begin
        sts_event[current_status] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rel_data <= '0;
      rel_data[21:0]  <= walk_data[21:0];
      rel_data[37:22] <= walk_data[37:22];
      rel_data[50:38] <= walk_data[50:38];
      rel_data[51]    <= walk_first;
      rel_data[52]    <= walk_data[59] || !current_list;
      rel_data[56:53] <= current_status;
      rel_data[67:57] <= current_sa;
      rel_data[70:68] <= slice_id;
      rel_data[79:72] <= current_index;
    end
  end

endmodule
