// Four-lane to two-output arbiter, packet-atomic

module rfe_lane_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      in_valid,
  input  logic [3:0]      in_last,
  input  logic [3:0]      in_start,
  input  logic [3:0][1:0] in_allow,
  input  logic [1:0]      out_ready,
  output logic [1:0]      out_grant,
  output logic [1:0][1:0] out_select,
  output logic [3:0]      in_pop
);

  logic [1:0]      locked;
  logic [1:0][1:0] owner;
  logic [1:0]      pointer;
  logic [3:0]      held;
  logic [3:0]      open_lanes;
  logic            found0;
  logic            found1;
  logic [1:0]      pick0;
  logic [1:0]      pick1;
  logic [1:0]      lane;

  // Mark lanes in the middle of a packet on a locked output
  always_comb begin
    held = 4'b0000;
    for (int o = 0; o < 2; o++) begin
      if (locked[o]) begin
        held[owner[o]] = 1'b1;
      end
    end
  end

  // A lane may start a packet only when in_start allows it
  assign open_lanes = in_valid & in_start & ~held;

  // Pick round-robin from the pointer, output 0 first, output 1 among the rest
  always_comb begin
    found0 = 1'b0;
    found1 = 1'b0;
    pick0 = 2'd0;
    pick1 = 2'd0;
    for (int k = 0; k < 4; k++) begin
      lane = pointer + 2'(k);
      if (!found0 && open_lanes[lane] && in_allow[lane][0]) begin
        found0 = 1'b1;
        pick0 = lane;
      end
    end
    for (int k = 0; k < 4; k++) begin
      lane = pointer + 2'(k);
      if (!found1 && open_lanes[lane] && in_allow[lane][1]) begin
        if (!(found0 && out_ready[0] && !locked[0] && lane == pick0)) begin
          found1 = 1'b1;
          pick1 = lane;
        end
      end
    end
  end

  // Grant a locked output only to its own lane
  always_comb begin
    if (locked[0]) begin
      out_grant[0] = out_ready[0] && in_valid[owner[0]];
      out_select[0] = owner[0];
    end else begin
      out_grant[0] = out_ready[0] && found0;
      out_select[0] = pick0;
    end
    if (locked[1]) begin
      out_grant[1] = out_ready[1] && in_valid[owner[1]];
      out_select[1] = owner[1];
    end else begin
      out_grant[1] = out_ready[1] && found1;
      out_select[1] = pick1;
    end
  end

  // Pop the granted lanes
  always_comb begin
    in_pop = 4'b0000;
    for (int o = 0; o < 2; o++) begin
      if (out_grant[o]) begin
        in_pop[out_select[o]] = 1'b1;
      end
    end
  end

  // Hold the lock until the last beat, move the pointer past a new pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 2'b00;
      owner <= '0;
      pointer <= 2'd0;
    end else begin
      for (int o = 0; o < 2; o++) begin
        if (out_grant[o]) begin
          locked[o] <= !in_last[out_select[o]];
          owner[o] <= out_select[o];
        end
      end
      if (out_grant[1] && !locked[1]) begin
        pointer <= pick1 + 2'd1;
      end else if (out_grant[0] && !locked[0]) begin
        pointer <= pick0 + 2'd1;
      end
    end
  end

endmodule
