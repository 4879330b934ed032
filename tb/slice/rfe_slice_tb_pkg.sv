// Slice testbench types and anti-replay rules

package rfe_slice_tb_pkg;

  localparam int WINDOW = 256;
  localparam int INQ_DEPTH = 24;
  localparam int CPLQ_DEPTH = 8;
  localparam int TOP_BUFFER_DEPTH = 2;
  localparam int CONTEXTS = 256;
  localparam int FRAGMENT_ENTRIES = 256;
  localparam int FRAGMENT_RESERVE = 32;
  localparam int SWEEP_CYCLES = 256;

  // Release status codes
  localparam int ST_DECRYPTED = 0;
  localparam int ST_INTEGRITY = 1;
  localparam int ST_REPLAY = 2;
  localparam int ST_REPLAY_LATE = 3;
  localparam int ST_STALE_SA = 4;
  localparam int ST_NO_SA = 5;
  localparam int ST_HOME = 6;
  localparam int ST_TIMEOUT = 7;
  localparam int ST_OVERLAP = 8;
  localparam int ST_FRAG_FULL = 9;
  localparam int ST_CTX_FULL = 10;
  localparam int TEST_PASS = -1;

  // Expected release groups
  localparam int KIND_TEST = 0;
  localparam int KIND_FIXED = 1;
  localparam int KIND_OPEN = 2;

  // Descriptor actions for the reassembly model
  localparam int ACT_NORMAL = 0;
  localparam int ACT_MAY_CLASH = 1;
  localparam int ACT_MAY_AGE = 2;

  // Lane choices
  localparam int LANE_ZERO = 0;
  localparam int LANE_ALTERNATE = 1;
  localparam int LANE_BOTH = 2;
  localparam int LANE_RANDOM = 3;

  typedef struct {
    bit        valid;
    bit [1:0]  gen;
    bit        esn;
    bit [63:0] top;
    bit [255:0] window;
  } sa_state_t;

  typedef struct {
    bit [143:0] word;
    int         handle;
    int         act;
    longint     not_before;
  } pending_t;

  typedef struct {
    int        handle;
    int        length;
    int        offset;
    bit        first;
    bit        last;
    bit        ipv6;
    bit        udp;
    bit        frag;
    bit [10:0] sa;
    bit [1:0]  gen;
    bit [10:0] tag;
    bit [63:0] esn;
    bit        reserved_clear;
  } dispatch_beat_t;

  typedef struct {
    int        handle;
    int        length;
    int        offset;
    bit        first;
    bit        last;
    int        status;
    bit [10:0] sa;
    bit [2:0]  slice;
    int        index;
    bit        reserved_clear;
    longint    at;
  } release_beat_t;

  function automatic string status_name(int status);
    case (status)
      ST_DECRYPTED: return "DECRYPTED";
      ST_INTEGRITY: return "INTEGRITY";
      ST_REPLAY: return "REPLAY";
      ST_REPLAY_LATE: return "REPLAY_LATE";
      ST_STALE_SA: return "STALE_SA";
      ST_NO_SA: return "NO_SA";
      ST_HOME: return "HOME";
      ST_TIMEOUT: return "TIMEOUT";
      ST_OVERLAP: return "OVERLAP";
      ST_FRAG_FULL: return "FRAG_FULL";
      ST_CTX_FULL: return "CTX_FULL";
      TEST_PASS: return "pass";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // Infer the high half at the test (RFC 4303, Appendix A2)
  function automatic bit [63:0] infer_number(sa_state_t state, bit [31:0] seq, output bit unspecified);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] bottom;
    unspecified = 1'b0;
    if (!state.esn) begin
      return {32'd0, seq};
    end
    low = state.top[31:0];
    high = state.top[63:32];
    bottom = low - 32'(WINDOW - 1);
    if (low >= 32'(WINDOW - 1)) begin
      return (seq >= bottom) ? {high, seq} : {high + 32'd1, seq};
    end
    if (seq >= bottom) begin
      // A borrow below high half zero has no number; the interface leaves it open
      if (high == 32'd0) unspecified = 1'b1;
      return {high - 32'd1, seq};
    end
    return {high, seq};
  endfunction

  // Window test, the same at the test and at the update
  function automatic int replay_test(sa_state_t state, bit [63:0] number);
    if (!state.valid) return ST_NO_SA;
    if (number > state.top) return TEST_PASS;
    if (state.top >= 64'(WINDOW) && number <= state.top - 64'(WINDOW)) return ST_REPLAY;
    if (number == 64'd0 && state.top == 64'd0) return ST_REPLAY;
    if (state.window[number[7:0]]) return ST_REPLAY;
    return TEST_PASS;
  endfunction

  function automatic sa_state_t apply_update(sa_state_t state, bit [63:0] number);
    sa_state_t next = state;
    if (number > state.top) begin
      if (number - state.top >= 64'(WINDOW)) begin
        next.window = '0;
      end else begin
        for (bit [63:0] n = state.top + 64'd1; n < number; n++) begin
          next.window[n[7:0]] = 1'b0;
        end
      end
      next.top = number;
    end
    next.window[number[7:0]] = 1'b1;
    return next;
  endfunction

  function automatic bit [63:0] row_word(sa_state_t state);
    return {state.gen, state.valid, state.esn, state.top[59:32], state.top[31:0]};
  endfunction

  function automatic bit [63:0] install_word(bit [63:0] top, bit esn);
    return {3'b000, esn, top[59:32], top[31:0]};
  endfunction

  function automatic bit [143:0] ingress_word(int handle, int length, bit frag, bit more, int offset,
                                              bit ipv6, bit udp, bit [31:0] frag_id, bit [11:0] tunnel,
                                              bit [10:0] sa, bit [31:0] seq);
    bit [143:0] word = '0;
    word[21:0] = handle[21:0];
    word[37:22] = length[15:0];
    word[38] = frag;
    word[39] = more;
    word[52:40] = offset[12:0];
    word[53] = ipv6;
    word[54] = udp;
    word[87:56] = frag_id;
    word[99:88] = tunnel;
    word[110:100] = sa;
    word[143:112] = seq;
    return word;
  endfunction

  function automatic dispatch_beat_t decode_dispatch(logic [191:0] data);
    dispatch_beat_t beat;
    beat.handle = int'(data[21:0]);
    beat.length = int'(data[37:22]);
    beat.offset = int'(data[50:38]);
    beat.first = data[51];
    beat.last = data[52];
    beat.ipv6 = data[53];
    beat.udp = data[54];
    beat.frag = data[55];
    beat.sa = data[66:56];
    beat.gen = data[69:68];
    beat.tag = data[82:72];
    beat.esn = data[191:128];
    beat.reserved_clear = (data[67] == 1'b0) && (data[71:70] == 2'b00) && (data[127:83] == '0);
    return beat;
  endfunction

  function automatic release_beat_t decode_release(logic [79:0] data);
    release_beat_t beat;
    beat.handle = int'(data[21:0]);
    beat.length = int'(data[37:22]);
    beat.offset = int'(data[50:38]);
    beat.first = data[51];
    beat.last = data[52];
    beat.status = int'(data[56:53]);
    beat.sa = data[67:57];
    beat.slice = data[70:68];
    beat.index = int'(data[79:72]);
    beat.reserved_clear = (data[71] == 1'b0);
    beat.at = 0;
    return beat;
  endfunction

endpackage
