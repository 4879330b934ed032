// Completion queues, steering by tag and row buses

module rfe_completion_return (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,
  input  logic [1:0]            port_valid,
  input  logic [1:0][63:0]      port_data,
  output logic [1:0]            port_credit,
  output logic [1:0][1:0][3:0]  row_valid,
  output logic [1:0][1:0][47:0] row_data,
  input  logic [7:0]            slice_credit
);

  localparam int DEPTH = 8;

  logic [1:0]                  in_valid;
  logic [1:0][47:0]            in_data;
  logic [1:0][DEPTH-1:0][47:0] entry;
  logic [1:0][2:0]             write_pointer;
  logic [1:0][2:0]             read_pointer;
  logic [1:0][3:0]             count;
  logic [1:0]                  head_valid;
  logic [1:0][47:0]            head_data;
  logic [1:0][2:0]             head_slice;
  logic [7:0]                  credit_in;
  logic [7:0]                  has_one;
  logic [7:0]                  has_two;
  logic [7:0][1:0]             take;
  logic                        same;
  logic                        contested;
  logic                        favor_one;
  logic [1:0]                  grant;
  logic [1:0][7:0]             steer_valid;
  logic [1:0][47:0]            steer_data;

  // Capture the ports; completions are ignored until the core is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        in_valid[p] <= port_valid[p] && core_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_valid[p]) begin
        in_data[p] <= port_data[p][47:0];
      end
    end
  end

  // Completion queue of each port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (in_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 3'd1;
        end
        if (grant[p]) begin
          read_pointer[p] <= read_pointer[p] + 3'd1;
        end
        count[p] <= count[p] + 4'(in_valid[p]) - 4'(grant[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (in_valid[p]) begin
        entry[p][write_pointer[p]] <= in_data[p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign head_valid[p] = count[p] != 4'd0;
    assign head_data[p] = entry[p][read_pointer[p]];
    assign head_slice[p] = head_data[p][10:8];

    rfe_credit_return #(
      .DEPTH (DEPTH)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (core_ready),
      .free   (grant[p]),
      .credit (port_credit[p])
    );
  end

  // Capture the slices' credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 8'h00;
    end else begin
      credit_in <= slice_credit;
    end
  end

  // Grant each queue head a credit of its slice; both go when the slice has two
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

  // Alternate the port that wins a single contested credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_one <= 1'b0;
    end else if (contested) begin
      favor_one <= !favor_one;
    end
  end

  // Credit counter per slice completion queue
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take[s] = 2'(grant[0] && (head_slice[0] == 3'(s))) + 2'(grant[1] && (head_slice[1] == 3'(s)));
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_credit
    rfe_credit_counter #(
      .WIDTH (4)
    ) u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .take    (take[s]),
      .give    (credit_in[s]),
      .has_one (has_one[s]),
      .has_two (has_two[s])
    );
  end

  // Steer register: port p drives lane p, valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        steer_valid[p] <= grant[p] ? (8'h01 << head_slice[p]) : 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (grant[p]) begin
        steer_data[p] <= head_data[p];
      end
    end
  end

  // Repeater register of each row bus, which drives the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          row_valid[r][p] <= steer_valid[p][4 * r +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        if (steer_valid[p][4 * r +: 4] != 4'h0) begin
          row_data[r][p] <= steer_data[p];
        end
      end
    end
  end

endmodule
