-- Anti-replay messages of one slice
--
-- One SA row of one slice, the decryption engines as a pool that completes
-- in any order, firmware installing the row again and again, and a core
-- reset. The wire sequence field has SEQ_SPAN values and the window WINDOW
-- bits, so the inference of RFC 4303, Appendix A2 crosses a high-half
-- boundary within a few packets. Genuine numbers run from 1 to
-- SEQ_SPAN * (HIGH_MAX + 1) - 1, and the network may deliver any of them at
-- any time, any number of times, or a forged packet with any wire field.
--
-- A packet arrives at its test, and the engine's completion reaches the
-- update and the release reaches its receiver in the same step, because no
-- state of the slice changes while a message waits in those queues. The
-- model leaves out SAs without extended sequence numbers, a second SA row
-- (rows share no state in this protocol), more than two packets in flight,
-- queue back-pressure, reassembly and the cycle timing, which the pipeline
-- model covers.

const
  WINDOW: 4;
  SEQ_SPAN: 8;
  HIGH_MAX: 1;
  PACKETS: 2;
  -- Firmware must not install a row a fourth time while a packet tested
  -- before the first of those installs is still in flight, because the
  -- two-bit generation would then match again.
  INSTALL_LIMIT: 3;

type
  Seq: 0..SEQ_SPAN-1;
  High: 0..HIGH_MAX+2;
  Number: 0..(HIGH_MAX+3)*SEQ_SPAN-1;
  Gen: 0..3;
  Handle: 0..PACKETS-1;
  Count: 0..PACKETS;
  InstallCount: 0..INSTALL_LIMIT+1;
  Status: enum {DECRYPTED, INTEGRITY, REPLAY, REPLAY_LATE, STALE_SA, NO_SA, HOME};
  Kind: enum {GENUINE, FORGED, FOREIGN};

  Row: record
    valid: boolean;
    gen: Gen;
    top: Number;
    window: array [0..WINDOW-1] of boolean;
  end;

  -- What the network and the receiver of releases know of a buffer
  Packet: record
    busy: boolean;
    kind: Kind;
    number: Number;
    installs: InstallCount;
  end;

  Entry: record
    done: boolean;
    handle: Handle;
    seq: Seq;
    status: Status;
  end;

  Dispatched: record
    esn_hi: High;
    gen: Gen;
    pass: boolean;
  end;

var
  row: Row;
  packet: array [Handle] of Packet;
  reorder: array [Handle] of Entry;
  reorder_head: Handle;
  reorder_count: Count;
  engine: array [Handle] of Dispatched;
  firmware_waiting: boolean;
  firmware_top: Number;
  command_pending: boolean;
  acknowledge: boolean;
  watched: Number;

-- Infer the high half; HIGH_MAX + 2 stands for a high half of all ones
function infer(seq: Seq; top: Number): Number;
var
  high: High;
  low: Seq;
  inferred: High;
begin
  high := top / SEQ_SPAN;
  low := top % SEQ_SPAN;
  if low >= WINDOW - 1 then
    if seq >= low - WINDOW + 1 then
      inferred := high;
    else
      inferred := high + 1;
    endif;
  else
    if seq >= (low - WINDOW + 1 + SEQ_SPAN) % SEQ_SPAN then
      if high = 0 then
        inferred := HIGH_MAX + 2;
      else
        inferred := high - 1;
      endif;
    else
      inferred := high;
    endif;
  endif;
  return inferred * SEQ_SPAN + seq;
end;

function fresh(number: Number; r: Row): boolean;
begin
  if number > r.top then
    return true;
  endif;
  if number + WINDOW <= r.top then
    return false;
  endif;
  if number = 0 & r.top = 0 then
    return false;
  endif;
  return !r.window[number % WINDOW];
end;

procedure accept(number: Number);
var
  k: Number;
begin
  if number > row.top then
    if number - row.top >= WINDOW then
      for i: 0..WINDOW-1 do
        row.window[i] := false;
      endfor;
    else
      k := row.top + 1;
      while k < number do
        row.window[k % WINDOW] := false;
        k := k + 1;
      endwhile;
    endif;
    row.top := number;
  endif;
  row.window[number % WINDOW] := true;
end;

procedure clear_slice();
begin
  row.valid := false;
  row.gen := 0;
  row.top := 0;
  for i: 0..WINDOW-1 do
    row.window[i] := false;
  endfor;
  for h: Handle do
    packet[h].busy := false;
    undefine packet[h].kind;
    undefine packet[h].number;
    undefine packet[h].installs;
    undefine reorder[h];
    undefine engine[h];
  endfor;
  reorder_head := 0;
  reorder_count := 0;
  undefine watched;
end;

procedure finish(tag: Handle; status: Status);
var
  h: Handle;
begin
  reorder[tag].done := true;
  reorder[tag].status := status;
  undefine reorder[tag].seq;

  -- Keep only what the receiver checks
  h := reorder[tag].handle;
  if status != DECRYPTED then
    undefine packet[h].number;
  endif;
  if packet[h].installs > 1 then
    packet[h].installs := 1;
  endif;
end;

-- Start

startstate "power-up"
  clear_slice();
  firmware_waiting := false;
  undefine firmware_top;
  command_pending := false;
  acknowledge := false;
endstartstate;

-- Packet arrives and is tested

ruleset kind: Kind; number: Number do
  rule "test"
    reorder_count < PACKETS
    & exists h: Handle do !packet[h].busy endexists
    & (kind = GENUINE -> number >= 1 & number < (HIGH_MAX+1) * SEQ_SPAN)
    & (kind = FORGED -> number < SEQ_SPAN)
    & (kind = FOREIGN -> number = 0)
  ==>
  var
    h: Handle;
    tag: Handle;
    inferred: Number;
  begin
    h := 0;
    while packet[h].busy do
      h := h + 1;
    endwhile;
    packet[h].busy := true;
    packet[h].kind := kind;
    if kind = GENUINE then
      packet[h].number := number;
    endif;
    packet[h].installs := 0;

    -- Allocate the reorder entry in dispatch order
    tag := (reorder_head + reorder_count) % PACKETS;
    if !isundefined(reorder[tag].done) then
      error "reorder entry allocated twice";
    endif;
    reorder_count := reorder_count + 1;
    reorder[tag].done := false;
    reorder[tag].handle := h;
    reorder[tag].seq := number % SEQ_SPAN;

    if kind = FOREIGN then
      finish(tag, HOME);
    elsif !row.valid then
      finish(tag, NO_SA);
    else
      inferred := infer(number % SEQ_SPAN, row.top);
      if !fresh(inferred, row) then
        finish(tag, REPLAY);
      else
        -- Dispatch to the engines
        if !isundefined(engine[tag].gen) then
          error "engine already holds this tag";
        endif;
        engine[tag].gen := row.gen;
        engine[tag].pass := kind = GENUINE & inferred = number;
        if engine[tag].pass then
          engine[tag].esn_hi := inferred / SEQ_SPAN;
        else
          -- A failing packet's numbers are never read again
          undefine reorder[tag].seq;
          undefine packet[h].number;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- Engine completes any packet it holds, and the slice updates

ruleset tag: Handle do
  rule "completion and update"
    !isundefined(engine[tag].gen)
  ==>
  var
    h: Handle;
    number: Number;
    old_top: Number;
  begin
    if isundefined(reorder[tag].done) then
      error "completion for a free reorder entry";
    endif;
    if reorder[tag].done then
      error "completion for a packet that is already done";
    endif;
    h := reorder[tag].handle;

    if !engine[tag].pass then
      finish(tag, INTEGRITY);
    elsif !row.valid | row.gen != engine[tag].gen then
      finish(tag, STALE_SA);
    else
      -- Take the number inferred at the test; the update never infers
      number := engine[tag].esn_hi * SEQ_SPAN + reorder[tag].seq;
      if !fresh(number, row) then
        finish(tag, REPLAY_LATE);
      else
        assert packet[h].installs = 0
          "R9: a packet tested before an install updates the new SA";
        assert packet[h].kind = GENUINE & number = packet[h].number
          "R8: the update moves the high-water mark to a number the packet does not carry";
        old_top := row.top;
        accept(number);
        assert row.top >= old_top "R8: the high-water mark moves backwards";
        finish(tag, DECRYPTED);
      endif;
    endif;
    undefine engine[tag];
  endrule;
endruleset;

-- Release from the head, received at once; watch picks the one number whose
-- acceptances are counted, which stands for the set of accepted numbers

ruleset watch: boolean do
  rule "release"
    reorder_count > 0
    & !isundefined(reorder[reorder_head].done)
    & reorder[reorder_head].done
  ==>
  var
    h: Handle;
    status: Status;
  begin
    h := reorder[reorder_head].handle;
    status := reorder[reorder_head].status;
    undefine reorder[reorder_head];
    reorder_head := (reorder_head + 1) % PACKETS;
    reorder_count := reorder_count - 1;

    if !packet[h].busy then
      error "release of a buffer that is not outstanding";
    endif;
    assert (packet[h].kind = FOREIGN) = (status = HOME)
      "R3: a foreign SA is tested, or a local one released as HOME";
    if status = DECRYPTED then
      assert packet[h].kind = GENUINE "a forged packet is released as decrypted";
      if packet[h].installs = 0 then
        if !isundefined(watched) & watched = packet[h].number then
          error "replay: a number is released DECRYPTED twice";
        endif;
        if isundefined(watched) & watch then
          watched := packet[h].number;
        endif;
      endif;
    endif;

    packet[h].busy := false;
    undefine packet[h].kind;
    undefine packet[h].number;
    undefine packet[h].installs;
  endrule;
endruleset;

-- Firmware installs the row, and installs it again

ruleset top: Number do
  rule "firmware sends install"
    !firmware_waiting
    & (top = 0 | top = SEQ_SPAN - 2)
    & forall h: Handle do
        !packet[h].busy | packet[h].installs < INSTALL_LIMIT
      endforall
  ==>
  begin
    firmware_waiting := true;
    firmware_top := top;
    command_pending := true;
  endrule;
endruleset;

-- The command takes a whole round of the window memories, so it is atomic
-- against tests and updates
rule "slice installs"
  command_pending
==>
begin
  if acknowledge then
    error "second command before the first was acknowledged";
  endif;
  row.valid := true;
  row.gen := (row.gen + 1) % 4;
  row.top := firmware_top;
  for i: 0..WINDOW-1 do
    row.window[i] := false;
  endfor;
  command_pending := false;
  acknowledge := true;

  -- Count installs under packets in flight; a packet that is done only
  -- needs to know whether there was one
  for t: Handle do
    if !isundefined(reorder[t].done) then
      if reorder[t].done then
        packet[reorder[t].handle].installs := 1;
      elsif packet[reorder[t].handle].installs < INSTALL_LIMIT + 1 then
        packet[reorder[t].handle].installs := packet[reorder[t].handle].installs + 1;
      endif;
    endif;
  endfor;
  undefine watched;
endrule;

rule "firmware receives acknowledge"
  acknowledge
==>
begin
  if !firmware_waiting then
    error "acknowledge with no command outstanding";
  endif;
  acknowledge := false;
  firmware_waiting := false;
  undefine firmware_top;
endrule;

-- Core reset alone, at any time
rule "core reset"
  true
==>
begin
  clear_slice();

  -- Carry out again after the sweep a command that has reached the core,
  -- or whose acknowledge the reset lost
  if firmware_waiting then
    command_pending := true;
    acknowledge := false;
  endif;
endrule;

-- Properties

invariant "high-water mark is a genuine number"
  row.top < (HIGH_MAX+1) * SEQ_SPAN;

-- Progress: every rule below the network is enabled whenever its message
-- waits, so these invariants and the deadlock check show that every packet
-- is released and every command acknowledged

invariant "every buffer in flight has exactly one reorder entry"
  forall h: Handle do
    packet[h].busy
    = exists t: Handle do
        !isundefined(reorder[t].done) & reorder[t].handle = h
      endexists
  endforall
  & forall t: Handle do
      forall u: Handle do
        t != u & !isundefined(reorder[t].done) & !isundefined(reorder[u].done)
        -> reorder[t].handle != reorder[u].handle
      endforall
    endforall;

invariant "every entry that is not done is held by an engine"
  forall t: Handle do
    !isundefined(reorder[t].done)
    -> (reorder[t].done = isundefined(engine[t].gen))
  endforall
  & forall t: Handle do
      isundefined(reorder[t].done) -> isundefined(engine[t].gen)
    endforall;

invariant "reorder entries are the ring from the head"
  forall t: Handle do
    !isundefined(reorder[t].done)
    = ((t - reorder_head + PACKETS) % PACKETS < reorder_count)
  endforall;

invariant "a waiting command is pending or acknowledged"
  firmware_waiting = (command_pending | acknowledge)
  & !(command_pending & acknowledge);
