// Ntcheu-RFE top level

module rfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [255:0] ing0_data,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [255:0] ing1_data,
  output logic         dsp0_valid,
  output logic [255:0] dsp0_data,
  input  logic         dsp0_credit,
  output logic         dsp1_valid,
  output logic [255:0] dsp1_data,
  input  logic         dsp1_credit,
  input  logic         cpl0_valid,
  input  logic [63:0]  cpl0_data,
  output logic         cpl0_credit,
  input  logic         cpl1_valid,
  input  logic [63:0]  cpl1_data,
  output logic         cpl1_credit,
  output logic         rel0_valid,
  output logic [127:0] rel0_data,
  input  logic         rel0_ready,
  output logic         rel1_valid,
  output logic [127:0] rel1_data,
  input  logic         rel1_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic                   core_rst_n;
  logic                   apb_rst_n;
  logic                   apb_reset_core_n;
  logic [1:0]             ingress_rst_n;
  logic                   distributor_rst_n;
  logic                   dispatch_rst_n;
  logic                   completion_rst_n;
  logic                   release_rst_n;
  logic                   register_rst_n;
  logic [7:0]             slice_rst_n;
  logic                   core_ready;
  logic [1:0]             ingress_open;
  logic                   dispatch_open;
  logic                   completion_open;
  logic [97:0]            hash_key;
  logic [1:0][15:0]       row_age_interval;
  logic [7:0]             dsp_credits;
  logic [7:0]             slice_ready;

  logic [1:0]             head_valid;
  logic [1:0][143:0]      head_data;
  logic [1:0][2:0]        head_slice;
  logic [1:0]             head_pop;
  logic [1:0][1:0][3:0]   ing_row_valid;
  logic [1:0][1:0][143:0] ing_row_data;
  logic [1:0][1:0][3:0]   cpl_row_valid;
  logic [1:0][1:0][47:0]  cpl_row_data;
  logic [1:0]             dsp_port_valid;
  logic [1:0][255:0]      dsp_port_data;
  logic [1:0]             cpl_port_credit;
  logic [1:0]             rel_port_valid;
  logic [1:0][127:0]      rel_port_data;

  logic [7:0]             slice_ing_credit;
  logic [7:0]             slice_dsp_valid;
  logic [7:0][191:0]      slice_dsp_data;
  logic [7:0]             slice_dsp_credit;
  logic [7:0]             slice_cpl_credit;
  logic [7:0]             slice_rel_valid;
  logic [7:0][79:0]       slice_rel_data;
  logic [7:0]             slice_rel_credit;
  logic [7:0]             slice_sa_req;
  logic [1:0]             row_sa_write;
  logic [1:0][7:0]        row_sa_row;
  logic [1:0][63:0]       row_sa_wdata;
  logic [7:0]             slice_sa_ack;
  logic [7:0][63:0]       slice_sa_rdata;
  logic [7:0][10:0]       slice_sts_event;
  logic [7:0]             slice_sts_ready;
  logic [7:0][7:0]        slice_scan_out;

  // Scan chains are stitched after synthesis
  assign scan_out = 17'h0;

  // Reset synchronizers
  rfe_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_rst_n)
  );

  rfe_reset_sync u_apb_reset (
    .clk           (pclk),
    .reset_n_async (presetn),
    .reset_n       (apb_rst_n)
  );

  // The APB side's reset on the core clock, asserted with apb_rst_n and
  // released two clk edges after it. While it is low the register block
  // takes no request from the APB side: its flip-flops reset only on pclk
  // edges, so before pclk has run under presetn they hold no request. It
  // closes no port: an APB reset alone leaves the core and its traffic alone.
  rfe_reset_sync u_apb_reset_core (
    .clk           (clk),
    .reset_n_async (apb_rst_n),
    .reset_n       (apb_reset_core_n)
  );

  // Repeat the core reset once per unit and once beside each slice, so that
  // no register drives the reset across the whole die. Each copy is a
  // register of its own and must not be merged in synthesis.
  always_ff @(posedge clk) begin
    ingress_rst_n[0] <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    ingress_rst_n[1] <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    distributor_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    dispatch_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    completion_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    release_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    register_rst_n <= core_rst_n;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= core_rst_n;
    end
  end

  // Repeat the core readiness at each unit that opens a port
  always_ff @(posedge clk) begin
    if (!ingress_rst_n[0]) begin
      ingress_open[0] <= 1'b0;
    end else begin
      ingress_open[0] <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!ingress_rst_n[1]) begin
      ingress_open[1] <= 1'b0;
    end else begin
      ingress_open[1] <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!dispatch_rst_n) begin
      dispatch_open <= 1'b0;
    end else begin
      dispatch_open <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!completion_rst_n) begin
      completion_open <= 1'b0;
    end else begin
      completion_open <= core_ready;
    end
  end

  // Ingress ports
  rfe_ingress u_ingress_0 (
    .clk        (clk),
    .rst_n      (ingress_rst_n[0]),
    .port_rst_n (core_rst_n),
    .core_ready (ingress_open[0]),
    .hash_key   (hash_key),
    .in_valid   (ing0_valid),
    .in_ready   (ing0_ready),
    .in_data    (ing0_data),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_slice (head_slice[0]),
    .head_pop   (head_pop[0])
  );

  rfe_ingress u_ingress_1 (
    .clk        (clk),
    .rst_n      (ingress_rst_n[1]),
    .port_rst_n (core_rst_n),
    .core_ready (ingress_open[1]),
    .hash_key   (hash_key),
    .in_valid   (ing1_valid),
    .in_ready   (ing1_ready),
    .in_data    (ing1_data),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_slice (head_slice[1]),
    .head_pop   (head_pop[1])
  );

  // Distributor and ingress row buses
  rfe_distributor u_distributor (
    .clk          (clk),
    .rst_n        (distributor_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_slice   (head_slice),
    .head_pop     (head_pop),
    .row_valid    (ing_row_valid),
    .row_data     (ing_row_data),
    .slice_credit (slice_ing_credit)
  );

  // Dispatch merge
  rfe_dispatch_merge u_dispatch_merge (
    .clk          (clk),
    .rst_n        (dispatch_rst_n),
    .slice_rst_n  (slice_rst_n),
    .core_ready   (dispatch_open),
    .credit_limit (dsp_credits),
    .slice_ready  (slice_ready),
    .slice_valid  (slice_dsp_valid),
    .slice_data   (slice_dsp_data),
    .slice_credit (slice_dsp_credit),
    .port_valid   (dsp_port_valid),
    .port_data    (dsp_port_data),
    .port_credit  ({dsp1_credit, dsp0_credit})
  );

  assign dsp0_valid = dsp_port_valid[0];
  assign dsp0_data = dsp_port_data[0];
  assign dsp1_valid = dsp_port_valid[1];
  assign dsp1_data = dsp_port_data[1];

  // Completion return and completion row buses
  rfe_completion_return u_completion_return (
    .clk          (clk),
    .rst_n        (completion_rst_n),
    .core_ready   (completion_open),
    .port_valid   ({cpl1_valid, cpl0_valid}),
    .port_data    ({cpl1_data, cpl0_data}),
    .port_credit  (cpl_port_credit),
    .row_valid    (cpl_row_valid),
    .row_data     (cpl_row_data),
    .slice_credit (slice_cpl_credit)
  );

  assign cpl0_credit = cpl_port_credit[0];
  assign cpl1_credit = cpl_port_credit[1];

  // Release merge
  rfe_release_merge u_release_merge (
    .clk          (clk),
    .rst_n        (release_rst_n),
    .slice_rst_n  (slice_rst_n),
    .slice_ready  (slice_ready),
    .slice_valid  (slice_rel_valid),
    .slice_data   (slice_rel_data),
    .slice_credit (slice_rel_credit),
    .port_valid   (rel_port_valid),
    .port_data    (rel_port_data),
    .port_ready   ({rel1_ready, rel0_ready})
  );

  assign rel0_valid = rel_port_valid[0];
  assign rel0_data = rel_port_data[0];
  assign rel1_valid = rel_port_valid[1];
  assign rel1_data = rel_port_data[1];

  // Registers, settings and counters
  rfe_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (register_rst_n),
    .apb_reset_core_n (apb_reset_core_n),
    .hash_key        (hash_key),
    .row_age_interval (row_age_interval),
    .dsp_credits     (dsp_credits),
    .core_ready      (core_ready),
    .slice_ready     (slice_ready),
    .slice_sts_ready (slice_sts_ready),
    .slice_sts_event (slice_sts_event),
    .slice_sa_req    (slice_sa_req),
    .row_sa_write    (row_sa_write),
    .row_sa_row      (row_sa_row),
    .row_sa_wdata    (row_sa_wdata),
    .slice_sa_ack    (slice_sa_ack),
    .slice_sa_rdata  (slice_sa_rdata)
  );

  // Slice 0, south row, column 0
  rfe_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .slice_id         (3'd0),
    .ing0_valid       (ing_row_valid[0][0][0]),
    .ing0_data        (ing_row_data[0][0]),
    .ing1_valid       (ing_row_valid[0][1][0]),
    .ing1_data        (ing_row_data[0][1]),
    .ing_credit       (slice_ing_credit[0]),
    .dsp_valid        (slice_dsp_valid[0]),
    .dsp_data         (slice_dsp_data[0]),
    .dsp_credit       (slice_dsp_credit[0]),
    .cpl0_valid       (cpl_row_valid[0][0][0]),
    .cpl0_data        (cpl_row_data[0][0]),
    .cpl1_valid       (cpl_row_valid[0][1][0]),
    .cpl1_data        (cpl_row_data[0][1]),
    .cpl_credit       (slice_cpl_credit[0]),
    .rel_valid        (slice_rel_valid[0]),
    .rel_data         (slice_rel_data[0]),
    .rel_credit       (slice_rel_credit[0]),
    .cfg_age_interval (row_age_interval[0]),
    .sa_req           (slice_sa_req[0]),
    .sa_write         (row_sa_write[0]),
    .sa_row           (row_sa_row[0]),
    .sa_wdata         (row_sa_wdata[0]),
    .sa_ack           (slice_sa_ack[0]),
    .sa_rdata         (slice_sa_rdata[0]),
    .sts_event        (slice_sts_event[0]),
    .sts_ready        (slice_sts_ready[0]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[0])
  );

  // Slice 1, south row, column 1
  rfe_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .slice_id         (3'd1),
    .ing0_valid       (ing_row_valid[0][0][1]),
    .ing0_data        (ing_row_data[0][0]),
    .ing1_valid       (ing_row_valid[0][1][1]),
    .ing1_data        (ing_row_data[0][1]),
    .ing_credit       (slice_ing_credit[1]),
    .dsp_valid        (slice_dsp_valid[1]),
    .dsp_data         (slice_dsp_data[1]),
    .dsp_credit       (slice_dsp_credit[1]),
    .cpl0_valid       (cpl_row_valid[0][0][1]),
    .cpl0_data        (cpl_row_data[0][0]),
    .cpl1_valid       (cpl_row_valid[0][1][1]),
    .cpl1_data        (cpl_row_data[0][1]),
    .cpl_credit       (slice_cpl_credit[1]),
    .rel_valid        (slice_rel_valid[1]),
    .rel_data         (slice_rel_data[1]),
    .rel_credit       (slice_rel_credit[1]),
    .cfg_age_interval (row_age_interval[0]),
    .sa_req           (slice_sa_req[1]),
    .sa_write         (row_sa_write[0]),
    .sa_row           (row_sa_row[0]),
    .sa_wdata         (row_sa_wdata[0]),
    .sa_ack           (slice_sa_ack[1]),
    .sa_rdata         (slice_sa_rdata[1]),
    .sts_event        (slice_sts_event[1]),
    .sts_ready        (slice_sts_ready[1]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[1])
  );

  // Slice 2, south row, column 2
  rfe_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .slice_id         (3'd2),
    .ing0_valid       (ing_row_valid[0][0][2]),
    .ing0_data        (ing_row_data[0][0]),
    .ing1_valid       (ing_row_valid[0][1][2]),
    .ing1_data        (ing_row_data[0][1]),
    .ing_credit       (slice_ing_credit[2]),
    .dsp_valid        (slice_dsp_valid[2]),
    .dsp_data         (slice_dsp_data[2]),
    .dsp_credit       (slice_dsp_credit[2]),
    .cpl0_valid       (cpl_row_valid[0][0][2]),
    .cpl0_data        (cpl_row_data[0][0]),
    .cpl1_valid       (cpl_row_valid[0][1][2]),
    .cpl1_data        (cpl_row_data[0][1]),
    .cpl_credit       (slice_cpl_credit[2]),
    .rel_valid        (slice_rel_valid[2]),
    .rel_data         (slice_rel_data[2]),
    .rel_credit       (slice_rel_credit[2]),
    .cfg_age_interval (row_age_interval[0]),
    .sa_req           (slice_sa_req[2]),
    .sa_write         (row_sa_write[0]),
    .sa_row           (row_sa_row[0]),
    .sa_wdata         (row_sa_wdata[0]),
    .sa_ack           (slice_sa_ack[2]),
    .sa_rdata         (slice_sa_rdata[2]),
    .sts_event        (slice_sts_event[2]),
    .sts_ready        (slice_sts_ready[2]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[2])
  );

  // Slice 3, south row, column 3
  rfe_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .slice_id         (3'd3),
    .ing0_valid       (ing_row_valid[0][0][3]),
    .ing0_data        (ing_row_data[0][0]),
    .ing1_valid       (ing_row_valid[0][1][3]),
    .ing1_data        (ing_row_data[0][1]),
    .ing_credit       (slice_ing_credit[3]),
    .dsp_valid        (slice_dsp_valid[3]),
    .dsp_data         (slice_dsp_data[3]),
    .dsp_credit       (slice_dsp_credit[3]),
    .cpl0_valid       (cpl_row_valid[0][0][3]),
    .cpl0_data        (cpl_row_data[0][0]),
    .cpl1_valid       (cpl_row_valid[0][1][3]),
    .cpl1_data        (cpl_row_data[0][1]),
    .cpl_credit       (slice_cpl_credit[3]),
    .rel_valid        (slice_rel_valid[3]),
    .rel_data         (slice_rel_data[3]),
    .rel_credit       (slice_rel_credit[3]),
    .cfg_age_interval (row_age_interval[0]),
    .sa_req           (slice_sa_req[3]),
    .sa_write         (row_sa_write[0]),
    .sa_row           (row_sa_row[0]),
    .sa_wdata         (row_sa_wdata[0]),
    .sa_ack           (slice_sa_ack[3]),
    .sa_rdata         (slice_sa_rdata[3]),
    .sts_event        (slice_sts_event[3]),
    .sts_ready        (slice_sts_ready[3]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[3])
  );

  // Slice 4, north row, column 0
  rfe_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .slice_id         (3'd4),
    .ing0_valid       (ing_row_valid[1][0][0]),
    .ing0_data        (ing_row_data[1][0]),
    .ing1_valid       (ing_row_valid[1][1][0]),
    .ing1_data        (ing_row_data[1][1]),
    .ing_credit       (slice_ing_credit[4]),
    .dsp_valid        (slice_dsp_valid[4]),
    .dsp_data         (slice_dsp_data[4]),
    .dsp_credit       (slice_dsp_credit[4]),
    .cpl0_valid       (cpl_row_valid[1][0][0]),
    .cpl0_data        (cpl_row_data[1][0]),
    .cpl1_valid       (cpl_row_valid[1][1][0]),
    .cpl1_data        (cpl_row_data[1][1]),
    .cpl_credit       (slice_cpl_credit[4]),
    .rel_valid        (slice_rel_valid[4]),
    .rel_data         (slice_rel_data[4]),
    .rel_credit       (slice_rel_credit[4]),
    .cfg_age_interval (row_age_interval[1]),
    .sa_req           (slice_sa_req[4]),
    .sa_write         (row_sa_write[1]),
    .sa_row           (row_sa_row[1]),
    .sa_wdata         (row_sa_wdata[1]),
    .sa_ack           (slice_sa_ack[4]),
    .sa_rdata         (slice_sa_rdata[4]),
    .sts_event        (slice_sts_event[4]),
    .sts_ready        (slice_sts_ready[4]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[4])
  );

  // Slice 5, north row, column 1
  rfe_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .slice_id         (3'd5),
    .ing0_valid       (ing_row_valid[1][0][1]),
    .ing0_data        (ing_row_data[1][0]),
    .ing1_valid       (ing_row_valid[1][1][1]),
    .ing1_data        (ing_row_data[1][1]),
    .ing_credit       (slice_ing_credit[5]),
    .dsp_valid        (slice_dsp_valid[5]),
    .dsp_data         (slice_dsp_data[5]),
    .dsp_credit       (slice_dsp_credit[5]),
    .cpl0_valid       (cpl_row_valid[1][0][1]),
    .cpl0_data        (cpl_row_data[1][0]),
    .cpl1_valid       (cpl_row_valid[1][1][1]),
    .cpl1_data        (cpl_row_data[1][1]),
    .cpl_credit       (slice_cpl_credit[5]),
    .rel_valid        (slice_rel_valid[5]),
    .rel_data         (slice_rel_data[5]),
    .rel_credit       (slice_rel_credit[5]),
    .cfg_age_interval (row_age_interval[1]),
    .sa_req           (slice_sa_req[5]),
    .sa_write         (row_sa_write[1]),
    .sa_row           (row_sa_row[1]),
    .sa_wdata         (row_sa_wdata[1]),
    .sa_ack           (slice_sa_ack[5]),
    .sa_rdata         (slice_sa_rdata[5]),
    .sts_event        (slice_sts_event[5]),
    .sts_ready        (slice_sts_ready[5]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[5])
  );

  // Slice 6, north row, column 2
  rfe_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .slice_id         (3'd6),
    .ing0_valid       (ing_row_valid[1][0][2]),
    .ing0_data        (ing_row_data[1][0]),
    .ing1_valid       (ing_row_valid[1][1][2]),
    .ing1_data        (ing_row_data[1][1]),
    .ing_credit       (slice_ing_credit[6]),
    .dsp_valid        (slice_dsp_valid[6]),
    .dsp_data         (slice_dsp_data[6]),
    .dsp_credit       (slice_dsp_credit[6]),
    .cpl0_valid       (cpl_row_valid[1][0][2]),
    .cpl0_data        (cpl_row_data[1][0]),
    .cpl1_valid       (cpl_row_valid[1][1][2]),
    .cpl1_data        (cpl_row_data[1][1]),
    .cpl_credit       (slice_cpl_credit[6]),
    .rel_valid        (slice_rel_valid[6]),
    .rel_data         (slice_rel_data[6]),
    .rel_credit       (slice_rel_credit[6]),
    .cfg_age_interval (row_age_interval[1]),
    .sa_req           (slice_sa_req[6]),
    .sa_write         (row_sa_write[1]),
    .sa_row           (row_sa_row[1]),
    .sa_wdata         (row_sa_wdata[1]),
    .sa_ack           (slice_sa_ack[6]),
    .sa_rdata         (slice_sa_rdata[6]),
    .sts_event        (slice_sts_event[6]),
    .sts_ready        (slice_sts_ready[6]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[6])
  );

  // Slice 7, north row, column 3
  rfe_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .slice_id         (3'd7),
    .ing0_valid       (ing_row_valid[1][0][3]),
    .ing0_data        (ing_row_data[1][0]),
    .ing1_valid       (ing_row_valid[1][1][3]),
    .ing1_data        (ing_row_data[1][1]),
    .ing_credit       (slice_ing_credit[7]),
    .dsp_valid        (slice_dsp_valid[7]),
    .dsp_data         (slice_dsp_data[7]),
    .dsp_credit       (slice_dsp_credit[7]),
    .cpl0_valid       (cpl_row_valid[1][0][3]),
    .cpl0_data        (cpl_row_data[1][0]),
    .cpl1_valid       (cpl_row_valid[1][1][3]),
    .cpl1_data        (cpl_row_data[1][1]),
    .cpl_credit       (slice_cpl_credit[7]),
    .rel_valid        (slice_rel_valid[7]),
    .rel_data         (slice_rel_data[7]),
    .rel_credit       (slice_rel_credit[7]),
    .cfg_age_interval (row_age_interval[1]),
    .sa_req           (slice_sa_req[7]),
    .sa_write         (row_sa_write[1]),
    .sa_row           (row_sa_row[1]),
    .sa_wdata         (row_sa_wdata[1]),
    .sa_ack           (slice_sa_ack[7]),
    .sa_rdata         (slice_sa_rdata[7]),
    .sts_event        (slice_sts_event[7]),
    .sts_ready        (slice_sts_ready[7]),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (slice_scan_out[7])
  );

endmodule
