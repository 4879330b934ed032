// APB registers and the crossing to the core clock

module rfe_apb_regs (
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_reset_core_n,
  output logic [97:0]          hash_key,
  output logic [1:0][15:0]     row_age_interval,
  output logic [7:0]           dsp_credits,
  output logic                 core_ready,
  output logic [7:0]           slice_ready,
  input  logic [7:0]           slice_sts_ready,
  input  logic [7:0][10:0]     slice_sts_event,
  output logic [7:0]           slice_sa_req,
  output logic [1:0]           row_sa_write,
  output logic [1:0][7:0]      row_sa_row,
  output logic [1:0][63:0]     row_sa_wdata,
  input  logic [7:0]           slice_sa_ack,
  input  logic [7:0][63:0]     slice_sa_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5246_4501;
  localparam int EVENTS = 11;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_FINISH,
    APB_CORE,
    APB_RELOAD
  } apb_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_COUNT,
    CORE_TOTAL,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // APB side
  apb_state_t  apb_state;
  logic [97:0] key_reg;
  logic [15:0] age_reg;
  logic [7:0]  credit_reg;
  logic [10:0] sa_number;
  logic        sa_write_reg;
  logic [63:0] sa_data;
  logic        sa_done;
  logic [63:0] sa_result;
  logic [3:0]  count_index;
  logic        req_settings;
  logic        req_sa;
  logic        req_count;
  logic        ack_sync;
  logic        busy_sync;
  logic        core_free;
  logic        reload_sync;
  logic        pready_q;
  logic        local_write;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_value;
  logic        apply_hit;
  logic        sa_start_hit;
  logic        count_hit;
  logic        core_access;

  // Core side
  core_state_t            core_state;
  logic                   req_settings_sync;
  logic                   req_sa_sync;
  logic                   req_count_sync;
  logic                   ack;
  logic                   busy;
  logic                   apb_ready;
  logic                   reload;
  logic                   settings_valid;
  logic                   slices_done;
  logic [1:0]             row_ready;
  logic [63:0]            response;
  logic [15:0]            age_interval;
  logic [2:0]             sa_target;
  logic                   sa_write;
  logic [7:0]             sa_row;
  logic [63:0]            sa_wdata;
  logic [7:0]             sa_request;
  logic [3:0]             count_select;
  logic [1:0]             count_carry;
  logic [7:0]             sa_ack_in;
  logic [7:0][63:0]       sa_rdata_in;
  logic [1:0]             row_ack;
  logic [1:0][63:0]       row_rdata_next;
  logic [1:0][63:0]       row_rdata;
  logic [7:0][EVENTS-1:0] event_in;
  logic [1:0][EVENTS-1:0][2:0] row_total;
  logic [1:0][EVENTS-1:0][2:0] row_events;
  logic [EVENTS-1:0][3:0] event_total;
  logic [EVENTS-1:0][3:0] event_sum;
  logic [EVENTS-1:0][7:0] counter_low;
  logic [EVENTS-1:0]      low_carry;
  logic [EVENTS-1:0][7:0] counter_middle;
  logic [EVENTS-1:0]      middle_carry;
  logic [EVENTS-1:0][15:0] counter_high;
  logic [33:0]            count_value;

  // Synchronizers of the handshake
  rfe_sync2 u_req_settings_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_settings),
    .q     (req_settings_sync)
  );

  rfe_sync2 u_req_sa_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_sa),
    .q     (req_sa_sync)
  );

  rfe_sync2 u_req_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_count),
    .q     (req_count_sync)
  );

  rfe_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // The core's busy level reads busy while the APB side is in reset and
  // until the core's true level has crossed, so that after an APB reset no
  // request is raised while the core still serves the abandoned one
  rfe_sync2_busy u_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (busy),
    .q     (busy_sync)
  );

  rfe_sync2 u_reload_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (reload),
    .q     (reload_sync)
  );

  // Decode the address
  assign word = apb_paddr[11:2];

  always_comb begin
    mapped = 1'b1;
    read_value = 32'h0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h004: read_value = key_reg[31:0];
      10'h005: read_value = key_reg[63:32];
      10'h006: read_value = key_reg[95:64];
      10'h007: read_value = {30'h0, key_reg[97:96]};
      10'h008: read_value = {16'h0, age_reg};
      10'h009: read_value = {24'h0, credit_reg};
      10'h00A: read_value = 32'h0;
      10'h00C: read_value = {15'h0, sa_write_reg, 5'h0, sa_number};
      10'h00D: read_value = sa_data[31:0];
      10'h00E: read_value = sa_data[63:32];
      10'h00F: read_value = {31'h0, sa_done};
      10'h010: read_value = sa_result[31:0];
      10'h011: read_value = sa_result[63:32];
      default: mapped = (word >= 10'h040) && (word <= 10'h04A);
    endcase
  end

  assign apply_hit = apb_pwrite && (word == 10'h00A) && apb_pwdata[0];
  assign sa_start_hit = apb_pwrite && (word == 10'h00C) && apb_pwdata[31];
  assign count_hit = !apb_pwrite && (word >= 10'h040) && (word <= 10'h04A);
  assign core_access = apply_hit || sa_start_hit || count_hit;

  // A request is raised only while the core is idle and has dropped its
  // acknowledge, so that each acknowledge answers the request that raised it
  assign core_free = !ack_sync && !busy_sync;

  // APB outputs come from flip-flops; pready is also held low in reset
  assign apb_pready = pready_q && presetn;

  // APB access sequence and handshake requests
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_state <= APB_IDLE;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0;
      local_write <= 1'b0;
      req_settings <= 1'b0;
      req_sa <= 1'b0;
      req_count <= 1'b0;
      count_index <= 4'h0;
      sa_number <= 11'h0;
      sa_write_reg <= 1'b0;
      sa_done <= 1'b0;
      sa_result <= 64'h0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (reload_sync && core_free) begin
            req_settings <= 1'b1;
            apb_state <= APB_RELOAD;
          end else if (apb_psel && core_access) begin
            if (core_free) begin
              apb_pslverr <= 1'b0;
              apb_prdata <= 32'h0;
              apb_state <= APB_CORE;
              if (apply_hit) begin
                req_settings <= 1'b1;
              end
              if (sa_start_hit) begin
                req_sa <= 1'b1;
                sa_number <= apb_pwdata[10:0];
                sa_write_reg <= apb_pwdata[16];
                sa_done <= 1'b0;
              end
              if (count_hit) begin
                req_count <= 1'b1;
                count_index <= 4'(word - 10'h040);
              end
            end
          end else if (apb_psel) begin
            apb_pslverr <= !mapped;
            apb_prdata <= apb_pwrite ? 32'h0 : read_value;
            local_write <= apb_pwrite && mapped;
            pready_q <= 1'b1;
            apb_state <= APB_FINISH;
          end
        end

        APB_CORE: begin
          if (ack_sync) begin
            req_settings <= 1'b0;
            req_sa <= 1'b0;
            req_count <= 1'b0;
            if (req_sa) begin
              sa_done <= 1'b1;
              if (!sa_write_reg) begin
                sa_result <= response;
              end
            end
            if (req_count) begin
              apb_prdata <= response[31:0];
            end
            local_write <= 1'b0;
            pready_q <= 1'b1;
            apb_state <= APB_FINISH;
          end
        end

        APB_RELOAD: begin
          if (ack_sync) begin
            req_settings <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end

        default: begin
          if (apb_psel && apb_penable) begin
            if (local_write && (word == 10'h00C)) begin
              sa_number <= apb_pwdata[10:0];
              sa_write_reg <= apb_pwdata[16];
            end
            pready_q <= 1'b0;
            local_write <= 1'b0;
            apb_state <= APB_IDLE;
          end else if (!apb_psel) begin
            pready_q <= 1'b0;
            local_write <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Write the local registers as the access completes
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      key_reg <= '0;
      age_reg <= 16'h0100;
      credit_reg <= 8'd16;
      sa_data <= 64'h0;
    end else if ((apb_state == APB_FINISH) && local_write && apb_psel && apb_penable) begin
      case (word)
        10'h004: key_reg[31:0] <= apb_pwdata;
        10'h005: key_reg[63:32] <= apb_pwdata;
        10'h006: key_reg[95:64] <= apb_pwdata;
        10'h007: key_reg[97:96] <= apb_pwdata[1:0];
        10'h008: age_reg <= apb_pwdata[15:0];
        10'h009: credit_reg <= apb_pwdata[7:0];
        10'h00D: sa_data[31:0] <= apb_pwdata;
        10'h00E: sa_data[63:32] <= apb_pwdata;
        default: begin
        end
      endcase
    end
  end

  // Capture the slice status pins beside each slice, then gather them per
  // row, so that no path crosses the die with logic on it. The captures
  // have no reset: they take the slices' outputs in every cycle, the slices
  // (reset in the same cycle as this block) drive them low while in reset,
  // so the captures are low a cycle later until the reset ends, and every
  // register after them is reset. A reset term here took this block's reset
  // copy from its corner to all eight slices' pins in one cycle.
  always_ff @(posedge clk) begin
    slice_ready <= slice_sts_ready;
    event_in <= slice_sts_event;
    sa_ack_in <= slice_sa_ack;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_done <= 1'b0;
      core_ready <= 1'b0;
      row_ack <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        row_ack[r] <= |sa_ack_in[4 * r +: 4];
      end
      slices_done <= &row_ready;
      core_ready <= slices_done && settings_valid;
    end
  end

  // Gather the row readiness without a reset of its own. Its inputs are
  // reset, and a reset term would join the reset from the registers' corner
  // and the slice row's captures in one gate, wherever the placer puts it.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      row_ready[r] <= &slice_ready[4 * r +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slice_sa_ack[s]) begin
        sa_rdata_in[s] <= slice_sa_rdata[s];
      end
    end
  end

  // Take the acknowledged row read of each slice row; only the addressed
  // slice answers
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_rdata_next[r] = 64'h0;
      for (int c = 0; c < 4; c++) begin
        if (sa_ack_in[4 * r + c]) begin
          row_rdata_next[r] = row_rdata_next[r] | sa_rdata_in[4 * r + c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_rdata <= row_rdata_next;
  end

  // Sum the released packets by status, per row and then over the rows
  always_comb begin
    for (int n = 0; n < EVENTS; n++) begin
      for (int r = 0; r < 2; r++) begin
        row_total[r][n] = 3'h0;
        for (int c = 0; c < 4; c++) begin
          row_total[r][n] = row_total[r][n] + 3'(event_in[4 * r + c][n]);
        end
      end
      event_total[n] = 4'(row_events[0][n]) + 4'(row_events[1][n]);
    end
  end

  // Count in three parts, each carrying into the next a cycle later, so
  // that no add longer than 16 bits runs in one cycle. A read adds the
  // pending carries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_events <= '0;
      event_sum <= '0;
      counter_low <= '0;
      low_carry <= '0;
      counter_middle <= '0;
      middle_carry <= '0;
      counter_high <= '0;
    end else begin
      row_events <= row_total;
      event_sum <= event_total;
      for (int n = 0; n < EVENTS; n++) begin
        {low_carry[n], counter_low[n]} <= 9'(counter_low[n]) + 9'(event_sum[n]);
        {middle_carry[n], counter_middle[n]} <= 9'(counter_middle[n]) + 9'(low_carry[n]);
        counter_high[n] <= counter_high[n] + 16'(middle_carry[n]);
      end
    end
  end

  always_comb begin
    count_value = 34'h0;
    for (int n = 0; n < EVENTS; n++) begin
      if (count_select == 4'(n)) begin
        count_value = {middle_carry[n], low_carry[n], counter_high[n], counter_middle[n], counter_low[n]};
      end
    end
  end

  // Ask for the settings after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b0;
    end else begin
      reload <= !settings_valid;
    end
  end

  // Register the APB reset's copy once more, because it falls at any time
  // and every register that takes a request must see it fall at one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= apb_reset_core_n;
    end
  end

  // Serve the requests of the APB side; the held request fields are taken
  // only in the cycle that the synchronized request selects. No request is
  // taken while the APB side is in reset (apb_ready low), which holds from
  // a cycle after the APB reset's assertion, or from power-up while pclk has
  // not run, until the APB side's flip-flops have been reset and three clk
  // edges have passed, by when no request raised before the APB reset is
  // left in the request synchronizers. A request taken in the cycle before
  // is one that had reached the core. busy is high from the cycle a request
  // is taken until the core is idle again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
      settings_valid <= 1'b0;
      hash_key <= '0;
      age_interval <= 16'h0100;
      dsp_credits <= 8'd16;
      response <= 64'h0;
      sa_target <= 3'h0;
      count_select <= 4'h0;
      count_carry <= 2'b00;
      sa_request <= 8'h00;
      sa_write <= 1'b0;
      sa_row <= 8'h00;
      sa_wdata <= 64'h0;
    end else begin
      sa_request <= 8'h00;
      case (core_state)
        CORE_IDLE: begin
          if (apb_ready) begin
            if (req_settings_sync) begin
              hash_key <= key_reg;
              age_interval <= age_reg;
              dsp_credits <= credit_reg;
              settings_valid <= 1'b1;
              ack <= 1'b1;
              busy <= 1'b1;
              core_state <= CORE_ACK;
            end else if (req_sa_sync) begin
              sa_target <= sa_number[10:8];
              sa_row <= sa_number[7:0];
              sa_write <= sa_write_reg;
              sa_wdata <= sa_data;
              busy <= 1'b1;
              core_state <= CORE_ISSUE;
            end else if (req_count_sync) begin
              count_select <= count_index;
              busy <= 1'b1;
              core_state <= CORE_COUNT;
            end
          end
        end

        // Read a counter over two cycles: select, then add the pending carries
        CORE_COUNT: begin
          response <= {32'h0, count_value[31:0]};
          count_carry <= count_value[33:32];
          core_state <= CORE_TOTAL;
        end

        CORE_TOTAL: begin
          response[31:8] <= response[31:8] + {15'h0, count_carry[1], 7'h0, count_carry[0]};
          ack <= 1'b1;
          core_state <= CORE_ACK;
        end

        // SA commands wait for the slices' sweep, not for the settings,
        // because the settings may still be queued behind this command
        CORE_ISSUE: begin
          if (slices_done) begin
            sa_request <= 8'h01 << sa_target;
            core_state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (row_ack[sa_target[2]]) begin
            response <= row_rdata[sa_target[2]];
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        default: begin
          if (!req_settings_sync && !req_sa_sync && !req_count_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Repeat the SA command and the ageing interval beside each slice row.
  // The fields are set a cycle before the request, so they are steady at
  // the slice when it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sa_req <= 8'h00;
    end else begin
      slice_sa_req <= sa_request;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_age_interval[r] <= 16'h0100;
      end else begin
        row_age_interval[r] <= age_interval;
      end
    end

    always_ff @(posedge clk) begin
      row_sa_write[r] <= sa_write;
      row_sa_row[r] <= sa_row;
      row_sa_wdata[r] <= sa_wdata;
    end
  end

endmodule
