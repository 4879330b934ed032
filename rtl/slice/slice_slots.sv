// Slot plan, sweep, SA command and ageing schedule

module slice_slots #(
  parameter int AGE_WAIT = 8,
  parameter int SA_WAIT  = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Sweep and round
  output logic        sweeping,
  output logic [7:0]  sweep_row,
  output logic        running,
  output logic        cycle0,
  output logic        cycle1,
  output logic        cycle2,

  // Settings
  input  logic [15:0] age_interval,

  // SA command port
  input  logic        command_request,
  input  logic        command_write_in,
  input  logic [7:0]  command_row_in,
  input  logic [63:0] command_data_in,
  output logic        command_round,
  output logic        command_write,
  output logic [7:0]  command_row,
  output logic [63:0] command_data,

  // Work waiting
  input  logic        input_valid,
  input  logic        input_fragment,
  input  logic        reentry_valid,
  input  logic [1:0]  reentry_count,
  input  logic        completion_valid,
  input  logic        job_room,
  input  logic        entry_room,
  output logic        completion_slot,

  // Ageing sweep
  output logic [7:0]  age_pointer,
  input  logic        age_pointer_live,
  output logic [7:0]  age_row,

  // Operation of the next round
  output logic        select_packet,
  output logic        select_fragment,
  output logic        select_reassembled,
  output logic        select_age
);

  logic [8:0]  sweep_count;
  logic [1:0]  phase;
  logic        command_pending;
  logic        command_granted;
  logic        command_next;
  logic [2:0]  command_wait;
  logic        command_grant;
  logic        queues_idle;
  logic [15:0] age_timer;
  logic [15:0] age_limit;
  logic        age_request;
  logic [3:0]  age_wait;
  logic        age_forced;
  logic        age_step;
  logic        last_fragment;
  logic        fragment_room;
  logic [2:0]  reentry_load;

  // Sweep every row once after reset, then start the rounds
  assign running   = sweep_count[8];
  assign sweeping  = ~sweep_count[8];
  assign sweep_row = sweep_count[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      phase       <= 2'd0;
    end else begin
      if (!running) begin
        sweep_count <= sweep_count + 1'b1;
      end
      if (running) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      end
    end
  end

  assign cycle0 = running && phase == 2'd0;
  assign cycle1 = running && phase == 2'd1;
  assign cycle2 = running && phase == 2'd2;

  // Hold the SA command until its round has ended
  always_ff @(posedge clk) begin
    if (command_request && !command_pending) begin
      command_write <= command_write_in;
      command_row   <= command_row_in;
      command_data  <= command_data_in;
    end
  end

  // Grant the round after next, when the queues are idle or the wait is over
  assign queues_idle   = !input_valid && !reentry_valid && !completion_valid;
  assign command_grant = cycle2 && command_pending && !command_granted &&
                         (queues_idle || command_wait == 3'(SA_WAIT));
  assign completion_slot = cycle2 && !command_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_granted <= 1'b0;
      command_next    <= 1'b0;
      command_round   <= 1'b0;
      command_wait    <= '0;
    end else begin
      if (command_request && !command_pending) begin
        command_pending <= 1'b1;
        command_wait    <= '0;
      end
      if (cycle2) begin
        command_round <= command_next;
        command_next  <= command_grant;
        if (command_grant) begin
          command_granted <= 1'b1;
        end else if (command_pending && !command_granted && command_wait != 3'(SA_WAIT)) begin
          command_wait <= command_wait + 1'b1;
        end
        if (command_round) begin
          command_pending <= 1'b0;
          command_granted <= 1'b0;
        end
      end
    end
  end

  // Step the ageing pointer once per interval while no visit waits
  assign age_limit = (age_interval == 16'd0) ? 16'd0 : age_interval - 1'b1;
  assign age_step  = running && !age_request && age_timer >= age_limit;
  assign age_forced = age_wait == 4'(AGE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_timer   <= '0;
      age_pointer <= '0;
      age_request <= 1'b0;
      age_wait    <= '0;
    end else begin
      if (age_step) begin
        age_timer   <= '0;
        age_pointer <= age_pointer + 1'b1;
        age_request <= age_pointer_live;
        age_wait    <= '0;
      end else if (running && age_timer < age_limit) begin
        age_timer <= age_timer + 1'b1;
      end
      if (select_age) begin
        age_request <= 1'b0;
      end else if (cycle0 && age_request && !age_forced) begin
        age_wait <= age_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (age_step) begin
      age_row <= age_pointer;
    end
  end

  // Leave room in the re-entry queue for the fragment still in flight
  assign reentry_load  = {1'b0, reentry_count} + {2'b00, last_fragment};
  assign fragment_room = reentry_load <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fragment <= 1'b0;
    end else if (cycle0) begin
      last_fragment <= select_fragment;
    end
  end

  // Choose the operation of the round
  always_comb begin
    select_packet      = 1'b0;
    select_fragment    = 1'b0;
    select_reassembled = 1'b0;
    select_age         = 1'b0;
    if (cycle0 && job_room) begin
      if (age_request && age_forced) begin
        select_age = 1'b1;
      end else if (reentry_valid && !command_round) begin
        select_reassembled = 1'b1;
      end else if (input_valid && !input_fragment && !command_round && entry_room) begin
        select_packet = 1'b1;
      end else if (input_valid && input_fragment && fragment_room) begin
        select_fragment = 1'b1;
      end else if (age_request) begin
        select_age = 1'b1;
      end
    end
  end

endmodule
