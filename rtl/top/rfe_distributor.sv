// Distributor: steering, slice credits and row buses

module rfe_distributor (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             head_valid,
  input  logic [1:0][143:0]      head_data,
  input  logic [1:0][2:0]        head_slice,
  output logic [1:0]             head_pop,
  output logic [1:0][1:0][3:0]   row_valid,
  output logic [1:0][1:0][143:0] row_data,
  input  logic [7:0]             slice_credit
);

  logic [7:0]            credit_in;
  logic [7:0]            has_one;
  logic [7:0]            has_two;
  logic [7:0][1:0]       take;
  logic                  same;
  logic                  contested;
  logic                  favor_one;
  logic [1:0]            grant;
  logic [1:0][7:0]       steer_valid;
  logic [1:0][143:0]     steer_data;

  // Capture the slices' credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 8'h00;
    end else begin
      credit_in <= slice_credit;
    end
  end

  // Grant each stream a credit of its slice; both go when the slice has two
  assign same = head_valid[0] && head_valid[1] && (head_slice[0] == head_slice[1]);
  assign contested = same && !has_two[head_slice[0]] && has_one[head_slice[0]];

  always_comb begin
    if (same) begin
      grant[0] = has_two[head_slice[0]] || (has_one[head_slice[0]] && !favor_one);
      grant[1] = has_two[head_slice[0]] || (has_one[head_slice[0]] && favor_one);
    end else begin
      grant[0] = head_valid[0] && has_one[head_slice[0]];
      grant[1] = head_valid[1] && has_one[head_slice[1]];
    end
  end

  assign head_pop = grant;

  // Alternate the stream that wins a single contested credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_one <= 1'b0;
    end else if (contested) begin
      favor_one <= !favor_one;
    end
  end

  // Credit counter per slice input queue
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take[s] = 2'(grant[0] && (head_slice[0] == 3'(s))) + 2'(grant[1] && (head_slice[1] == 3'(s)));
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_credit
    rfe_credit_counter #(
      .WIDTH (5)
    ) u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .take    (take[s]),
      .give    (credit_in[s]),
      .has_one (has_one[s]),
      .has_two (has_two[s])
    );
  end

  // Steer register: ingress i drives lane i, valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        steer_valid[i] <= grant[i] ? (8'h01 << head_slice[i]) : 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (grant[i]) begin
        steer_data[i] <= head_data[i];
      end
    end
  end

  // Repeater register of each row bus, which drives the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 2; i++) begin
          row_valid[r][i] <= steer_valid[i][4 * r +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 2; i++) begin
        if (steer_valid[i][4 * r +: 4] != 4'h0) begin
          row_data[r][i] <= steer_data[i];
        end
      end
    end
  end

endmodule
