// Top-level testbench of rfe_top

`timescale 1ns / 1ps

module rfe_top_tb;

  // Release status codes
  localparam int DECRYPTED = 0;
  localparam int INTEGRITY = 1;
  localparam int REPLAY = 2;
  localparam int REPLAY_LATE = 3;
  localparam int STALE_SA = 4;
  localparam int NO_SA = 5;
  localparam int HOME = 6;
  localparam int TIMEOUT = 7;
  localparam int OVERLAP = 8;
  localparam int FRAG_FULL = 9;
  localparam int CTX_FULL = 10;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_HASH_KEY0 = 12'h010;
  localparam logic [11:0] ADDR_AGE_INTERVAL = 12'h020;
  localparam logic [11:0] ADDR_DSP_CREDITS = 12'h024;
  localparam logic [11:0] ADDR_APPLY = 12'h028;
  localparam logic [11:0] ADDR_SA_CMD = 12'h030;
  localparam logic [11:0] ADDR_SA_DATA_LO = 12'h034;
  localparam logic [11:0] ADDR_SA_DATA_HI = 12'h038;
  localparam logic [11:0] ADDR_SA_STATUS = 12'h03C;
  localparam logic [11:0] ADDR_SA_RDATA_LO = 12'h040;
  localparam logic [11:0] ADDR_SA_RDATA_HI = 12'h044;
  localparam logic [11:0] ADDR_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5246_4501;

  localparam int SWEEP_CYCLES = 256;
  localparam int CPL_PORT_DEPTH = 8;
  localparam int DEFAULT_DSP_CREDITS = 16;

  // Grace after rst_n falls: two synchronizer flops and the registered ready and credit outputs
  localparam int RESET_GRACE = 4;

  // Fragment entries of a slice, of which 32 are kept back from fragments (Reassembly rules)
  localparam int FRAGMENT_ENTRIES = 256;
  localparam int FRAGMENT_RESERVE = 32;

  // A slice may return an entry to its free list a few cycles after the release beat has left the port, so the
  // bench allows 4 buffers below the level at which FRAG_FULL becomes legal
  localparam int HELD_MARGIN = 4;
  localparam int FRAG_FULL_LEVEL = FRAGMENT_ENTRIES - FRAGMENT_RESERVE - 1 - HELD_MARGIN;

  // Traffic kinds
  localparam int MODE_OFF = 0;
  localparam int MODE_MIX = 1;
  localparam int MODE_SINGLES = 2;

  typedef class Packet;
  typedef class Tunnel;

  class Sa;
    int number;
    int slice;
    int row;
    bit esn;
    logic [63:0] install_top;
    logic [63:0] next_n;
    logic [63:0] top;
    int gen;
    bit installed;
    bit in_traffic;
    Tunnel tunnel;
  endclass

  class Tunnel;
    int index;
    logic [47:0] src;
    logic [47:0] dst;
    bit ipv6;
    bit udp;
    int slice;
    int next_frag_id;
    Sa sas[$];
  endclass

  class Buffer;
    int handle;
    int length;
    int offset;
    bit more;
    bit frag;
    int stream;
    int sa_field;
    logic [31:0] seq_field;
    logic [43:0] key;
    int status;
    int status_mask;
    bit pass;
    bit accepted;
    bit dispatched;
    bit released;
    int tag;
    longint accept_cycle;
    longint seen_cycle;
    logic [255:0] data;
    Packet packet;
  endclass

  class Packet;
    int slice;
    int sa;
    int release_sa;
    int status;
    bit pass;
    bit dispatch;
    bit frag;
    bit ipv6;
    bit udp;
    bit check_esn;
    logic [63:0] esn;
    int gen;
    bit in_order;
    int stream;
    bit hold;
    Buffer buffers[$];
    Sa sa_ref;
    bit dispatch_seen;
    int tag;
    longint accept_cycle;
    int latency;
    bit done;
    bit lost;
    bit may_split;
  endclass

  class Group;
    Packet packet;
    int tag;
    int index;
    int status;
    int count;
    logic [43:0] key;
    bit frag;
  endclass

  class Completion;
    logic [63:0] word;
    longint due;
    Packet packet;
  endclass

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.149;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.149;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start pclk at a fractional offset so that the two clocks never line up. A run can hold pclk (pclk_run) or
  // shift its phase against clk by stretching one half period (pclk_stretch_ns).
  bit pclk_run = 1'b1;
  real pclk_stretch_ns = 0.0;

  initial begin
    #3.37;
    forever begin
      #(5.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
      if (pclk_run) pclk = ~pclk;
    end
  end

  // Ports of the design
  logic [1:0] ing_valid = '0;
  logic [1:0][255:0] ing_data = '0;
  wire [1:0] ing_ready;
  wire [1:0] dsp_valid;
  wire [1:0][255:0] dsp_data;
  logic [1:0] dsp_credit = '0;
  logic [1:0] cpl_valid = '0;
  logic [1:0][63:0] cpl_data = '0;
  wire [1:0] cpl_credit;
  wire [1:0] rel_valid;
  wire [1:0][127:0] rel_data;
  logic [1:0] rel_ready = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  rfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .dsp0_valid(dsp_valid[0]),
    .dsp0_data(dsp_data[0]),
    .dsp0_credit(dsp_credit[0]),
    .dsp1_valid(dsp_valid[1]),
    .dsp1_data(dsp_data[1]),
    .dsp1_credit(dsp_credit[1]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_data(cpl_data[0]),
    .cpl0_credit(cpl_credit[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_data(cpl_data[1]),
    .cpl1_credit(cpl_credit[1]),
    .rel0_valid(rel_valid[0]),
    .rel0_data(rel_data[0]),
    .rel0_ready(rel_ready[0]),
    .rel1_valid(rel_valid[1]),
    .rel1_data(rel_data[1]),
    .rel1_ready(rel_ready[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 60000;

  // Scoreboard state
  Buffer stream_queue [2][$];
  Buffer buffer_of [int];
  Packet order_queue [16][$];
  Group dsp_group [2];
  Group rel_group [8];
  int next_index [8];
  Packet dispatch_order [8][$];
  bit trace = 1'b0;
  string only_case = "";
  int next_handle = 1;
  int outstanding = 0;
  int count_released [11];
  longint accepted_total = 0;
  int held_count [8];
  int held_history [8][$];
  longint history_base = -1;
  int held_peak [8];
  int frag_full_splits = 0;
  int frag_full_lowest = FRAGMENT_ENTRIES * 2;
  int last_started_index [8];
  longint last_started_cycle [8];
  bit last_started_released [8];
  int first_started_index [8];
  longint offer_gaps [2];
  longint ready_low [2];
  longint both_taken_cycles = 0;
  longint beats_dispatched = 0;
  longint beats_released = 0;
  longint packets_released = 0;
  longint beats_at_port [2];
  longint releases_at_port [2];
  int max_latency = 0;
  bit case_mode = 1'b0;
  bit started = 1'b0;

  // SAs and tunnels
  logic [97:0] hash_key = '0;
  Tunnel tunnels [8][$];
  Sa sa_of [int];
  int next_tunnel_index = 1;
  int next_row [8];
  Sa replay_sa [$];
  logic [63:0] replay_n [$];
  Packet open_datagram [8];

  // Traffic knobs (per mille)
  int mode = MODE_OFF;
  int target_slice = -1;
  int knob_datagram = 30;
  int knob_replay = 40;
  int knob_old = 20;
  int knob_no_sa = 10;
  int knob_home = 10;
  int knob_bad = 50;
  int max_pieces = 4;
  int offer_percent = 100;
  bit row_split = 1'b0;
  int reserved_tag [8];

  // Engines
  logic [255:0] engine_fifo [2][$];
  Completion completion_queue [2][$];
  Completion held [$];
  int engine_outstanding [2];
  int cpl_credits [2];
  bit engine_run [2];
  int engine_rate = 100;
  int cpl_delay_max = 8;
  int dsp_credits_reg = DEFAULT_DSP_CREDITS;
  int dsp_limit = DEFAULT_DSP_CREDITS;
  bit spurious_credit = 1'b0;
  bit stale_inject = 1'b0;
  int stale_count = 0;
  int case_hold_left = 0;
  int case_hold_size = 0;
  int case_hold_after = 0;
  int release_mode [2];
  int ready_percent = 50;

  // Progress of each slice's releases while it holds buffers
  int starve_limit = 0;
  longint last_release_cycle [8];

  // Core reset tracking
  bit quiet = 1'b1;
  // Set from power-up until the first sweep ends: no descriptor is in flight then, so a beat at
  // the ports before the reset has acted is left unjudged (a random start can show one)
  bit power_grace = 1'b1;
  longint quiet_from = 8;
  bit flush_pending = 1'b0;
  longint deassert_cycle = -1;
  bit sweep_seen = 1'b0;
  longint sweep_end_cycle = 0;
  longint ready_first [2];
  longint handshakes_in_apb_reset = 0;

  // APB reset tracking
  int preset_low_edges = 0;
  int preset_high_edges = 100;

  function automatic void error(string message);
    errors++;
    if (errors <= 30) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("[cycle %0d] run %s finished with no error", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[cycle %0d] run %s finished with %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Hash and field builders
  //--------------------------------------------------------------------------

  function automatic logic [2:0] toeplitz(logic [97:0] key, logic [47:0] src, logic [47:0] dst);
    logic [95:0] bits;
    logic [2:0] result;
    bits = {dst, src};
    result = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 96; j++) begin
        if (bits[95 - j] && key[97 - i - j]) result[i] = ~result[i];
      end
    end
    return result;
  endfunction

  // Context tag of the specification (Reassembly rules)
  function automatic int context_tag(int tunnel, logic [31:0] frag_id);
    logic [11:0] t;
    t = 12'(tunnel);
    return int'(frag_id[11:0] ^ frag_id[23:12] ^ {4'h0, frag_id[31:24]} ^ {t[5:0], t[11:6]});
  endfunction

  function automatic logic [255:0] descriptor(int handle, int length, bit frag, bit more, int offset,
                                              bit ipv6, bit udp, logic [31:0] frag_id, int tunnel,
                                              int sa, logic [31:0] seq, logic [47:0] src,
                                              logic [47:0] dst);
    logic [255:0] d;
    d = '0;
    d[21:0] = 22'(handle);
    d[37:22] = 16'(length);
    d[38] = frag;
    d[39] = more;
    d[52:40] = 13'(offset);
    d[53] = ipv6;
    d[54] = udp;
    d[87:56] = frag_id;
    d[99:88] = 12'(tunnel);
    d[110:100] = 11'(sa);
    d[143:112] = seq;
    d[207:160] = src;
    d[255:208] = dst;
    return d;
  endfunction

  function automatic logic [63:0] high_water_row(Sa sa);
    logic [63:0] row;
    row = '0;
    row[59:0] = sa.top[59:0];
    row[60] = sa.esn;
    row[61] = sa.installed;
    row[63:62] = 2'(sa.gen);
    return row;
  endfunction

  function automatic bit mask_has_dispatch(int mask);
    return (mask & 32'b11011) != 0;
  endfunction

  function automatic bit is_dispatched_status(int status);
    return status == DECRYPTED || status == INTEGRITY || status == REPLAY_LATE || status == STALE_SA;
  endfunction

  //--------------------------------------------------------------------------
  // Packet and buffer construction
  //--------------------------------------------------------------------------

  function automatic Packet new_packet(int slice, int sa, int release_sa, int status, bit pass);
    Packet pk;
    pk = new;
    pk.slice = slice;
    pk.sa = sa;
    pk.release_sa = release_sa;
    pk.status = status;
    pk.pass = pass;
    pk.dispatch = is_dispatched_status(status);
    pk.gen = -1;
    pk.tag = -1;
    pk.latency = -1;
    outstanding++;
    return pk;
  endfunction

  function automatic Buffer add_buffer(Packet pk, int stream, int length, bit frag, bit more, int offset,
                                       Tunnel t, logic [31:0] frag_id, int sa_field,
                                       logic [31:0] seq_field);
    Buffer b;
    b = new;
    b.handle = next_handle;
    next_handle++;
    b.length = length;
    b.offset = offset;
    b.more = more;
    b.frag = frag;
    b.stream = stream;
    b.sa_field = sa_field;
    b.seq_field = seq_field;
    b.key = {12'(t.index), frag_id};
    b.status = pk.status;
    b.status_mask = 1 << pk.status;
    b.pass = pk.pass;
    b.tag = -1;
    b.seen_cycle = -1;
    b.packet = pk;
    b.data = descriptor(b.handle, length, frag, more, offset, t.ipv6, t.udp, frag_id, t.index, sa_field,
                        seq_field, t.src, t.dst);
    pk.buffers.push_back(b);
    pk.stream = stream;
    pk.ipv6 = t.ipv6;
    pk.udp = t.udp;
    pk.frag = frag;
    buffer_of[b.handle] = b;
    stream_queue[stream].push_back(b);
    return b;
  endfunction

  // Build an unfragmented packet of a known SA state
  function automatic Packet make_single(int stream, Tunnel t, int sa_number, logic [63:0] n, int status,
                                        bit pass);
    Packet pk;
    Buffer b;
    Sa sa;
    pk = new_packet(t.slice, sa_number, sa_number, status, pass);
    if (sa_of.exists(sa_number)) begin
      sa = sa_of[sa_number];
      pk.sa_ref = sa;
      pk.gen = sa.gen;
    end
    pk.esn = n;
    pk.check_esn = 1'b1;
    pk.in_order = 1'b1;
    b = add_buffer(pk, stream, $urandom_range(9000, 40), 1'b0, 1'b0, 0, t, $urandom(), sa_number,
                   n[31:0]);
    return pk;
  endfunction

  // Build a datagram cut at the given byte offsets; the pieces go out in the given order
  function automatic Packet make_datagram(int stream, Tunnel t, Sa sa, logic [63:0] n, int status, bit pass,
                                          int total, int cuts [$], int order [$]);
    Packet pk;
    Buffer b;
    logic [31:0] frag_id;
    int starts [$];
    int ends [$];
    int piece;
    pk = new_packet(t.slice, sa.number, sa.number, status, pass);
    pk.sa_ref = sa;
    pk.gen = sa.gen;
    pk.esn = n;
    pk.check_esn = 1'b1;
    frag_id = t.ipv6 ? 32'(t.next_frag_id) : {16'h0, 16'(t.next_frag_id)};
    t.next_frag_id++;
    while (context_tag(t.index, frag_id) == reserved_tag[t.slice]) begin
      frag_id = t.ipv6 ? 32'(t.next_frag_id) : {16'h0, 16'(t.next_frag_id)};
      t.next_frag_id++;
    end
    starts.push_back(0);
    foreach (cuts[i]) begin
      ends.push_back(cuts[i]);
      starts.push_back(cuts[i]);
    end
    ends.push_back(total);
    foreach (order[i]) begin
      piece = order[i];
      if (starts[piece] == 0) begin
        b = add_buffer(pk, stream, ends[piece] - starts[piece], 1'b1, piece != starts.size() - 1, 0, t,
                       frag_id, sa.number, n[31:0]);
      end else begin
        b = add_buffer(pk, stream, ends[piece] - starts[piece], 1'b1, piece != starts.size() - 1,
                       starts[piece] / 8, t, frag_id, $urandom_range(2047, 0), $urandom());
      end
    end
    return pk;
  endfunction

  function automatic Tunnel pick_tunnel(int slice);
    return tunnels[slice][$urandom_range(tunnels[slice].size() - 1, 0)];
  endfunction

  function automatic Sa pick_sa(Tunnel t);
    Sa candidates [$];
    foreach (t.sas[i]) begin
      if (t.sas[i].installed && t.sas[i].in_traffic) candidates.push_back(t.sas[i]);
    end
    if (candidates.size() == 0) return null;
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  function automatic logic [63:0] take_number(Sa sa);
    logic [63:0] n;
    n = sa.next_n;
    sa.next_n = sa.next_n + 64'($urandom_range(3, 1));
    return n;
  endfunction

  // Add one traffic item to a stream
  function automatic void generate_item(int stream);
    int slice;
    int pick;
    Tunnel t;
    Sa sa;
    Packet pk;
    logic [63:0] n;
    int index;
    if (target_slice >= 0) slice = target_slice;
    else if (row_split) slice = 4 * stream + $urandom_range(3, 0);
    else slice = $urandom_range(7, 0);
    t = pick_tunnel(slice);
    sa = pick_sa(t);
    pick = $urandom_range(999, 0);
    if (sa == null) begin
      pk = make_single(stream, t, slice * 256 + 255, 64'(32'h100), NO_SA, 1'b1);
      return;
    end

    // Datagram
    if (mode == MODE_MIX && pick < knob_datagram && open_datagram[slice] == null) begin
      int pieces;
      int cuts [$];
      int order [$];
      int total;
      int position;
      bit pass;
      pieces = $urandom_range(max_pieces, 2);
      position = 0;
      for (int i = 0; i < pieces - 1; i++) begin
        position = position + 8 * $urandom_range(180, 1);
        cuts.push_back(position);
      end
      total = position + $urandom_range(1400, 1);
      for (int i = 0; i < pieces; i++) order.push_back(i);
      order.shuffle();
      n = take_number(sa);
      pass = $urandom_range(999, 0) >= knob_bad;
      pk = make_datagram(stream, t, sa, n, pass ? DECRYPTED : INTEGRITY, pass, total, cuts, order);
      pk.may_split = 1'b1;
      open_datagram[slice] = pk;
      return;
    end
    pick = pick - knob_datagram;

    // Replay of a number already decrypted
    if (pick >= 0 && pick < knob_replay && replay_sa.size() > 0) begin
      Sa replayed;
      index = $urandom_range(replay_sa.size() - 1, 0);
      replayed = replay_sa[index];
      n = replay_n[index];
      if (replayed.installed && (target_slice < 0 || replayed.slice == target_slice)
          && (!replayed.esn || replayed.next_n - n < 64'd200)) begin
        pk = make_single(stream, replayed.tunnel, replayed.number, n, REPLAY, 1'b1);
        return;
      end
    end
    pick = pick - knob_replay;

    // Number below the window of a 32-bit SA
    if (pick >= 0 && pick < knob_old && !sa.esn) begin
      n = sa.install_top - 64'h300;
      pk = make_single(stream, t, sa.number, n, REPLAY, 1'b1);
      return;
    end
    pick = pick - knob_old;

    // Row never installed
    if (pick >= 0 && pick < knob_no_sa) begin
      pk = make_single(stream, t, slice * 256 + 250, 64'(32'h55), NO_SA, 1'b1);
      return;
    end
    pick = pick - knob_no_sa;

    // SA homed to another slice
    if (pick >= 0 && pick < knob_home) begin
      int other;
      other = (slice + $urandom_range(7, 1)) % 8;
      pk = make_single(stream, t, other * 256 + $urandom_range(255, 0), 64'(32'h77), HOME, 1'b1);
      return;
    end

    // Ordinary packet
    n = take_number(sa);
    if ($urandom_range(999, 0) < knob_bad) pk = make_single(stream, t, sa.number, n, INTEGRITY, 1'b0);
    else pk = make_single(stream, t, sa.number, n, DECRYPTED, 1'b1);
  endfunction

  //--------------------------------------------------------------------------
  // Tunnels and SAs
  //--------------------------------------------------------------------------

  function automatic Sa new_sa(Tunnel t, bit esn, logic [63:0] top, bit in_traffic);
    Sa sa;
    sa = new;
    sa.slice = t.slice;
    sa.row = next_row[t.slice];
    next_row[t.slice]++;
    sa.number = t.slice * 256 + sa.row;
    sa.esn = esn;
    sa.install_top = top;
    sa.top = top;
    sa.next_n = top + 1;
    sa.gen = 0;
    sa.installed = 1'b0;
    sa.in_traffic = in_traffic;
    sa.tunnel = t;
    t.sas.push_back(sa);
    sa_of[sa.number] = sa;
    return sa;
  endfunction

  function automatic Sa new_random_sa(Tunnel t);
    logic [63:0] top;
    bit esn;
    esn = $urandom_range(1, 0);
    if (esn) top = {4'h0, 28'($urandom_range(1000, 1)), 32'hFFFF_FFFF - 32'($urandom_range(600, 0))};
    else top = 64'($urandom_range(32'h0FFF_FFFF, 32'h0000_1000));
    return new_sa(t, esn, top, 1'b1);
  endfunction

  // Draw outer address pairs until every slice has its share of tunnels
  function automatic void make_tunnels(int per_slice, int sas_max);
    int tries;
    bit full;
    Tunnel t;
    Sa sa;
    tries = 0;
    full = 1'b0;
    while (!full) begin
      t = new;
      t.ipv6 = $urandom_range(1, 0);
      t.udp = $urandom_range(1, 0);
      t.src = t.ipv6 ? {$urandom(), $urandom()} : {16'h0, $urandom()};
      t.dst = t.ipv6 ? {$urandom(), $urandom()} : {16'h0, $urandom()};
      t.slice = toeplitz(hash_key, t.src, t.dst);
      tries++;
      if (tries > 100000) begin
        error("hash key leaves a slice without tunnels");
        return;
      end
      if (tunnels[t.slice].size() < per_slice) begin
        t.index = next_tunnel_index;
        next_tunnel_index++;
        t.next_frag_id = $urandom_range(60000, 1);
        tunnels[t.slice].push_back(t);
        for (int i = $urandom_range(sas_max, 1); i > 0; i--) sa = new_random_sa(t);
      end
      full = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (tunnels[s].size() < per_slice) full = 1'b0;
      end
    end
  endfunction

  function automatic logic [97:0] random_key();
    logic [97:0] key;
    key = {2'($urandom()), $urandom(), $urandom(), $urandom()};
    if (key == '0) key[0] = 1'b1;
    return key;
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard: ingress, dispatch, release
  //--------------------------------------------------------------------------

  // Drop every expectation of the core, which a core reset empties
  function automatic void flush_core();
    foreach (buffer_of[h]) begin
      if (!buffer_of[h].packet.done) buffer_of[h].packet.lost = 1'b1;
    end
    outstanding = 0;
    for (int i = 0; i < 16; i++) order_queue[i].delete();
    for (int s = 0; s < 8; s++) begin
      rel_group[s] = null;
      next_index[s] = -1;
      dispatch_order[s].delete();
      open_datagram[s] = null;
      held_count[s] = 0;
      last_started_index[s] = -1;
      last_started_released[s] = 1'b0;
      first_started_index[s] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      dsp_group[p] = null;
      stream_queue[p].delete();
    end
    held.delete();
    replay_sa.delete();
    replay_n.delete();
    for (int i = 0; i < 11; i++) count_released[i] = 0;
    foreach (sa_of[number]) begin
      sa_of[number].installed = 1'b0;
      sa_of[number].gen = 0;
    end
  endfunction

  function automatic void ingress_accept(int stream);
    Buffer b;
    Packet pk;
    if (stream_queue[stream].size() == 0) begin
      error($sformatf("ingress %0d handshake with no descriptor offered", stream));
      return;
    end
    b = stream_queue[stream].pop_front();
    pk = b.packet;
    if (quiet && cycle >= quiet_from) begin
      error($sformatf("ingress %0d took handle %0d during core reset or sweep", stream, b.handle));
    end
    b.accepted = 1'b1;
    pk.accept_cycle = cycle;
    if (trace) $display("[cycle %0d] ingress %0d handle %0d slice %0d sa %03h status %0d", cycle, stream, b.handle,
                        pk.slice, pk.sa, pk.status);
    accepted_total++;
    b.accept_cycle = cycle;
    held_count[pk.slice]++;
    if (held_count[pk.slice] > held_peak[pk.slice]) held_peak[pk.slice] = held_count[pk.slice];
    if (pk.in_order && !case_mode) order_queue[stream * 8 + pk.slice].push_back(pk);
  endfunction

  function automatic void check_dispatch_beat(int port, logic [255:0] w);
    int handle;
    int tag;
    int index;
    Buffer b;
    Packet pk;
    Group g;
    handle = int'(w[21:0]);
    tag = int'(w[82:72]);
    beats_dispatched++;
    if (trace) $display("[cycle %0d] dispatch %0d handle %0d tag %03h first %0d last %0d esn %016h", cycle, port,
                        handle, tag, w[51], w[52], w[191:128]);
    beats_at_port[port]++;
    if (w[67] || w[71:70] != 0 || w[127:83] != 0 || w[255:192] != 0) begin
      error($sformatf("dispatch %0d handle %0d: reserved bits set", port, handle));
    end
    if (!buffer_of.exists(handle)) begin
      error($sformatf("dispatch %0d: unknown handle %0d", port, handle));
      return;
    end
    b = buffer_of[handle];
    pk = b.packet;
    if (pk.lost) begin
      error($sformatf("dispatch %0d: handle %0d from before the core reset", port, handle));
      return;
    end
    if (b.dispatched) error($sformatf("dispatch %0d: handle %0d dispatched twice", port, handle));
    b.dispatched = 1'b1;
    if (b.seen_cycle < 0) b.seen_cycle = cycle;
    b.tag = tag;
    if (!b.accepted) error($sformatf("dispatch %0d: handle %0d never taken at ingress", port, handle));
    if (case_mode ? !mask_has_dispatch(b.status_mask) : !pk.dispatch) begin
      error($sformatf("dispatch %0d: handle %0d dispatched, expected release status %0d", port, handle,
                      case_mode ? b.status : pk.status));
    end
    if (int'(w[37:22]) != b.length) error($sformatf("dispatch %0d handle %0d: length %0d, expected %0d",
                                                    port, handle, w[37:22], b.length));
    if (int'(w[50:38]) != b.offset) error($sformatf("dispatch %0d handle %0d: offset %0d, expected %0d",
                                                    port, handle, w[50:38], b.offset));
    if (w[55] != b.frag) error($sformatf("dispatch %0d handle %0d: frag %0d", port, handle, w[55]));
    if (w[53] != pk.ipv6 || w[54] != pk.udp) begin
      error($sformatf("dispatch %0d handle %0d: ipv6/udp %0d/%0d", port, handle, w[53], w[54]));
    end
    if (tag[10:8] != pk.slice[2:0]) begin
      error($sformatf("dispatch %0d handle %0d: tag slice %0d, expected %0d", port, handle, tag[10:8],
                      pk.slice));
    end
    if (!case_mode) begin
      if (int'(w[66:56]) != pk.sa) error($sformatf("dispatch %0d handle %0d: sa %03h, expected %03h", port,
                                                   handle, w[66:56], pk.sa));
      if (pk.gen >= 0 && int'(w[69:68]) != pk.gen) begin
        error($sformatf("dispatch %0d handle %0d: gen %0d, expected %0d", port, handle, w[69:68], pk.gen));
      end
      if (pk.check_esn && w[191:128] != pk.esn) begin
        error($sformatf("dispatch %0d handle %0d: esn %016h, expected %016h", port, handle, w[191:128],
                        pk.esn));
      end
    end else if (!b.frag && w[159:128] != b.seq_field) begin
      error($sformatf("dispatch %0d handle %0d: esn low half %08h, expected %08h", port, handle,
                      w[159:128], b.seq_field));
    end

    // Packet framing on the port
    g = dsp_group[port];
    if (g == null) begin
      if (!w[51]) error($sformatf("dispatch %0d handle %0d: first beat without first", port, handle));
      g = new;
      g.packet = pk;
      g.tag = tag;
      g.key = b.key;
      g.frag = b.frag;
      g.count = 0;
      dsp_group[port] = g;
      check_start_order(port, handle, pk.slice, tag & 8'hFF);
      dispatch_order[pk.slice].push_back(pk);
      pk.dispatch_seen = 1'b1;
      pk.tag = tag;
      pk.latency = int'(cycle - pk.accept_cycle);
      if (open_datagram[pk.slice] == pk) open_datagram[pk.slice] = null;
    end else begin
      if (w[51]) error($sformatf("dispatch %0d handle %0d: first set inside a packet", port, handle));
      if (tag != g.tag) error($sformatf("dispatch %0d handle %0d: tag %03h inside packet of tag %03h", port,
                                        handle, tag, g.tag));
      if (!case_mode && pk != g.packet) begin
        error($sformatf("dispatch %0d handle %0d: beat of another packet inside a packet", port, handle));
      end
      if (case_mode && b.key != g.key) error($sformatf("dispatch %0d handle %0d: fragment of another datagram",
                                                       port, handle));
    end
    if (!case_mode && pk.buffers.size() > g.count) begin
      if (pk.buffers[pk.buffers.size() - 1 - g.count] != b) begin
        error($sformatf("dispatch %0d handle %0d: beat %0d is not the reverse of arrival order", port, handle,
                        g.count));
      end
    end
    g.count++;
    if (!case_mode && !w[52] && g.count >= pk.buffers.size()) begin
      error($sformatf("dispatch %0d handle %0d: last beat without last", port, handle));
    end
    if (w[52]) begin
      if (!case_mode && g.count != pk.buffers.size()) begin
        error($sformatf("dispatch %0d handle %0d: packet ended after %0d of %0d beats", port, handle, g.count,
                        pk.buffers.size()));
      end
      if (case_mode && case_hold_left > 0 && pk.buffers[0].handle > case_hold_after) begin
        pk.hold = 1'b1;
        case_hold_left--;
      end
      dsp_group[port] = null;
    end

    // Credit accounting of the engine
    engine_fifo[port].push_back(w);
    engine_outstanding[port]++;
    if (engine_outstanding[port] > dsp_limit) begin
      error($sformatf("dispatch %0d: %0d beats outstanding with %0d credits", port, engine_outstanding[port],
                      dsp_limit));
    end
  endfunction

  // Order where requests meet: a packet starts on a port only after the slice's previous packet has started.
  // Reorder indexes are given in the slice's order, so they are compared from the oldest index still in flight.
  // A slice frees a reorder entry when its release beat leaves the slice, so with releases waiting in the
  // top's buffers an index can start again before its old release reaches the port. A start is therefore out
  // of order only when it is also behind the previous start by the shorter way round.
  function automatic void check_start_order(int port, int handle, int slice, int index);
    int base;
    int forward;
    if (last_started_index[slice] >= 0 && !last_started_released[slice]) begin
      base = next_index[slice] >= 0 ? next_index[slice] : first_started_index[slice];
      forward = (index - last_started_index[slice]) & 8'hFF;
      if (((index - base) & 8'hFF) <= ((last_started_index[slice] - base) & 8'hFF)
          && (forward == 0 || forward >= 128)) begin
        error($sformatf("dispatch %0d handle %0d: slice %0d index %0d starts after index %0d, out of the slice's order",
                        port, handle, slice, index, last_started_index[slice]));
      end else if (last_started_cycle[slice] == cycle) begin
        error($sformatf("dispatch %0d handle %0d: slice %0d index %0d starts in the cycle of index %0d", port,
                        handle, slice, index, last_started_index[slice]));
      end
    end
    if (first_started_index[slice] < 0) first_started_index[slice] = index;
    last_started_index[slice] = index;
    last_started_cycle[slice] = cycle;
    last_started_released[slice] = 1'b0;
  endfunction

  // Most buffers that a slice held while the given buffer could be at the head of its input queue, by the
  // bench's count of buffers taken and not released. The slice takes its queue in order, so the buffer was
  // admitted before any buffer of the slice taken after it was dispatched or released.
  function automatic int peak_held(Buffer b);
    int slice;
    int peak;
    longint position;
    longint last_cycle;
    Buffer other;
    slice = b.packet.slice;
    last_cycle = cycle;
    foreach (buffer_of[h]) begin
      other = buffer_of[h];
      if (other.packet.slice == slice && other.accepted && !other.packet.lost && other.seen_cycle >= 0
          && other.seen_cycle < last_cycle && (other.accept_cycle > b.accept_cycle
          || (other.accept_cycle == b.accept_cycle && other.stream > b.stream))) begin
        last_cycle = other.seen_cycle;
      end
    end
    peak = 0;
    for (longint c = b.accept_cycle; c <= last_cycle; c++) begin
      position = c - history_base;
      if (position >= 0 && position < held_history[slice].size() && held_history[slice][position] > peak) begin
        peak = held_history[slice][position];
      end
    end
    return peak;
  endfunction

  // Reassembly rules: a fragment that finds 32 entries or fewer free is released at once as FRAG_FULL, and the
  // rest of its datagram stays in its context until ageing releases it as TIMEOUT. The datagram has no tag clash
  // and rows are free (one datagram per slice), so OVERLAP and CTX_FULL cannot follow.
  function automatic Packet split_frag_full(Buffer b);
    Packet whole;
    Packet pk;
    whole = b.packet;
    pk = new_packet(whole.slice, whole.sa, b.offset == 0 ? whole.sa : 0, FRAG_FULL, whole.pass);
    pk.frag = 1'b1;
    pk.ipv6 = whole.ipv6;
    pk.udp = whole.udp;
    pk.stream = whole.stream;
    pk.accept_cycle = b.accept_cycle;
    pk.buffers.push_back(b);
    b.packet = pk;
    b.status = FRAG_FULL;
    b.status_mask = 1 << FRAG_FULL;
    foreach (whole.buffers[i]) begin
      if (whole.buffers[i] == b) begin
        whole.buffers.delete(i);
        break;
      end
    end
    whole.status = TIMEOUT;
    whole.dispatch = 1'b0;
    whole.release_sa = 0;
    foreach (whole.buffers[i]) begin
      if (whole.buffers[i].offset == 0) whole.release_sa = whole.sa;
      whole.buffers[i].status = TIMEOUT;
      whole.buffers[i].status_mask = 1 << TIMEOUT;
    end
    if (whole.buffers.size() == 0) begin
      whole.done = 1'b1;
      outstanding--;
      if (open_datagram[whole.slice] == whole) open_datagram[whole.slice] = null;
    end
    frag_full_splits++;
    return pk;
  endfunction

  function automatic void check_release_beat(int port, logic [127:0] w);
    int handle;
    int slice;
    int index;
    int status;
    int expected;
    int peak;
    Buffer b;
    Packet pk;
    Group g;
    handle = int'(w[21:0]);
    slice = int'(w[70:68]);
    index = int'(w[79:72]);
    status = int'(w[56:53]);
    beats_released++;
    if (trace) $display("[cycle %0d] release %0d handle %0d status %0d slice %0d index %0d sa %03h", cycle, port,
                        handle, status, slice, index, w[67:57]);
    releases_at_port[port]++;
    if (w[71] || w[127:80] != 0) error($sformatf("release %0d handle %0d: reserved bits set", port, handle));
    if (!buffer_of.exists(handle)) begin
      error($sformatf("release %0d: unknown handle %0d", port, handle));
      return;
    end
    b = buffer_of[handle];
    pk = b.packet;
    if (pk.lost) begin
      error($sformatf("release %0d: handle %0d from before the core reset", port, handle));
      return;
    end
    if (slice >= 0 && slice < 8) last_release_cycle[slice] = cycle;
    if (b.released) error($sformatf("release %0d: handle %0d released twice", port, handle));
    if (!b.released && b.accepted) held_count[pk.slice]--;
    b.released = 1'b1;
    if (b.seen_cycle < 0) b.seen_cycle = cycle;
    if (!b.accepted) error($sformatf("release %0d: handle %0d never taken at ingress", port, handle));

    // A fragment of random traffic may find the entries short (Reassembly rules): FRAG_FULL is legal only when
    // the slice held more than FRAG_FULL_LEVEL buffers at some time between its ingress and this release
    if (!case_mode && status == FRAG_FULL && pk.may_split && pk.status != FRAG_FULL && !pk.dispatch_seen
        && rel_group[slice] == null) begin
      peak = peak_held(b);
      if (peak < frag_full_lowest) frag_full_lowest = peak;
      if (peak <= FRAG_FULL_LEVEL) begin
        error($sformatf("release %0d handle %0d: FRAG_FULL while slice %0d held at most %0d buffers since cycle %0d",
                        port, handle, pk.slice, peak, b.accept_cycle));
      end else if (trace) begin
        $display("[cycle %0d] handle %0d FRAG_FULL with up to %0d buffers held in slice %0d", cycle, handle, peak,
                 pk.slice);
      end
      pk = split_frag_full(b);
    end

    expected = case_mode ? b.status : pk.status;
    if (case_mode ? ((1 << status) & b.status_mask) == 0 : status != expected) begin
      error($sformatf("release %0d handle %0d: status %0d, expected %0d", port, handle, status, expected));
      if (status == FRAG_FULL) begin
        $display("  slice %0d holds %0d buffers taken and not yet released", pk.slice, held_count[pk.slice]);
      end
    end
    if (int'(w[37:22]) != b.length) error($sformatf("release %0d handle %0d: length %0d, expected %0d", port,
                                                    handle, w[37:22], b.length));
    if (int'(w[50:38]) != b.offset) error($sformatf("release %0d handle %0d: offset %0d, expected %0d", port,
                                                    handle, w[50:38], b.offset));
    if (slice != pk.slice) error($sformatf("release %0d handle %0d: slice %0d, expected %0d", port, handle,
                                           slice, pk.slice));
    if (!case_mode && int'(w[67:57]) != pk.release_sa) begin
      error($sformatf("release %0d handle %0d: sa %03h, expected %03h", port, handle, w[67:57],
                      pk.release_sa));
    end
    if (b.dispatched && index != (b.tag & 8'hFF)) begin
      error($sformatf("release %0d handle %0d: index %0d, dispatched with tag index %0d", port, handle, index,
                      b.tag & 8'hFF));
    end
    if (is_dispatched_status(status) && !b.dispatched) begin
      error($sformatf("release %0d handle %0d: status %0d but never dispatched", port, handle, status));
    end

    // Packet framing in the slice's own release order
    g = rel_group[slice];
    if (g == null) begin
      if (!w[51]) error($sformatf("release %0d handle %0d: first beat without first", port, handle));
      g = new;
      g.packet = pk;
      g.index = index;
      g.status = status;
      g.key = b.key;
      g.frag = b.frag;
      g.count = 0;
      rel_group[slice] = g;
      if (next_index[slice] >= 0 && index != next_index[slice]) begin
        error($sformatf("release %0d handle %0d: slice %0d index %0d, expected %0d", port, handle, slice, index,
                        next_index[slice]));
      end
      next_index[slice] = (index + 1) % 256;
      if (index == last_started_index[slice]) last_started_released[slice] = 1'b1;
      if (pk.dispatch_seen) begin
        if (dispatch_order[slice].size() == 0 || dispatch_order[slice][0] != pk) begin
          error($sformatf("release %0d handle %0d: slice %0d releases it ahead of a packet dispatched before it",
                          port, handle, slice));
        end
        foreach (dispatch_order[slice][i]) begin
          if (dispatch_order[slice][i] == pk) begin
            dispatch_order[slice].delete(i);
            break;
          end
        end
      end
      if (!case_mode && pk.in_order) begin
        if (order_queue[pk.stream * 8 + pk.slice].size() == 0
            || order_queue[pk.stream * 8 + pk.slice][0] != pk) begin
          error($sformatf("release %0d handle %0d: overtakes an earlier packet of stream %0d in slice %0d", port,
                          handle, pk.stream, pk.slice));
        end
        foreach (order_queue[pk.stream * 8 + pk.slice][i]) begin
          if (order_queue[pk.stream * 8 + pk.slice][i] == pk) begin
            order_queue[pk.stream * 8 + pk.slice].delete(i);
            break;
          end
        end
      end
    end else begin
      if (w[51]) error($sformatf("release %0d handle %0d: first set inside a packet", port, handle));
      if (index != g.index) error($sformatf("release %0d handle %0d: index %0d inside packet of index %0d",
                                            port, handle, index, g.index));
      if (status != g.status) error($sformatf("release %0d handle %0d: status differs inside a packet", port,
                                              handle));
      if (!case_mode && pk != g.packet) begin
        error($sformatf("release %0d handle %0d: beat of another packet inside a packet", port, handle));
      end
      if (case_mode && (b.key != g.key || !b.frag || !g.frag)) begin
        error($sformatf("release %0d handle %0d: buffer of another datagram inside a packet", port, handle));
      end
    end
    g.count++;
    if (!case_mode && !w[52] && g.count >= pk.buffers.size()) begin
      error($sformatf("release %0d handle %0d: last beat without last", port, handle));
    end
    if (w[52]) begin
      if (!case_mode && g.count != pk.buffers.size()) begin
        error($sformatf("release %0d handle %0d: packet ended after %0d of %0d buffers", port, handle, g.count,
                        pk.buffers.size()));
      end
      rel_group[slice] = null;
      packets_released++;
      if (status >= 0 && status < 11) count_released[status]++;
      if (!case_mode) begin
        pk.done = 1'b1;
        outstanding--;
        if (open_datagram[pk.slice] == pk) open_datagram[pk.slice] = null;
        if (status == DECRYPTED && pk.sa_ref != null) begin
          if (pk.esn > pk.sa_ref.top) pk.sa_ref.top = pk.esn;
          replay_sa.push_back(pk.sa_ref);
          replay_n.push_back(pk.esn);
          if (replay_sa.size() > 64) begin
            void'(replay_sa.pop_front());
            void'(replay_n.pop_front());
          end
        end
      end
    end
    if (case_mode) begin
      pk.done = 1'b1;
      outstanding--;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clock-domain process: monitors, engines and drivers
  //--------------------------------------------------------------------------

  logic [1:0] credit_pulse;
  logic [1:0] cpl_valid_next;
  logic [63:0] cpl_data_next [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR [cycle %0d] watchdog: run %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Forget the core's work once its reset has acted
    if (flush_pending && cycle >= quiet_from) begin
      flush_core();
      flush_pending = 1'b0;
    end

    // Sweep end: both ingress ports ready after rst_n rose
    if (quiet && rst_n && deassert_cycle >= 0) begin
      for (int s = 0; s < 2; s++) begin
        if (ing_ready[s] && ready_first[s] < 0) begin
          ready_first[s] = cycle;
          if (cycle - deassert_cycle < SWEEP_CYCLES) begin
            error($sformatf("ing%0d_ready high %0d cycles after rst_n rose, before the %0d-cycle sweep", s,
                            cycle - deassert_cycle, SWEEP_CYCLES));
          end
        end
      end
      if (ready_first[0] >= 0 && ready_first[1] >= 0) begin
        quiet = 1'b0;
        power_grace = 1'b0;
        sweep_seen = 1'b1;
        sweep_end_cycle = cycle;
        dsp_limit = dsp_credits_reg;
        $display("[cycle %0d] sweep ended %0d cycles after rst_n rose", cycle, cycle - deassert_cycle);
      end
    end

    // Outputs held quiet through the reset and the sweep
    if (quiet && cycle >= quiet_from) begin
      if (ing_ready != 0 && !rst_n) error($sformatf("ing_ready %b during core reset", ing_ready));
      if (dsp_valid != 0) error($sformatf("dsp_valid %b during core reset or sweep", dsp_valid));
      if (rel_valid != 0) error($sformatf("rel_valid %b during core reset or sweep", rel_valid));
      if (cpl_credit != 0) error($sformatf("cpl_credit %b during core reset or sweep", cpl_credit));
    end

    // Ingress handshakes
    for (int s = 0; s < 2; s++) begin
      if (!ing_valid[s]) offer_gaps[s]++;
      if (!ing_ready[s]) ready_low[s]++;
    end
    if (ing_valid[0] && ing_ready[0] && ing_valid[1] && ing_ready[1]) both_taken_cycles++;
    for (int s = 0; s < 2; s++) begin
      if (ing_valid[s] && ing_ready[s]) begin
        ingress_accept(s);
        if (!presetn) handshakes_in_apb_reset++;
      end
    end
    if (!case_mode) begin
      if (history_base < 0) history_base = cycle;
      for (int s = 0; s < 8; s++) held_history[s].push_back(held_count[s]);
    end

    // Dispatch beats
    for (int p = 0; p < 2; p++) begin
      if (dsp_valid[p] && !(quiet && (cycle >= quiet_from || power_grace))) check_dispatch_beat(p, dsp_data[p]);
    end

    // Release beats
    for (int p = 0; p < 2; p++) begin
      if (rel_valid[p] && rel_ready[p] && !(quiet && (cycle >= quiet_from || power_grace))) begin
        check_release_beat(p, rel_data[p]);
      end
    end

    // A slice that holds buffers must release one within starve_limit cycles
    for (int s = 0; s < 8; s++) begin
      if (starve_limit == 0 || held_count[s] == 0) begin
        last_release_cycle[s] = cycle;
      end else if (cycle - last_release_cycle[s] > starve_limit) begin
        error($sformatf("slice %0d holds %0d buffers and released none in %0d cycles", s, held_count[s],
                        starve_limit));
        last_release_cycle[s] = cycle;
      end
    end

    // Completion credits
    for (int p = 0; p < 2; p++) begin
      if (cpl_credit[p] && rst_n) begin
        cpl_credits[p]++;
        if (cpl_credits[p] > CPL_PORT_DEPTH) begin
          error($sformatf("cpl%0d_credit gave %0d credits for a queue of %0d", p, cpl_credits[p],
                          CPL_PORT_DEPTH));
        end
      end
    end

    // Engines, which are reset with the block
    credit_pulse = '0;
    cpl_valid_next = '0;
    cpl_data_next[0] = '0;
    cpl_data_next[1] = '0;
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        engine_fifo[p].delete();
        completion_queue[p].delete();
        engine_outstanding[p] = 0;
        cpl_credits[p] = 0;
        dsp_group[p] = null;
      end
      held.delete();
    end else begin
      engine_step();
    end
    if (spurious_credit) credit_pulse = 2'($urandom());
    if (stale_inject) begin
      for (int p = 0; p < 2; p++) begin
        cpl_valid_next[p] = 1'b1;
        cpl_data_next[p] = {16'h0, 32'h0, 2'b00, 2'b01, 1'b0, 3'(stale_count % 8), 8'(stale_count / 8 % 4)};
        stale_count++;
      end
    end
    dsp_credit <= credit_pulse;
    cpl_valid <= cpl_valid_next;
    cpl_data[0] <= cpl_data_next[0];
    cpl_data[1] <= cpl_data_next[1];

    // Next descriptors
    for (int s = 0; s < 2; s++) begin
      if (mode != MODE_OFF && stream_queue[s].size() < 2 && $urandom_range(99, 0) < offer_percent) begin
        generate_item(s);
      end
      if (stream_queue[s].size() > 0) begin
        ing_valid[s] <= 1'b1;
        ing_data[s] <= stream_queue[s][0].data;
      end else begin
        ing_valid[s] <= 1'b0;
        ing_data[s] <= '0;
      end
    end

    // Release readiness
    for (int p = 0; p < 2; p++) begin
      case (release_mode[p])
        0: rel_ready[p] <= 1'b1;
        1: rel_ready[p] <= 1'b0;
        3: rel_ready[p] <= $urandom_range(99, 0) < ready_percent;
        default: rel_ready[p] <= $urandom_range(1, 0);
      endcase
    end
  end

  // Consume beats, return dispatch credits and send completions
  function automatic void engine_step();
    logic [255:0] w;
    Completion c;
    Buffer b;
    bit pass;
    int chosen;
    for (int p = 0; p < 2; p++) begin
      if (engine_run[p] && engine_fifo[p].size() > 0 && $urandom_range(99, 0) < engine_rate) begin
        w = engine_fifo[p].pop_front();
        engine_outstanding[p]--;
        credit_pulse[p] = 1'b1;
        if (w[52]) begin
          c = new;
          pass = 1'b1;
          if (buffer_of.exists(int'(w[21:0]))) begin
            b = buffer_of[int'(w[21:0])];
            c.packet = b.packet;
            pass = case_mode ? b.pass : b.packet.pass;
          end
          c.word = {16'h0, w[191:160], 2'b00, w[69:68], pass, w[82:72]};
          c.due = cycle + (case_mode ? 1 : $urandom_range(cpl_delay_max, 1));
          if (c.packet != null && c.packet.hold) held.push_back(c);
          else completion_queue[case_mode ? 0 : p].push_back(c);
        end
      end
    end

    // Held completions of a case go back in reverse order once all have arrived
    if (case_mode && case_hold_size > 0 && case_hold_left == 0 && held.size() == case_hold_size) begin
      for (int i = held.size() - 1; i >= 0; i--) begin
        held[i].due = cycle + 1;
        completion_queue[0].push_back(held[i]);
      end
      held.delete();
      case_hold_size = 0;
    end

    for (int p = 0; p < 2; p++) begin
      chosen = -1;
      if (cpl_credits[p] > 0) begin
        foreach (completion_queue[p][i]) begin
          if (completion_queue[p][i].due <= cycle) begin
            chosen = i;
            break;
          end
          if (case_mode) break;
        end
      end
      if (chosen >= 0) begin
        cpl_valid_next[p] = 1'b1;
        cpl_data_next[p] = completion_queue[p][chosen].word;
        if (trace) $display("[cycle %0d] completion %0d tag %03h pass %0d", cycle, p,
                            completion_queue[p][chosen].word[10:0], completion_queue[p][chosen].word[11]);
        completion_queue[p].delete(chosen);
        cpl_credits[p]--;
      end
    end
  endfunction

  // APB ready through the APB reset and its synchronizer
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_low_edges++;
      preset_high_edges = 0;
    end else begin
      preset_high_edges++;
      preset_low_edges = 0;
    end
    if (apb_pready && !presetn) error("apb_pready high while presetn is low");
    if (apb_pready && presetn && preset_high_edges <= 2) begin
      error($sformatf("apb_pready high %0d pclk cycles after presetn rose", preset_high_edges));
    end
  end

  initial begin
    #1ms;
    $display("ERROR time watchdog: run %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // Requests are served by one process, so the bus sequence below exists once
  bit apb_request = 1'b0;
  bit apb_answered = 1'b0;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit request_at_once;
  logic [31:0] answer_rdata;
  bit answer_slverr;
  bit answer_aborted;

  initial begin
    forever begin
      wait (apb_request);
      apb_request = 1'b0;
      apb_drive(request_write, request_addr, request_wdata, request_at_once, answer_rdata, answer_slverr,
                answer_aborted);
      apb_answered = 1'b1;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit at_once, output logic [31:0] rdata, output bit slverr,
                            output bit aborted);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_at_once = at_once;
    apb_answered = 1'b0;
    apb_request = 1'b1;
    wait (apb_answered);
    rdata = answer_rdata;
    slverr = answer_slverr;
    aborted = answer_aborted;
  endtask

  task automatic apb_drive(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input bit at_once, output logic [31:0] rdata, output bit slverr,
                           output bit aborted);
    int waited;
    waited = 0;
    aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    if (!at_once) begin
      @(posedge pclk);
      #0.1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) break;
      waited++;
      if (waited > 3000) begin
        error($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1'b1, addr, data, 1'b0, rdata, slverr, aborted);
    if (slverr) error($sformatf("APB write to %03h returned pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, 1'b0, data, slverr, aborted);
    if (slverr) error($sformatf("APB read of %03h returned pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("register %s (%03h) read %08h, expected %08h under mask %08h", name, addr, data, expected,
                      mask));
    end
  endtask

  task automatic program_key(input logic [97:0] key, input int age_interval);
    hash_key = key;
    apb_write(ADDR_HASH_KEY0, key[31:0]);
    apb_write(ADDR_HASH_KEY0 + 12'h4, key[63:32]);
    apb_write(ADDR_HASH_KEY0 + 12'h8, key[95:64]);
    apb_write(ADDR_HASH_KEY0 + 12'hC, {30'h0, key[97:96]});
    apb_write(ADDR_AGE_INTERVAL, 32'(age_interval));
    apb_write(ADDR_APPLY, 32'h1);
    $display("[cycle %0d] hash key %025h and ageing interval %0d applied", cycle, key, age_interval);
  endtask

  task automatic sa_install(Sa sa, input logic [63:0] top, input bit return_held_first = 1'b0);
    logic [63:0] row;
    row = '0;
    row[59:0] = top[59:0];
    row[60] = sa.esn;
    apb_write(ADDR_SA_DATA_LO, row[31:0]);
    apb_write(ADDR_SA_DATA_HI, row[63:32]);

    // Return the held completions only now, so that they are still arriving when the command reaches the slice
    if (return_held_first) return_all_held();
    apb_write(ADDR_SA_CMD, 32'h8001_0000 | 32'(sa.number));
    sa.gen = (sa.gen + 1) % 4;
    sa.installed = 1'b1;
    sa.install_top = top;
    sa.top = top;
    if (sa.next_n <= top) sa.next_n = top + 1;
  endtask

  task automatic sa_read(input int number, output logic [63:0] row);
    apb_write(ADDR_SA_CMD, 32'h8000_0000 | 32'(number));
    apb_read(ADDR_SA_RDATA_LO, row[31:0]);
    apb_read(ADDR_SA_RDATA_HI, row[63:32]);
  endtask

  task automatic sa_check(Sa sa);
    logic [63:0] row;
    sa_read(sa.number, row);
    if (row != high_water_row(sa)) begin
      error($sformatf("SA %03h row %016h, expected %016h", sa.number, row, high_water_row(sa)));
    end
  endtask

  task automatic install_all();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      foreach (tunnels[s][i]) begin
        foreach (tunnels[s][i].sas[j]) begin
          if (tunnels[s][i].sas[j].in_traffic) begin
            sa_install(tunnels[s][i].sas[j], tunnels[s][i].sas[j].install_top);
            count++;
          end
        end
      end
    end
    $display("[cycle %0d] %0d SAs installed", cycle, count);
  endtask

  // Read the counters back to back, each setup phase in the cycle after the previous access completes
  task automatic check_counters();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    for (int n = 0; n < 11; n++) begin
      apb_access(1'b0, ADDR_COUNT + 12'(4 * n), 32'h0, n > 0, value, slverr, aborted);
      if (slverr) error($sformatf("APB read of COUNT[%0d] returned pslverr", n));
      if (value != 32'(count_released[n])) begin
        error($sformatf("COUNT[%0d] reads %0d, %0d packets released with that status", n, value,
                        count_released[n]));
      end
    end
    $display("[cycle %0d] counters read: %0d decrypted, %0d integrity, %0d replay, %0d replay late, %0d stale",
             cycle, count_released[0], count_released[1], count_released[2], count_released[3],
             count_released[4]);
  endtask

  //--------------------------------------------------------------------------
  // Sequencing helpers
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sweep();
    longint start;
    start = cycle;
    while (!sweep_seen) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        error("ingress never became ready after the core reset");
        finish_run();
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    quiet = 1'b1;
    power_grace = 1'b1;
    quiet_from = 8;
    ready_first[0] = -1;
    ready_first[1] = -1;
    for (int s = 0; s < 8; s++) begin
      next_index[s] = -1;
      dispatch_order[s].delete();
    end
    engine_run[0] = 1'b1;
    engine_run[1] = 1'b1;
    repeat (12) @(posedge clk);
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    deassert_cycle = cycle;
    wait_sweep();
  endtask

  // Assert rst_n at a clock edge and hold it; the caller releases it with core_reset_end
  task automatic core_reset_begin(input bit inject);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    stale_inject = inject;
    quiet = 1'b1;
    quiet_from = cycle + RESET_GRACE;
    flush_pending = 1'b1;
    sweep_seen = 1'b0;
    deassert_cycle = -1;
    ready_first[0] = -1;
    ready_first[1] = -1;
    $display("[cycle %0d] rst_n asserted", cycle);
    while (flush_pending) @(posedge clk);
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    deassert_cycle = cycle;
    $display("[cycle %0d] rst_n released", cycle);
  endtask

  task automatic stop_and_drain(int limit);
    longint start;
    mode = MODE_OFF;
    start = cycle;
    while (stream_queue[0].size() > 0 || stream_queue[1].size() > 0 || outstanding > 0 || held.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d packets still outstanding %0d cycles after traffic stopped", outstanding, limit));
        report_outstanding();
        return;
      end
    end
    $display("[cycle %0d] drained: %0d packets and %0d buffers released, at most %0d buffers held in one slice",
             cycle, packets_released, beats_released, most_held());
  endtask

  function automatic int most_held();
    int peak;
    peak = 0;
    foreach (held_peak[s]) if (held_peak[s] > peak) peak = held_peak[s];
    return peak;
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (buffer_of[h]) begin
      if (!buffer_of[h].packet.done && !buffer_of[h].packet.lost && shown < 10) begin
        $display("  outstanding handle %0d: slice %0d sa %03h status %0d accepted %0d dispatched %0d released %0d",
                 h, buffer_of[h].packet.slice, buffer_of[h].packet.sa, buffer_of[h].packet.status,
                 buffer_of[h].accepted, buffer_of[h].dispatched, buffer_of[h].released);
        shown++;
      end
    end
  endfunction

  task automatic wait_done(Packet pk, int limit);
    longint start;
    start = cycle;
    while (!pk.done) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("handle %0d not released within %0d cycles", pk.buffers[0].handle, limit));
        return;
      end
    end
  endtask

  task automatic wait_held(int n, int limit);
    longint start;
    start = cycle;
    while (held.size() < n) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("only %0d of %0d held completions arrived", held.size(), n));
        return;
      end
    end
  endtask

  // Poll the SA's row until the update of an earlier completion has been written
  task automatic wait_top(Sa sa, int limit);
    logic [63:0] row;
    longint start;
    start = cycle;
    sa_read(sa.number, row);
    while (row != high_water_row(sa)) begin
      if (cycle - start > limit) begin
        error($sformatf("SA %03h row %016h, expected %016h after its update", sa.number, row,
                        high_water_row(sa)));
        return;
      end
      sa_read(sa.number, row);
    end
  endtask

  // Return the held completion of one packet
  task automatic return_held(Packet pk);
    foreach (held[i]) begin
      if (held[i].packet == pk) begin
        held[i].due = cycle + 1;
        completion_queue[0].push_back(held[i]);
        held.delete(i);
        return;
      end
    end
    error($sformatf("no held completion for handle %0d", pk.buffers[0].handle));
  endtask

  // Return every held completion at once, alternating the two completion ports in a random order
  task automatic return_all_held();
    held.shuffle();
    foreach (held[i]) begin
      held[i].due = cycle + 1;
      completion_queue[i % 2].push_back(held[i]);
    end
    held.delete();
  endtask

  // High half of an ESN inferred from the 32-bit field and T (Anti-replay rules, W = 256)
  function automatic logic [63:0] infer(logic [63:0] top, logic [31:0] field, bit esn);
    logic [31:0] high;
    logic [31:0] bottom;
    if (!esn) return {32'h0, field};
    bottom = top[31:0] - 32'd255;
    if (top[31:0] >= 32'd255) high = field >= bottom ? top[63:32] : top[63:32] + 32'd1;
    else high = field >= bottom ? top[63:32] - 32'd1 : top[63:32];
    return {high, field};
  endfunction

  // Anti-replay rules of a 32-bit or ESN SA, held in the bench: the high-water mark and the numbers received
  // inside the window. Each packet waits for its release, so the model is exact.
  task automatic window_model(Sa sa, int stream, int count);
    logic [63:0] top;
    logic [63:0] base;
    logic [63:0] n;
    logic [63:0] directed [$];
    logic [63:0] received [$];
    bit seen [logic [63:0]];
    int pick;
    int status;
    bit pass;
    Packet pk;
    top = sa.top;
    base = top;

    // Advances that clear across bit 127/128 and across bit 255/0 of the circular window
    directed = '{base + 64'h0FF, base + 64'h1C0, base + 64'h210, base + 64'h1FF, base + 64'h1C0, base + 64'h27F,
                 base + 64'h281, base + 64'h280, base + 64'h2FF, base + 64'h385, base + 64'h300, base + 64'h47F,
                 base + 64'h500, base + 64'h590, base + 64'h57F, base + 64'h4FF, base + 64'h680, base + 64'h67F,
                 base + 64'h7A9, base + 64'h850, base + 64'h8C0, base + 64'h8A9};

    // Then positions drawn at random: receive the number at position p, move T on without passing it, advance
    // past the position so that the range mask clears it, then the number that the position now stands for
    // must pass
    for (int j = 0; j < 8; j++) begin
      logic [63:0] at;
      logic [63:0] next;
      at = base + 64'h900 + 64'(j * 1024) + 64'($urandom_range(255, 0));
      next = at + 64'($urandom_range(250, 2));
      directed.push_back(at);
      directed.push_back(next);
      directed.push_back(at + 64'd256 + 64'($urandom_range(int'(next - at) - 1, 1)));
      directed.push_back(at + 64'd256);
    end
    for (int i = 0; i < directed.size() + count; i++) begin
      pick = $urandom_range(99, 0);
      if (pick < 35) n = top + 64'($urandom_range(300, 1));
      else if (pick < 40) n = top + 64'($urandom_range(2000, 256));
      else if (pick < 80) n = top - 64'($urandom_range(300, 0));
      else if (received.size() > 0) n = received[$urandom_range(received.size() - 1, 0)];
      else n = top + 64'd1;
      pass = $urandom_range(99, 0) >= 10;
      if (i < directed.size()) begin
        n = directed[i];
        pass = 1'b1;
      end
      n = infer(top, n[31:0], sa.esn);
      if (n + 64'd256 <= top || (seen.exists(n) && n <= top)) status = REPLAY;
      else status = pass ? DECRYPTED : INTEGRITY;
      pk = make_single(stream, sa.tunnel, sa.number, n, status, pass);
      wait_done(pk, 1000);
      if (status == DECRYPTED) begin
        seen[n] = 1'b1;
        received.push_back(n);
        if (n > top) top = n;
      end
    end
    sa.top = top;
    sa.next_n = top + 64'd1;
  endtask

  task automatic start_traffic(input int age_interval = 256);
    power_up();
    program_key(random_key(), age_interval);
    make_tunnels(3, 2);
    install_all();
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic run_workload();
    longint start_count;
    longint start_cycle;
    real start_ns;
    real rate;
    watchdog_cycles = 40000;
    start_traffic();
    mode = MODE_MIX;
    $display("[cycle %0d] workload started: both streams offered every cycle", cycle);
    wait_cycles(500);
    start_count = accepted_total;
    start_cycle = cycle;
    start_ns = $realtime;
    for (int s = 0; s < 2; s++) begin
      offer_gaps[s] = 0;
      ready_low[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(600);
      $display("[cycle %0d] %0d descriptors accepted, %0d dispatch beats, %0d buffers released", cycle,
               accepted_total, beats_dispatched, beats_released);
    end
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("[cycle %0d] window of %0d cycles: streams not offered in %0d and %0d cycles, not ready in %0d and %0d",
             cycle, cycle - start_cycle, offer_gaps[0], offer_gaps[1], ready_low[0], ready_low[1]);
    if (offer_gaps[0] != 0 || offer_gaps[1] != 0) error("a stream was not offered in every cycle of the window");
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE descriptors_per_cycle %0.4f", rate);
    if (rate < 1.995) error($sformatf("workload took %0.4f descriptors per cycle, below 1.995", rate));
    stop_and_drain(4000);
    check_counters();
    for (int s = 0; s < 8; s++) sa_check(tunnels[s][0].sas[0]);
  endtask

  task automatic run_latency();
    Packet pk;
    Tunnel t;
    Sa sa;
    watchdog_cycles = 30000;
    start_traffic();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 8; s++) begin
        t = pick_tunnel(s);
        sa = pick_sa(t);
        pk = make_single((round + s) % 2, t, sa.number, take_number(sa), DECRYPTED, 1'b1);
        wait_done(pk, 400);
        if (pk.latency > max_latency) max_latency = pk.latency;
        $display("[cycle %0d] slice %0d stream %0d: dispatched %0d cycles after ingress", cycle, s,
                 (round + s) % 2, pk.latency);
        wait_cycles($urandom_range(5, 0));
      end
    end
    $display("FIGURE dispatch_latency_cycles %0d", max_latency);
    if (max_latency > 15) error($sformatf("dispatch latency %0d cycles, above 15", max_latency));
    check_counters();
  endtask

  task automatic run_one_slice();
    longint start_count;
    longint start_cycle;
    real rate;
    Sa fresh;
    Sa probe [8];
    watchdog_cycles = 30000;
    start_traffic();
    target_slice = 5;
    mode = MODE_SINGLES;
    knob_datagram = 0;
    $display("[cycle %0d] both streams to slice %0d", cycle, target_slice);
    wait_cycles(300);
    start_count = accepted_total;
    start_cycle = cycle;

    // Install an SA of the same slice in the middle of the burst
    fresh = new_sa(tunnels[5][0], 1'b0, 64'h2000, 1'b0);
    sa_install(fresh, 64'h2000);
    fresh.in_traffic = 1'b1;
    $display("[cycle %0d] SA %03h installed during the burst", cycle, fresh.number);
    wait_cycles(1500);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE one_slice_descriptors_per_cycle %0.4f", rate);
    $display("[cycle %0d] cycles with both streams taken: %0d", cycle, both_taken_cycles);
    if (rate < 0.330) error($sformatf("one slice took %0.4f descriptors per cycle, below one per three cycles",
                                      rate));
    if (both_taken_cycles == 0) error("the two streams were never taken in one cycle");

    // An SA install and reads in every slice while both streams keep its input queue full, so that each
    // command waits the bounded time and meets completions in every round
    for (int s = 0; s < 8; s++) begin
      target_slice = s;
      wait_cycles(90);
      probe[s] = new_sa(tunnels[s][0], s % 2 == 1, 64'h0000_0002_0000_3000 + 64'(s << 8), 1'b0);
      if (!probe[s].esn) probe[s].install_top = 64'h3000 + 64'(s << 8);
      sa_install(probe[s], probe[s].install_top);
      sa_check(probe[s]);
      $display("[cycle %0d] SA %03h installed and read during a burst to slice %0d", cycle, probe[s].number, s);
    end
    target_slice = 5;

    // Fragments of one slice on both streams
    mode = MODE_MIX;
    knob_datagram = 150;
    wait_cycles(600);
    stop_and_drain(4000);
    check_counters();
    sa_check(fresh);
  endtask

  task automatic run_release_hold();
    longint start_beats;
    watchdog_cycles = 40000;

    // Buffers pile up behind the held port, so fragments find the kept-back entries and their datagrams age
    // out; AGE_INTERVAL 8 (a sweep of 2,048 cycles) lets those TIMEOUT releases come within the run
    start_traffic(8);
    release_mode[0] = 1;
    release_mode[1] = 2;
    knob_datagram = 100;
    mode = MODE_MIX;
    start_beats = beats_released;
    $display("[cycle %0d] rel0_ready held low, rel1_ready toggling", cycle);
    wait_cycles(800);
    $display("[cycle %0d] %0d buffers released with rel0 held", cycle, beats_released - start_beats);
    $display("FIGURE held_port_release_per_cycle %0.3f", real'(beats_released - start_beats) / 800.0);
    if (releases_at_port[0] != 0) error("release accepted on the port held not ready");
    release_mode[0] = 2;
    release_mode[1] = 1;
    wait_cycles(1);
    start_beats = releases_at_port[1];
    $display("[cycle %0d] rel1_ready held low, rel0_ready toggling", cycle);
    wait_cycles(800);
    if (releases_at_port[1] != start_beats) error("release accepted on the port held not ready");
    release_mode[0] = 2;
    release_mode[1] = 2;
    wait_cycles(300);

    // Stream 0 feeds the south row and stream 1 the north row while each port is ready in a quarter of the
    // cycles, so both slices of every column always have a release waiting. Every slice must keep releasing.
    row_split = 1'b1;
    ready_percent = 25;
    release_mode[0] = 3;
    release_mode[1] = 3;
    wait_cycles(200);
    starve_limit = 500;
    $display("[cycle %0d] rows split over the streams, ports ready a quarter of the time", cycle);
    wait_cycles(1500);
    starve_limit = 0;
    row_split = 1'b0;
    release_mode[0] = 2;
    release_mode[1] = 2;
    stop_and_drain(12000);
    $display("[cycle %0d] %0d fragments released as FRAG_FULL", cycle, frag_full_splits);
    if (frag_full_splits > 0) begin
      $display("[cycle %0d] the lowest count of buffers held around a FRAG_FULL admission was %0d (legal above %0d)",
               cycle, frag_full_lowest, FRAG_FULL_LEVEL);
    end
    check_counters();
  endtask

  // Open count datagrams in every slice, which fills the lowest context rows, then complete them while
  // keeping the slice's fragment entries above the reserve
  task automatic fill_contexts(int count);
    Packet fill [8][$];
    int oldest [8];
    int sent [8];
    int frag_id [8];
    Tunnel t;
    Sa sa;
    Packet pk;
    Buffer b;
    logic [63:0] n;
    for (int s = 0; s < 8; s++) begin
      oldest[s] = 0;
      sent[s] = 0;
      frag_id[s] = 0;
    end
    for (int k = 0; k < count; k++) begin
      for (int s = 0; s < 8; s++) begin
        t = tunnels[s][0];
        sa = t.sas[0];
        frag_id[s]++;
        if (context_tag(t.index, 32'(frag_id[s])) == reserved_tag[s]) frag_id[s]++;
        n = take_number(sa);
        pk = new_packet(s, sa.number, sa.number, DECRYPTED, 1'b1);
        pk.sa_ref = sa;
        pk.gen = sa.gen;
        pk.esn = n;
        pk.check_esn = 1'b1;
        b = add_buffer(pk, s / 4, 16, 1'b1, 1'b1, 0, t, 32'(frag_id[s]), sa.number, n[31:0]);
        fill[s].push_back(pk);
      end
    end
    while (stream_queue[0].size() > 0 || stream_queue[1].size() > 0) @(posedge clk);
    $display("[cycle %0d] %0d datagrams open in every slice", cycle, count);
    for (int k = 0; k < count; k++) begin
      for (int s = 0; s < 8; s++) begin
        while (oldest[s] < sent[s] && fill[s][oldest[s]].done) oldest[s]++;
        while (sent[s] - oldest[s] >= 6) begin
          @(posedge clk);
          while (oldest[s] < sent[s] && fill[s][oldest[s]].done) oldest[s]++;
        end
        pk = fill[s][k];
        b = add_buffer(pk, s / 4, 40, 1'b1, 1'b0, 2, tunnels[s][0], pk.buffers[0].data[87:56], 0, 0);
        sent[s]++;
      end
    end
    for (int s = 0; s < 8; s++) begin
      foreach (fill[s][i]) wait_done(fill[s][i], 3000);
    end
    $display("[cycle %0d] the %0d datagrams of every slice completed", cycle, count);
  endtask

  // The datagram of a context opened in row 0 just after a reset is visited in the first ageing step and again
  // 256 steps later. Its TIMEOUT must come between one sweep after its fragment and the 257th step.
  task automatic wait_timeout(Packet pk, longint sweep_end, int interval);
    longint deadline;
    deadline = sweep_end + 257 * interval + 200;
    while (!pk.done) begin
      @(posedge clk);
      if (cycle > deadline) begin
        error($sformatf("handle %0d of slice %0d not timed out %0d cycles after the sweep end (257 steps of %0d)",
                        pk.buffers[0].handle, pk.slice, cycle - sweep_end, interval));
        return;
      end
    end
    if (cycle - pk.accept_cycle < 256 * interval) begin
      error($sformatf("handle %0d timed out %0d cycles after its fragment, less than one sweep",
                      pk.buffers[0].handle, cycle - pk.accept_cycle));
    end
  endtask

  task automatic run_core_reset();
    Packet first [2];
    Packet orphan [8];
    Tunnel t;
    longint sweep_end;
    watchdog_cycles = 60000;

    // AGE_INTERVAL 64 gives a sweep of 16,384 cycles, within the run
    start_traffic(64);
    mode = MODE_MIX;
    wait_cycles(400);
    mode = MODE_OFF;
    $display("[cycle %0d] core reset in mid-traffic, %0d packets in flight", cycle, outstanding);

    // Offer completions through the whole reset, then a descriptor that waits for the sweep
    core_reset_begin(1'b1);
    for (int s = 0; s < 2; s++) begin
      t = pick_tunnel(s * 3);
      first[s] = make_single(s, t, t.sas[0].number, 64'h100, NO_SA, 1'b1);
    end

    // Then a lone fragment for every slice, the first after the reset, which opens context row 0
    for (int s = 0; s < 8; s++) begin
      t = tunnels[s][2];
      reserved_tag[s] = context_tag(t.index, 32'h0000_0F00);
      orphan[s] = new_packet(s, 0, 0, TIMEOUT, 1'b1);
      void'(add_buffer(orphan[s], s / 4, 800, 1'b1, 1'b0, 100, t, 32'h0000_0F00, 0, 0));
    end
    wait_cycles(12);
    core_reset_end();
    @(posedge clk);
    stale_inject = 1'b0;
    wait_sweep();
    sweep_end = ready_first[0] > ready_first[1] ? ready_first[0] : ready_first[1];
    for (int s = 0; s < 2; s++) begin
      if (first[s].accept_cycle != ready_first[s]) begin
        error($sformatf("descriptor on stream %0d taken at cycle %0d, ready first high at %0d", s,
                        first[s].accept_cycle, ready_first[s]));
      end
    end
    for (int s = 0; s < 2; s++) wait_done(first[s], 500);

    // Firmware installs its SAs again, then 209 datagrams open at once in every slice, so that a context
    // opens while rows 0 to 207 are all live
    install_all();
    fill_contexts(209);

    // Traffic resumes
    mode = MODE_MIX;
    wait_cycles(800);
    mode = MODE_OFF;
    foreach (orphan[s]) wait_timeout(orphan[s], sweep_end, 64);
    $display("[cycle %0d] lone fragments of every slice timed out in the ageing step after the first sweep", cycle);
    for (int s = 0; s < 8; s++) reserved_tag[s] = -1;
    stop_and_drain(4000);
    check_counters();
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    Sa spare;
    watchdog_cycles = 40000;
    power_up();
    program_key(random_key(), 64);
    make_tunnels(3, 2);
    install_all();
    spare = new_sa(tunnels[2][0], 1'b0, 64'h4000, 1'b0);
    mode = MODE_MIX;
    wait_cycles(300);

    // APB reset while an SA read waits on the core
    handshakes_in_apb_reset = 0;
    fork
      begin
        apb_access(1'b1, ADDR_SA_CMD, 32'h8000_0000 | 32'(spare.number), 1'b0, data, slverr, aborted);
        $display("[cycle %0d] SA command %s by the APB reset", cycle, aborted ? "abandoned" : "not reached");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.1;
        presetn = 1'b0;
        $display("[cycle %0d] presetn asserted in mid-traffic", cycle);
      end
    join
    repeat (8) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    $display("[cycle %0d] presetn released, ID read starts in the same cycle", cycle);
    apb_access(1'b0, ADDR_ID, 32'h0, 1'b1, data, slverr, aborted);
    if (data != ID_VALUE || slverr) error($sformatf("first access after the APB reset read %08h", data));
    if (handshakes_in_apb_reset == 0) error("ingress stopped during the APB reset");
    dsp_credits_reg = DEFAULT_DSP_CREDITS;

    // Registers are back at their defaults while the core keeps its key
    apb_expect(ADDR_HASH_KEY0, 32'h0, 32'hFFFF_FFFF, "HASH_KEY0");
    apb_expect(ADDR_HASH_KEY0 + 12'h4, 32'h0, 32'hFFFF_FFFF, "HASH_KEY1");
    apb_expect(ADDR_HASH_KEY0 + 12'h8, 32'h0, 32'hFFFF_FFFF, "HASH_KEY2");
    apb_expect(ADDR_HASH_KEY0 + 12'hC, 32'h0, 32'h0000_0003, "HASH_KEY3");
    apb_expect(ADDR_AGE_INTERVAL, 32'h100, 32'h0000_FFFF, "AGE_INTERVAL");
    apb_expect(ADDR_DSP_CREDITS, 32'd16, 32'h0000_00FF, "DSP_CREDITS");
    apb_expect(ADDR_SA_CMD, 32'h0, 32'h0001_07FF, "SA_CMD");
    apb_expect(ADDR_SA_DATA_LO, 32'h0, 32'hFFFF_FFFF, "SA_DATA_LO");
    apb_expect(ADDR_SA_DATA_HI, 32'h0, 32'hFFFF_FFFF, "SA_DATA_HI");
    apb_expect(ADDR_SA_STATUS, 32'h0, 32'h0000_0001, "SA_STATUS");
    apb_expect(ADDR_SA_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "SA_RDATA_LO");
    apb_expect(ADDR_SA_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "SA_RDATA_HI");
    wait_cycles(300);

    // Firmware writes its settings again
    program_key(hash_key, 64);
    wait_cycles(300);

    // Assert presetn between two pclk edges in the cycle in which a write completes: pready must fall with it
    fork
      apb_access(1'b1, ADDR_DSP_CREDITS, 32'd9, 1'b0, data, slverr, aborted);
      begin
        while (!apb_pready) #0.25;
        #1.0;
        presetn = 1'b0;
        #0.2;
        if (apb_pready) error("apb_pready still high after presetn was asserted");
        $display("[cycle %0d] presetn asserted while apb_pready was high", cycle);
      end
    join
    repeat (4) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_DSP_CREDITS, 32'h0, 1'b1, data, slverr, aborted);
    if (data[7:0] != 8'd16 || slverr) error($sformatf("first access after the second APB reset read %08h", data));
    apb_expect(ADDR_HASH_KEY0, 32'h0, 32'hFFFF_FFFF, "HASH_KEY0");
    apb_expect(ADDR_AGE_INTERVAL, 32'h100, 32'h0000_FFFF, "AGE_INTERVAL");
    program_key(hash_key, 64);
    wait_cycles(200);
    stop_and_drain(4000);
    check_counters();
    for (int s = 0; s < 8; s += 3) sa_check(tunnels[s][0].sas[0]);
  endtask

  // An APB reset inside the sweep while an install of SA 005 waits in the core, then one of four requests from
  // firmware, each after a core reset of its own: an install, an SA read, a counter read, and APPLY
  task automatic run_apb_reset_command();
    logic [31:0] data;
    logic [31:0] key_low;
    logic [63:0] row;
    logic [63:0] expected;
    bit slverr;
    bit aborted;
    longint reset_cycle;
    string request [4];
    watchdog_cycles = cycle + 40000;
    request = '{"an install of SA 107", "a read of SA 107", "a read of COUNT[0]", "an APPLY"};
    if (!sweep_seen) power_up();

    for (int part = 0; part < 4; part++) begin
      $display("[cycle %0d] part %0d: APB reset inside the sweep, then %s", cycle, part, request[part]);

      // Shift pclk against clk by a random share of its period
      pclk_stretch_ns = 0.001 * real'($urandom_range(9999, 0));

      // Give the core a key of its own, which it takes again from the registers after the core reset
      if (part == 3) program_key(random_key(), 256);

      // Reset the core, then start the install of SA 005, which waits in the core for the sweep
      core_reset_begin(1'b0);
      core_reset_end();
      apb_write(ADDR_SA_DATA_LO, 32'h0000_1000);
      apb_write(ADDR_SA_DATA_HI, 32'h0);
      reset_cycle = deassert_cycle + longint'($urandom_range(170, 140));
      fork
        begin
          apb_access(1'b1, ADDR_SA_CMD, 32'h8001_0005, 1'b0, data, slverr, aborted);
          if (!aborted) error($sformatf("install of SA 005 answered %0d cycles after rst_n rose, inside the sweep",
                                        cycle - deassert_cycle));
        end
        begin
          while (cycle < reset_cycle) @(posedge clk);
          #0.1;
          if (sweep_seen) error("ports open before the APB reset, which was to fall inside the sweep");
          presetn = 1'b0;
          $display("[cycle %0d] presetn asserted %0d cycles after rst_n rose, install of SA 005 unanswered", cycle,
                   cycle - deassert_cycle);
          repeat (2) @(posedge pclk);
          #0.1;
          presetn = 1'b1;
          $display("[cycle %0d] presetn released, %s starts in the same cycle", cycle, request[part]);
        end
      join

      // Give firmware's request in the first cycle after the APB reset, each access set up as the last one ends
      case (part)
        0: begin
          apb_access(1'b1, ADDR_SA_DATA_LO, 32'h0000_2000, 1'b1, data, slverr, aborted);
          apb_access(1'b1, ADDR_SA_DATA_HI, 32'h0, 1'b1, data, slverr, aborted);
          apb_access(1'b1, ADDR_SA_CMD, 32'h8001_0107, 1'b1, data, slverr, aborted);
          if (slverr || aborted) error("install of SA 107 after the APB reset did not complete");
          apb_expect(ADDR_SA_STATUS, 32'h1, 32'h0000_0001, "SA_STATUS after the install of SA 107");
          wait_sweep();

          // Expect the row written with valid set and generation 1
          expected = 64'h0000_0000_0000_2000;
          expected[61] = 1'b1;
          expected[63:62] = 2'd1;
          sa_read(11'h107, row);
          if (row != expected) error($sformatf("SA 107 reads %016h after its install, expected %016h", row,
                                               expected));
        end
        1: begin
          apb_access(1'b1, ADDR_SA_CMD, 32'h8000_0107, 1'b1, data, slverr, aborted);
          if (slverr || aborted) error("read of SA 107 after the APB reset did not complete");
          apb_read(ADDR_SA_RDATA_LO, row[31:0]);
          apb_read(ADDR_SA_RDATA_HI, row[63:32]);
          if (row != 64'h0) error($sformatf("SA 107 reads %016h after the sweep, expected 0", row));
          wait_sweep();
        end
        2: begin
          apb_access(1'b0, ADDR_COUNT, 32'h0, 1'b1, data, slverr, aborted);
          if (slverr || aborted) error("read of COUNT[0] after the APB reset did not complete");
          if (data != 32'h0) error($sformatf("COUNT[0] reads %08h with no packet released since the core reset",
                                             data));
          wait_sweep();
        end
        default: begin
          key_low = $urandom() | 32'h1;
          apb_access(1'b1, ADDR_HASH_KEY0, key_low, 1'b1, data, slverr, aborted);
          apb_access(1'b1, ADDR_APPLY, 32'h1, 1'b1, data, slverr, aborted);
          if (slverr || aborted) error("APPLY after the APB reset did not complete");
          hash_key = {66'h0, key_low};
          $display("[cycle %0d] hash key %025h applied", cycle, hash_key);
          wait_sweep();
        end
      endcase
      $display("[cycle %0d] %s answered", cycle, request[part]);

      // Expect the abandoned install carried out in the core
      expected = 64'h0000_0000_0000_1000;
      expected[61] = 1'b1;
      expected[63:62] = 2'd1;
      sa_read(11'h005, row);
      if (row != expected) begin
        error($sformatf("SA 005 reads %016h, expected %016h from the install that the APB reset abandoned", row,
                        expected));
      end
    end

    // Steer traffic by the key of APPLY: with the core on its older key, packets reach slices that are not their
    // SAs' homes
    for (int s = 0; s < 8; s++) begin
      tunnels[s].delete();
      next_row[s] = 0;
    end
    make_tunnels(2, 1);
    install_all();
    mode = MODE_MIX;
    wait_cycles(400);
    stop_and_drain(4000);
    check_counters();
  endtask

  // pclk stopped and presetn low from power-up while the core leaves reset, then the APB side starts late. Its
  // sign-off run starts every register at one (+verilator+rand+reset+1), so that the APB side powers up holding
  // a request and settings other than the defaults.
  task automatic run_pclk_late();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    bit shown;
    longint beats_before [2];
    watchdog_cycles = 40000;

    // Hold pclk from power-up. presetn falls once at time zero, because a simulator clears the APB reset
    // synchronizer on that edge, where the silicon clears it on the level with no pclk edge.
    pclk_run = 1'b0;
    presetn = 1'b1;
    #0.1;
    presetn = 1'b0;
    quiet = 1'b1;
    power_grace = 1'b1;
    quiet_from = 8;
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    deassert_cycle = cycle;
    $display("[cycle %0d] rst_n released with presetn low and pclk stopped", cycle);

    // Expect the ports closed and pready low while the APB side has not left reset
    shown = 1'b0;
    repeat (2000) begin
      @(posedge clk);
      if ((ing_ready != 0 || apb_pready) && !shown) begin
        error($sformatf("ing_ready %b, apb_pready %0d, %0d cycles after rst_n rose with presetn low", ing_ready,
                        apb_pready, cycle - deassert_cycle));
        shown = 1'b1;
      end
    end
    if (!shown) $display("[cycle %0d] ports kept closed for 2000 cycles with presetn low", cycle);

    // Start pclk under presetn, release it, and read DSP_CREDITS in the first cycle after the APB reset
    pclk_run = 1'b1;
    repeat (3) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    $display("[cycle %0d] presetn released after 3 pclk cycles", cycle);
    apb_access(1'b0, ADDR_DSP_CREDITS, 32'h0, 1'b1, data, slverr, aborted);
    if (data != 32'd16 || slverr) error($sformatf("first access after the APB reset read DSP_CREDITS %08h", data));
    wait_sweep();

    // Send traffic to engines that return no credit
    program_key(random_key(), 256);
    make_tunnels(3, 2);
    install_all();
    engine_run[0] = 1'b0;
    engine_run[1] = 1'b0;
    beats_before[0] = beats_at_port[0];
    beats_before[1] = beats_at_port[1];
    mode = MODE_MIX;
    wait_cycles(600);
    mode = MODE_OFF;

    // Expect exactly DSP_CREDITS beats on each port
    $display("[cycle %0d] engines stalled: port 0 sent %0d beats, port 1 %0d", cycle,
             beats_at_port[0] - beats_before[0], beats_at_port[1] - beats_before[1]);
    for (int p = 0; p < 2; p++) begin
      if (beats_at_port[p] - beats_before[p] != DEFAULT_DSP_CREDITS) begin
        error($sformatf("port %0d sent %0d beats to an engine that holds %0d", p, beats_at_port[p] - beats_before[p],
                        DEFAULT_DSP_CREDITS));
      end
    end

    // Return the credits and drain
    engine_run[0] = 1'b1;
    engine_run[1] = 1'b1;
    stop_and_drain(4000);
    check_counters();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    logic [11:0] unmapped [6];
    logic [63:0] row;
    Sa probe [8];
    Sa unused;
    longint install_done;
    watchdog_cycles = 60000;
    power_up();

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 0; i < 4; i++) apb_expect(ADDR_HASH_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "HASH_KEY");
    apb_expect(ADDR_AGE_INTERVAL, 32'h100, 32'hFFFF_FFFF, "AGE_INTERVAL");
    apb_expect(ADDR_DSP_CREDITS, 32'd16, 32'hFFFF_FFFF, "DSP_CREDITS");
    apb_expect(ADDR_SA_CMD, 32'h0, 32'hFFFF_FFFF, "SA_CMD");
    apb_expect(ADDR_SA_DATA_LO, 32'h0, 32'hFFFF_FFFF, "SA_DATA_LO");
    apb_expect(ADDR_SA_DATA_HI, 32'h0, 32'hFFFF_FFFF, "SA_DATA_HI");
    apb_expect(ADDR_SA_STATUS, 32'h0, 32'hFFFF_FFFF, "SA_STATUS");
    apb_expect(ADDR_SA_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "SA_RDATA_LO");
    apb_expect(ADDR_SA_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "SA_RDATA_HI");
    for (int n = 0; n < 11; n++) apb_expect(ADDR_COUNT + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, "COUNT");
    $display("[cycle %0d] reset values read", cycle);

    // Write and read back
    for (int k = 0; k < 2; k++) begin
      data = k == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
      for (int i = 0; i < 4; i++) apb_write(ADDR_HASH_KEY0 + 12'(4 * i), data ^ 32'(i));
      apb_write(ADDR_AGE_INTERVAL, data);
      apb_write(ADDR_DSP_CREDITS, data);
      apb_write(ADDR_SA_CMD, data & 32'h7FFF_FFFF);
      apb_write(ADDR_SA_DATA_LO, data);
      apb_write(ADDR_SA_DATA_HI, ~data);
      for (int i = 0; i < 3; i++) apb_expect(ADDR_HASH_KEY0 + 12'(4 * i), data ^ 32'(i), 32'hFFFF_FFFF,
                                             "HASH_KEY");
      apb_expect(ADDR_HASH_KEY0 + 12'hC, data ^ 32'h3, 32'h0000_0003, "HASH_KEY3");
      apb_expect(ADDR_AGE_INTERVAL, data, 32'h0000_FFFF, "AGE_INTERVAL");
      apb_expect(ADDR_DSP_CREDITS, data, 32'h0000_00FF, "DSP_CREDITS");
      apb_expect(ADDR_SA_CMD, data, 32'h0001_07FF, "SA_CMD");
      apb_expect(ADDR_SA_DATA_LO, data, 32'hFFFF_FFFF, "SA_DATA_LO");
      apb_expect(ADDR_SA_DATA_HI, ~data, 32'hFFFF_FFFF, "SA_DATA_HI");
    end

    // Read-only registers keep their values
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_SA_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_COUNT, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_SA_STATUS, 32'h0, 32'hFFFF_FFFF, "SA_STATUS");
    apb_expect(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT[0]");

    // Unmapped addresses
    unmapped = '{12'h004, 12'h02C, 12'h048, 12'h0FC, 12'h12C, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 1'b0, rdata, slverr, aborted);
      if (!slverr || rdata != 0) error($sformatf("read of unmapped %03h: pslverr %0d data %08h", unmapped[i],
                                                 slverr, rdata));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, rdata, slverr, aborted);
      if (!slverr) error($sformatf("write to unmapped %03h completed without pslverr", unmapped[i]));
    end
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    $display("[cycle %0d] write, read-back and unmapped accesses done", cycle);

    // Defaults back, then the key for traffic
    apb_write(ADDR_DSP_CREDITS, 32'd16);
    apb_write(ADDR_SA_CMD, 32'h0);
    program_key(random_key(), 256);
    make_tunnels(2, 1);

    // SA install and read through APB, one SA in every slice
    for (int s = 0; s < 8; s++) begin
      probe[s] = tunnels[s][0].sas[0];
      sa_read(probe[s].number, row);
      if (row != 64'h0) error($sformatf("SA %03h reads %016h before its install", probe[s].number, row));
      apb_expect(ADDR_SA_STATUS, 32'h1, 32'h0000_0001, "SA_STATUS after a read");
      sa_install(probe[s], probe[s].install_top);
      apb_expect(ADDR_SA_STATUS, 32'h1, 32'h0000_0001, "SA_STATUS after an install");
      sa_check(probe[s]);
    end
    sa_install(probe[3], probe[3].install_top + 64'h10);
    sa_check(probe[3]);
    sa_install(probe[3], probe[3].install_top);
    sa_check(probe[3]);
    unused = new_sa(tunnels[6][0], 1'b1, 64'h0000_0123_0000_0000, 1'b0);
    sa_install(unused, unused.install_top);
    sa_check(unused);
    $display("[cycle %0d] SA installs and reads done", cycle);

    // Start an SA install while the core is in reset; it must wait for the sweep, which clears the row first
    core_reset_begin(1'b0);
    fork
      begin
        sa_install(probe[5], probe[5].install_top);
        install_done = cycle;
        $display("[cycle %0d] SA install issued in the core reset has completed", cycle);
      end
      begin
        wait_cycles(150);
        core_reset_end();
      end
    join
    wait_sweep();
    if (install_done - deassert_cycle < SWEEP_CYCLES) begin
      error($sformatf("SA install in the core reset completed %0d cycles after rst_n rose, before the sweep ended",
                      install_done - deassert_cycle));
    end
    apb_expect(ADDR_SA_STATUS, 32'h1, 32'h0000_0001, "SA_STATUS after an install across the core reset");
    sa_check(probe[5]);
    apb_expect(ADDR_HASH_KEY0, hash_key[31:0], 32'hFFFF_FFFF, "HASH_KEY0 after the core reset");
    apb_expect(ADDR_AGE_INTERVAL, 32'd256, 32'h0000_FFFF, "AGE_INTERVAL after the core reset");
    install_all();

    // Traffic, then counters and the high-water marks it moved
    knob_datagram = 60;
    mode = MODE_MIX;
    wait_cycles(600);
    stop_and_drain(4000);
    check_counters();
    for (int s = 0; s < 8; s++) sa_check(probe[s]);
  endtask

  task automatic run_credits();
    longint port0_before;
    longint accepted_before;
    watchdog_cycles = 30000;
    power_up();
    apb_write(ADDR_DSP_CREDITS, 32'd4);
    dsp_credits_reg = 4;

    // Pulse credits through the reset and most of the sweep; the block must ignore them
    spurious_credit = 1'b1;
    core_reset_begin(1'b0);
    wait_cycles(10);
    core_reset_end();
    wait_cycles(SWEEP_CYCLES - 6);
    spurious_credit = 1'b0;
    wait_sweep();
    program_key(random_key(), 256);
    make_tunnels(3, 2);
    install_all();

    // Engine 0 returns no credit
    engine_run[0] = 1'b0;
    offer_percent = 60;
    mode = MODE_MIX;
    wait_cycles(600);
    $display("[cycle %0d] engine 0 stalled: port 0 took %0d beats, port 1 %0d", cycle, beats_at_port[0],
             beats_at_port[1]);
    if (beats_at_port[0] != 4) error($sformatf("port 0 sent %0d beats to an engine with 4 credits",
                                               beats_at_port[0]));
    if (beats_at_port[1] < 100) error("port 1 did not carry the traffic while port 0 was out of credits");

    // Credits return and port 0 resumes
    engine_run[0] = 1'b1;
    port0_before = beats_at_port[0];
    wait_cycles(300);
    if (beats_at_port[0] - port0_before < 20) error("port 0 did not resume when its credits returned");

    // Both engines stalled, then resumed
    engine_run[0] = 1'b0;
    engine_run[1] = 1'b0;
    wait_cycles(300);
    if (engine_outstanding[0] != 4 || engine_outstanding[1] != 4) begin
      error($sformatf("stalled engines hold %0d and %0d beats, expected 4 each", engine_outstanding[0],
                      engine_outstanding[1]));
    end
    accepted_before = accepted_total;
    wait_cycles(100);
    $display("[cycle %0d] both engines stalled: %0d descriptors taken in the last 100 cycles", cycle,
             accepted_total - accepted_before);
    engine_run[0] = 1'b1;
    engine_run[1] = 1'b1;
    accepted_before = accepted_total;
    wait_cycles(200);
    if (accepted_total - accepted_before < 50) error("ingress did not resume after the engines resumed");
    stop_and_drain(4000);
    check_counters();
  endtask

  // Fragment cases of the review: many buffers, a full fragment memory, duplicates and overlaps
  task automatic run_fragments();
    Tunnel t;
    Tunnel big_tunnel;
    Sa sa;
    Packet pk;
    Packet overlap;
    Packet lonely;
    Packet big;
    Packet full;
    Packet singles [$];
    Packet refused [$];
    Packet behind [$];
    Packet pending [$];
    Packet first_pass [$];
    Packet long_one;
    Packet group [$];
    int cuts [$];
    int order [$];
    int members;
    logic [31:0] frag_id;
    logic [63:0] n;
    Buffer b;
    watchdog_cycles = 60000;
    power_up();
    program_key(random_key(), 1);
    make_tunnels(2, 1);
    install_all();

    // In order and out of order, IPv4 and IPv6
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 2; k++) begin
        t = tunnels[s][k];
        sa = t.sas[0];
        cuts.delete();
        order.delete();
        cuts.push_back(1480);
        cuts.push_back(2960);
        for (int i = 0; i < 3; i++) order.push_back(k == 0 ? i : 2 - i);
        pk = make_datagram(s % 2, t, sa, take_number(sa), DECRYPTED, 1'b1, 3100, cuts, order);
        singles.push_back(pk);
      end
    end
    foreach (singles[i]) wait_done(singles[i], 2000);
    singles.delete();
    $display("[cycle %0d] in-order and out-of-order datagrams released", cycle);

    // A datagram of 45 fragments and one of 30, each on one dispatch port
    t = tunnels[1][0];
    sa = t.sas[0];
    cuts.delete();
    order.delete();
    for (int i = 1; i < 45; i++) cuts.push_back(1480 * i);
    for (int i = 0; i < 45; i++) order.push_back(i);
    big = make_datagram(0, t, sa, take_number(sa), DECRYPTED, 1'b1, 1480 * 44 + 100, cuts, order);
    t = tunnels[6][1];
    sa = t.sas[0];
    cuts.delete();
    order.delete();
    for (int i = 1; i < 30; i++) cuts.push_back(1232 * i);
    for (int i = 0; i < 30; i++) order.push_back(i);
    order.shuffle();
    long_one = make_datagram(1, t, sa, take_number(sa), INTEGRITY, 1'b0, 1232 * 29 + 8, cuts, order);

    // In every slice, a first fragment of another slice's SA gives HOME, and the rest of its datagram TIMEOUT
    // with sa 0. Each slice's cases use one tunnel and their own IDs, so their tags differ.
    for (int s = 0; s < 8; s++) begin
      t = tunnels[s][0];
      frag_id = 32'h0000_0200;
      pk = new_packet(s, 0, 0, TIMEOUT, 1'b1);
      b = add_buffer(pk, s % 2, 800, 1'b1, 1'b0, 100, t, frag_id, 0, 0);
      pending.push_back(pk);
      sa = tunnels[(s + 2) % 8][0].sas[0];
      pk = new_packet(s, sa.number, sa.number, HOME, 1'b1);
      b = add_buffer(pk, s % 2, 800, 1'b1, 1'b1, 0, t, frag_id, sa.number, 32'h1234);
      pending.push_back(pk);
    end
    wait_done(big, 3000);
    wait_done(long_one, 3000);
    $display("[cycle %0d] 45- and 30-fragment datagrams released", cycle);

    // A duplicate takes the place of a missing piece: A, A, C gives OVERLAP, then B alone TIMEOUT
    for (int s = 0; s < 8; s++) begin
      t = tunnels[s][0];
      sa = t.sas[0];
      frag_id = 32'h0000_0201;
      overlap = new_packet(s, sa.number, sa.number, OVERLAP, 1'b1);
      b = add_buffer(overlap, s % 2, 1000, 1'b1, 1'b1, 0, t, frag_id, sa.number, 32'(take_number(sa)));
      b = add_buffer(overlap, s % 2, 1000, 1'b1, 1'b1, 0, t, frag_id, sa.number, b.seq_field);
      b = add_buffer(overlap, s % 2, 1000, 1'b1, 1'b0, 250, t, frag_id, 0, 0);
      first_pass.push_back(overlap);
    end
    foreach (first_pass[i]) wait_done(first_pass[i], 1000);
    first_pass.delete();
    for (int s = 0; s < 8; s++) begin
      lonely = new_packet(s, 0, 0, TIMEOUT, 1'b1);
      b = add_buffer(lonely, s % 2, 1000, 1'b1, 1'b1, 125, tunnels[s][0], 32'h0000_0201, 0, 0);
      pending.push_back(lonely);
    end

    // Partial overlap, and a piece past the known end
    for (int s = 0; s < 8; s++) begin
      t = tunnels[s][0];
      sa = t.sas[0];
      overlap = new_packet(s, sa.number, sa.number, OVERLAP, 1'b1);
      b = add_buffer(overlap, 1 - s % 2, 1008, 1'b1, 1'b1, 0, t, 32'h0000_0202, sa.number, 32'(take_number(sa)));
      b = add_buffer(overlap, 1 - s % 2, 1000, 1'b1, 1'b0, 125, t, 32'h0000_0202, 0, 0);
      first_pass.push_back(overlap);
      overlap = new_packet(s, sa.number, sa.number, OVERLAP, 1'b1);
      b = add_buffer(overlap, 1 - s % 2, 8, 1'b1, 1'b1, 0, t, 32'h0000_0203, sa.number, 32'(take_number(sa)));
      b = add_buffer(overlap, 1 - s % 2, 100, 1'b1, 1'b0, 250, t, 32'h0000_0203, 0, 0);
      b = add_buffer(overlap, 1 - s % 2, 80, 1'b1, 1'b1, 260, t, 32'h0000_0203, 0, 0);
      first_pass.push_back(overlap);
    end
    foreach (first_pass[i]) wait_done(first_pass[i], 1000);
    first_pass.delete();

    // A tag clash: the first fragment of another key with the tag of an open datagram gives CTX_FULL, and the
    // open datagram then completes
    for (int s = 0; s < 8; s++) begin
      logic [63:0] n;
      t = tunnels[s][0];
      sa = t.sas[0];
      frag_id = 32'h0000_0204;
      if (context_tag(t.index, frag_id) != context_tag(t.index, frag_id ^ 32'h0000_1001)) begin
        error("bench tag function: the clash keys differ in tag");
      end
      n = take_number(sa);
      pk = new_packet(s, sa.number, sa.number, DECRYPTED, 1'b1);
      pk.sa_ref = sa;
      pk.gen = sa.gen;
      pk.esn = n;
      pk.check_esn = 1'b1;
      b = add_buffer(pk, s % 2, 1000, 1'b1, 1'b1, 0, t, frag_id, sa.number, n[31:0]);
      first_pass.push_back(pk);
      overlap = new_packet(s, sa.number, sa.number, CTX_FULL, 1'b1);
      b = add_buffer(overlap, s % 2, 1000, 1'b1, 1'b1, 0, t, frag_id ^ 32'h0000_1001, sa.number, 32'h5555);
      first_pass.push_back(overlap);
      b = add_buffer(pk, s % 2, 500, 1'b1, 1'b0, 125, t, frag_id, 0, 0);
    end
    foreach (first_pass[i]) wait_done(first_pass[i], 1000);
    first_pass.delete();
    foreach (pending[i]) wait_done(pending[i], 2000);
    $display("[cycle %0d] HOME, OVERLAP, TIMEOUT and CTX_FULL released in every slice", cycle);

    // Fill slice 7's fragment entries with one datagram that never completes. With the slice idle, the first
    // 224 fragments are admitted and the other 32, and one more, find only the 32 kept-back entries and are
    // released at once as FRAG_FULL (Reassembly rules).
    if (held_count[7] != 0) error($sformatf("slice 7 holds %0d buffers before the fill", held_count[7]));
    big_tunnel = tunnels[7][0];
    sa = big_tunnel.sas[0];
    frag_id = big_tunnel.ipv6 ? 32'(big_tunnel.next_frag_id) : {16'h0, 16'(big_tunnel.next_frag_id)};
    big_tunnel.next_frag_id++;
    big = new_packet(7, sa.number, sa.number, TIMEOUT, 1'b1);
    b = add_buffer(big, 0, 8, 1'b1, 1'b1, 0, big_tunnel, frag_id, sa.number, 32'(take_number(sa)));
    for (int i = 1; i <= FRAGMENT_ENTRIES; i++) begin
      if (i < FRAGMENT_ENTRIES - FRAGMENT_RESERVE) begin
        b = add_buffer(big, 0, 8, 1'b1, 1'b1, 2 * i, big_tunnel, frag_id, 0, 0);
      end else begin
        full = new_packet(7, 0, 0, FRAG_FULL, 1'b1);
        b = add_buffer(full, 0, 8, 1'b1, 1'b1, 2 * i, big_tunnel, frag_id, 0, 0);
        refused.push_back(full);
      end
    end

    // Traffic to other slices goes on meanwhile
    for (int i = 0; i < 12; i++) begin
      t = tunnels[i % 7][i % 2];
      sa = t.sas[0];
      singles.push_back(make_single(1, t, sa.number, take_number(sa), DECRYPTED, 1'b1));
    end

    // Packets to slice 7 queued behind the fill take kept-back entries, so they are released before the
    // datagram's TIMEOUT, which only ageing can free
    while (!full.buffers[0].accepted) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      t = tunnels[7][1];
      sa = t.sas[0];
      behind.push_back(make_single(1, t, sa.number, take_number(sa), DECRYPTED, 1'b1));
    end
    foreach (refused[i]) wait_done(refused[i], 3000);
    if (big.done) error("the datagram timed out before the fragments that found no entry were released");
    foreach (behind[i]) begin
      wait_done(behind[i], 3000);
      if (big.done) error($sformatf("handle %0d waited for the entries of the timed-out datagram",
                                    behind[i].buffers[0].handle));
    end
    foreach (singles[i]) wait_done(singles[i], 3000);
    $display("[cycle %0d] fragment entries kept back: %0d fragments released at once, packets not held back", cycle,
             refused.size());
    wait_done(big, 6000);
    $display("[cycle %0d] the datagram of %0d admitted fragments timed out", cycle, big.buffers.size());

    // Two datagrams whose last fragments come back to back complete in consecutive rounds. Both then wait in the
    // two-entry re-entry queue when the next round goes to an ageing visit that has waited eight rounds. Lone
    // fragments keep 128 rows of every slice live, so that a visit is forced about every ninth round while the
    // slice is busy, and single datagrams and packets between the pairs move the pairs against the visits.
    pending.delete();
    singles.delete();
    first_pass.delete();

    // Open the lone fragments in all slices at once
    for (int i = 0; i < 128; i++) begin
      for (int s = 0; s < 8; s++) begin
        lonely = new_packet(s, 0, 0, TIMEOUT, 1'b1);
        b = add_buffer(lonely, s % 2, 64, 1'b1, 1'b0, 100, tunnels[s][1], 32'h0000_0400 + 32'(i), 0, 0);
        pending.push_back(lonely);
      end
    end

    // Send the first fragments of a group, then its last fragments back to back
    for (int k = 0; k < 120; k++) begin
      for (int s = 0; s < 8; s++) begin
        t = tunnels[s][1];
        sa = t.sas[0];
        if ($urandom_range(2, 0) == 0) begin
          singles.push_back(make_single(s % 2, t, sa.number, take_number(sa), DECRYPTED, 1'b1));
        end
        members = $urandom_range(3, 0) == 0 ? 1 : 2;
        group.delete();
        for (int d = 0; d < members; d++) begin
          n = take_number(sa);
          pk = new_packet(s, sa.number, sa.number, DECRYPTED, 1'b1);
          pk.sa_ref = sa;
          pk.gen = sa.gen;
          pk.esn = n;
          pk.check_esn = 1'b1;
          b = add_buffer(pk, s % 2, 200, 1'b1, 1'b1, 0, t, 32'h0000_0800 + 32'(2 * k + d), sa.number, n[31:0]);
          group.push_back(pk);
        end
        foreach (group[d]) begin
          b = add_buffer(group[d], s % 2, 120, 1'b1, 1'b0, 25, t, group[d].buffers[0].data[87:56], 0, 0);
          first_pass.push_back(group[d]);
        end
      end
    end
    $display("[cycle %0d] %0d lone fragments and %0d datagrams queued", cycle, pending.size(), first_pass.size());
    foreach (first_pass[i]) wait_done(first_pass[i], 4000);
    foreach (singles[i]) wait_done(singles[i], 1000);
    $display("[cycle %0d] %0d datagrams completed in pairs and alone against forced ageing visits", cycle,
             first_pass.size());
    foreach (pending[i]) wait_done(pending[i], 4000);
    $display("[cycle %0d] %0d lone fragments timed out", cycle, pending.size());
    stop_and_drain(2000);
    check_counters();
  endtask

  // Window rules: ESN inference, late replays, reinstall in flight, edges of the window
  task automatic run_window();
    Tunnel t;
    Sa x;
    Sa y;
    Sa z;
    Sa w;
    Sa v;
    Sa u;
    Packet first;
    Packet second;
    Packet pk;
    Packet flight [$];
    Sa model_sa [8];
    Sa late [8];
    logic [63:0] row;
    int models_left;
    watchdog_cycles = 40000;
    power_up();
    program_key(random_key(), 256);
    make_tunnels(1, 1);
    x = new_sa(tunnels[2][0], 1'b1, 64'h0000_0000_FFFF_FFF0, 1'b1);
    y = new_sa(tunnels[4][0], 1'b0, 64'h5000_0000, 1'b1);
    z = new_sa(tunnels[6][0], 1'b0, 64'h0000_8000, 1'b1);
    w = new_sa(tunnels[1][0], 1'b0, 64'h0, 1'b1);
    v = new_sa(tunnels[3][0], 1'b0, 64'h1_0000, 1'b1);
    u = new_sa(tunnels[5][0], 1'b1, 64'h0000_0005_0000_0080, 1'b1);
    install_all();

    // The update uses the number inferred at the test
    first = make_single(0, x.tunnel, x.number, 64'h0000_0000_FFFF_FF80, REPLAY_LATE, 1'b1);
    first.hold = 1'b1;
    second = make_single(0, x.tunnel, x.number, 64'h0000_0001_0000_0100, DECRYPTED, 1'b1);
    wait_held(1, 500);
    x.top = 64'h0000_0001_0000_0100;
    wait_top(x, 2000);
    return_held(first);
    wait_done(first, 500);
    wait_done(second, 500);
    sa_check(x);
    $display("[cycle %0d] late completion below the moved window released as a late replay", cycle);

    // Reinstall with packets in flight
    for (int i = 1; i <= 4; i++) begin
      pk = make_single(i % 2, y.tunnel, y.number, 64'h5000_0000 + 64'(i), STALE_SA, 1'b1);
      pk.hold = 1'b1;
      flight.push_back(pk);
    end
    wait_held(4, 500);
    sa_install(y, 64'h100);
    foreach (flight[i]) return_held(flight[i]);
    foreach (flight[i]) wait_done(flight[i], 500);
    pk = make_single(0, y.tunnel, y.number, 64'h5000_0002, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    y.top = 64'h5000_0002;
    sa_check(y);
    $display("[cycle %0d] completions of the old install released as stale", cycle);

    // One number twice in flight
    first = make_single(0, z.tunnel, z.number, 64'h8005, DECRYPTED, 1'b1);
    second = make_single(1, z.tunnel, z.number, 64'h8005, REPLAY_LATE, 1'b1);
    first.hold = 1'b1;
    second.hold = 1'b1;
    wait_held(2, 500);
    return_held(first);
    wait_cycles(3);
    return_held(second);
    wait_done(first, 500);
    wait_done(second, 500);
    pk = make_single(0, z.tunnel, z.number, 64'h8005, REPLAY, 1'b1);
    wait_done(pk, 500);
    z.top = 64'h8005;
    sa_check(z);

    // Sequence number zero, integrity failure and numbers inside the window
    pk = make_single(1, w.tunnel, w.number, 64'h0, REPLAY, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, w.tunnel, w.number, 64'h1, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, w.tunnel, w.number, 64'h1, REPLAY, 1'b1);
    wait_done(pk, 500);
    pk = make_single(0, w.tunnel, w.number, 64'h3, INTEGRITY, 1'b0);
    wait_done(pk, 500);
    pk = make_single(0, w.tunnel, w.number, 64'h3, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, w.tunnel, w.number, 64'h2, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    w.top = 64'h3;
    sa_check(w);

    // The bottom edge of a 32-bit SA's window
    pk = make_single(0, v.tunnel, v.number, 64'hFF00, REPLAY, 1'b1);
    wait_done(pk, 500);
    pk = make_single(0, v.tunnel, v.number, 64'hFF01, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(0, v.tunnel, v.number, 64'h10, REPLAY, 1'b1);
    wait_done(pk, 500);
    sa_check(v);

    // Inference around the 2^32 boundary
    pk = make_single(0, u.tunnel, u.number, 64'h0000_0004_FFFF_FFF0, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, u.tunnel, u.number, 64'h0000_0005_0000_0100, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(0, u.tunnel, u.number, 64'h0000_0005_FFFF_FF70, DECRYPTED, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, u.tunnel, u.number, 64'h0000_0005_FFFF_FF70, REPLAY, 1'b1);
    wait_done(pk, 500);
    u.top = 64'h0000_0005_FFFF_FF70;
    sa_check(u);
    $display("[cycle %0d] window edges and ESN inference done", cycle);

    // The window rules in every slice against the bench's model, 32-bit SAs in even slices and ESN SAs across
    // 2^32 in odd ones
    for (int s = 0; s < 8; s++) begin
      model_sa[s] = new_sa(tunnels[s][0], s % 2 == 1,
                           s % 2 == 1 ? {32'h3, 32'hFFFF_FF00} : 64'h1000_0000 + 64'(s) * 64'h1_0000, 1'b0);
      sa_install(model_sa[s], model_sa[s].install_top);
    end
    models_left = 8;
    for (int s = 0; s < 8; s++) begin
      fork
        automatic int slice = s;
        begin
          window_model(model_sa[slice], slice % 2, 40);
          models_left--;
        end
      join_none
    end
    while (models_left > 0) @(posedge clk);
    for (int s = 0; s < 8; s++) sa_check(model_sa[s]);
    $display("[cycle %0d] window model sequences done in every slice", cycle);

    // Sixteen completions of one slice held, then returned back to back on both ports, which fills the
    // completion queues of the ports to their depth
    flight.delete();
    for (int i = 1; i <= 16; i++) begin
      pk = make_single(i % 2, model_sa[1].tunnel, model_sa[1].number, model_sa[1].top + 64'(i), DECRYPTED, 1'b1);
      pk.hold = 1'b1;
      flight.push_back(pk);
    end
    wait_held(16, 1000);
    return_all_held();
    foreach (flight[i]) wait_done(flight[i], 1000);
    sa_check(model_sa[1]);
    $display("[cycle %0d] sixteen completions returned back to back", cycle);

    // An SA command reaches a slice whose completion queue stays full, so it is granted after its bounded wait
    // with a completion at the head, and its round must take no update. The command is an install in odd slices
    // and a read of a row never installed in even ones. Every packet must still be decrypted, and both rows must
    // read back as expected.
    for (int s = 0; s < 8; s++) begin
      flight.delete();
      for (int i = 1; i <= 24; i++) begin
        pk = make_single(i % 2, model_sa[s].tunnel, model_sa[s].number, model_sa[s].top + 64'(i), DECRYPTED, 1'b1);
        pk.hold = 1'b1;
        flight.push_back(pk);
      end
      wait_held(24, 1000);
      if (s % 2 == 1) begin
        late[s] = new_sa(tunnels[s][0], 1'b0, 64'h0000_6000 + 64'(s), 1'b0);
        sa_install(late[s], late[s].install_top, 1'b1);
      end else begin
        return_all_held();
        sa_read(s * 256 + 251, row);
        if (row != 64'h0) error($sformatf("SA %03h, never installed, reads %016h", s * 256 + 251, row));
      end
      foreach (flight[i]) wait_done(flight[i], 1000);
      sa_check(model_sa[s]);
      if (s % 2 == 1) sa_check(late[s]);
    end
    $display("[cycle %0d] SA commands granted against full completion queues in every slice", cycle);

    // No SA, and an SA of another slice
    t = tunnels[0][0];
    pk = make_single(0, t, 200, 64'h10, NO_SA, 1'b1);
    wait_done(pk, 500);
    pk = make_single(1, t, x.number, 64'h10, HOME, 1'b1);
    wait_done(pk, 500);
    stop_and_drain(1000);
    check_counters();
  endtask

  // Status list of a case line, such as 0/7
  function automatic int parse_statuses(string text);
    int mask;
    int value;
    mask = 0;
    value = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "0" && text[i] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (text[i] - "0");
      end else if (text[i] == "/") begin
        if (value >= 0) mask |= 1 << value;
        value = -1;
      end
    end
    if (value >= 0) mask |= 1 << value;
    if (mask == 0) error($sformatf("case status %s cannot be read", text));
    return mask;
  endfunction

  function automatic int first_status(int mask);
    for (int i = 0; i < 11; i++) begin
      if (mask[i]) return i;
    end
    return 0;
  endfunction

  // Directed cases, all in slice 0 with hash key zero
  task automatic run_cases();
    int files_run;
    int fd;
    string line;
    string name;
    string names[$];
    watchdog_cycles = 400000;
    case_mode = 1'b1;
    power_up();
    fd = $fopen("tests/cases/cases.list", "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        name = "";
        if ($sscanf(line, "%s", name) == 1 && name.len() > 0 && name[0] != "#") names.push_back({"tests/cases/", name});
      end
      $fclose(fd);
    end else begin
      error("cannot open tests/cases/cases.list");
    end
    files_run = 0;
    foreach (names[i]) begin
      if (only_case.len() > 0 && names[i] != only_case) continue;
      if (files_run > 0) begin
        core_reset_begin(1'b0);
        wait_cycles(4);
        core_reset_end();
        wait_sweep();
      end
      run_case_file(names[i]);
      files_run++;
    end
    if (files_run == 0) error("no directed case file to run");
  endtask

  task automatic run_case_file(string path);
    int fd;
    int fields;
    int descriptors;
    int line_number;
    string line;
    string op;
    logic [63:0] a;
    logic [63:0] b2;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    logic [63:0] f;
    logic [63:0] g;
    logic [63:0] h;
    int status;
    int number;
    string status_text;
    string title;
    Tunnel t;
    Packet pk;
    Buffer b;
    Sa sa;
    longint start;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open case file %s", path));
      return;
    end
    $display("[cycle %0d] case %s", cycle, path);
    title = "";
    apb_write(ADDR_AGE_INTERVAL, 32'h1);
    apb_write(ADDR_APPLY, 32'h1);
    next_handle = 1;
    buffer_of.delete();
    outstanding = 0;
    for (int i = 0; i < 11; i++) count_released[i] = 0;
    t = new;
    t.slice = 0;
    t.src = '0;
    t.dst = '0;
    t.ipv6 = 1'b0;
    t.udp = 1'b0;
    descriptors = 0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      op = "";
      fields = $sscanf(line, "%s", op);
      if (fields < 1 || op.len() == 0) continue;
      if (op.substr(0, 0) == "#") begin
        if (title.len() == 0) begin
          title = line.substr(0, line.len() - 2);
          $display("[cycle %0d]   %s", cycle, title);
        end
        continue;
      end
      if (op == "I" || op == "D" || op == "A" || op == "H" || op == "G") begin
        start = cycle;
        while (stream_queue[0].size() > 0) begin
          @(posedge clk);
          if (cycle - start > 20000) begin
            error($sformatf("%s line %0d: descriptors not taken", path, line_number));
            break;
          end
        end
      end
      if (op == "I") begin
        fields = $sscanf(line, "%s %h %h", op, a, b2);
        if (!sa_of.exists(int'(a))) begin
          sa = new;
          sa.number = int'(a);
          sa.slice = int'(a) / 256;
          sa.gen = 0;
          sa_of[sa.number] = sa;
        end
        sa = sa_of[int'(a)];
        sa.esn = b2[60];
        sa_install(sa, {4'h0, b2[59:0]});
      end else if (op == "P") begin
        fields = $sscanf(line, "%s %h %h %h %s", op, a, b2, c, status_text);
        if (fields != 5) error($sformatf("%s line %0d: malformed", path, line_number));
        t.index = 0;
        pk = new_packet(0, int'(a), int'(a), 0, c[0]);
        b = add_buffer(pk, 0, 64, 1'b0, 1'b0, 0, t, 32'h0, int'(a), b2[31:0]);
        b.key = {12'hFFF, 32'(b.handle)};
        b.status_mask = parse_statuses(status_text);
        b.status = first_status(b.status_mask);
        descriptors++;
      end else if (op == "F") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %s", op, a, b2, c, d, e, f, g, h, status_text);
        if (fields != 10) error($sformatf("%s line %0d: malformed", path, line_number));
        t.index = int'(c);
        pk = new_packet(0, int'(a), int'(a), 0, h[0]);
        b = add_buffer(pk, 0, int'(f), 1'b1, g[0], int'(e), t, d[31:0], int'(a), b2[31:0]);
        b.status_mask = parse_statuses(status_text);
        b.status = first_status(b.status_mask);
        descriptors++;
      end else if (op == "H") begin
        fields = $sscanf(line, "%s %h", op, a);
        case_hold_left = int'(a);
        case_hold_size = int'(a);
        case_hold_after = next_handle - 1;
      end else if (op == "G") begin
        fields = $sscanf(line, "%s %d", op, number);
        apb_write(ADDR_AGE_INTERVAL, 32'(number));
        apb_write(ADDR_APPLY, 32'h1);
      end else if (op == "D" || op == "A") begin
        fields = $sscanf(line, "%s %d", op, number);
        wait_cycles(number);
      end else begin
        error($sformatf("%s line %0d: unknown directive %s", path, line_number, op));
      end
    end
    $fclose(fd);
    start = cycle;
    while (outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("case %s: %0d buffers not released", path, outstanding));
        report_outstanding();
        break;
      end
    end
    $display("[cycle %0d] case %s: %0d descriptors, all released", cycle, path, descriptors);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    for (int i = 0; i < 11; i++) count_released[i] = 0;
    for (int p = 0; p < 2; p++) begin
      beats_at_port[p] = 0;
      releases_at_port[p] = 0;
      engine_outstanding[p] = 0;
      cpl_credits[p] = 0;
      engine_run[p] = 1'b1;
      release_mode[p] = 0;
      dsp_group[p] = null;
    end
    for (int s = 0; s < 8; s++) begin
      held_count[s] = 0;
      held_peak[s] = 0;
      last_started_index[s] = -1;
      last_started_released[s] = 1'b0;
      first_started_index[s] = -1;
      next_row[s] = 0;
      next_index[s] = -1;
      dispatch_order[s].delete();
      rel_group[s] = null;
      open_datagram[s] = null;
      reserved_tag[s] = -1;
      last_release_cycle[s] = 0;
    end
    ready_first[0] = -1;
    ready_first[1] = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("datagram=%d", knob_datagram));
    trace = $test$plusargs("trace");
    void'($value$plusargs("case=%s", only_case));
    $display("[cycle 0] run %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    started = 1'b1;
    case (test_name)
      "workload": ;
      "latency": ;
      "one_slice": ;
      "release_hold": ;
      "core_reset": ;
      "apb_reset": ;
      "registers": ;
      "credits": ;
      "fragments": ;
      "window": ;
      "cases": ;
      "apb_reset_command": ;
      "pclk_late": ;
      "pclk_late,apb_reset_command": ;
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run starts from its own process, which keeps the simulator's code for each one apart
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "one_slice") begin
      run_one_slice();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "release_hold") begin
      run_release_hold();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      run_credits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fragments") begin
      run_fragments();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      run_window();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cases") begin
      run_cases();
      finish_run();
    end
  end

  // Sign-off takes twelve runs at most, so the two APB crossing runs can share one, pclk_late first because it
  // starts at power-up
  initial begin
    wait (started);
    if (test_name == "pclk_late" || test_name == "pclk_late,apb_reset_command") begin
      run_pclk_late();
      if (test_name != "pclk_late") run_apb_reset_command();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset_command") begin
      run_apb_reset_command();
      finish_run();
    end
  end


endmodule
