-- Checker and context pipeline of one slice
--
-- The slice steps one clock cycle per rule, in three-cycle rounds. Window
-- and high-water memory: update read in cycle 0, test read in cycle 1,
-- update write at the end of cycle 2, with a bypass keyed by SA row from the
-- update into the test of the same round. An SA install takes a whole round
-- with no test or update. Reorder memory: allocate write in cycle 1,
-- completion read in cycle 2. Context memory: lookup or ageing read in
-- cycle 0 and write back at the end of cycle 2, with the tag compare for a
-- round made in cycle 2 of the round before.
--
-- Every read of the window memory is compared with a serial copy of the SA
-- rows, in which each round's update takes effect before its test, so the
-- model shows the two-cycle rule and that the bypass gives the serial state.
--
-- Sizes: two SA rows that start installed, a window of two bits, sequence
-- numbers 1 and 2 without the extended high half (the message model covers
-- inference and NO_SA), two packets in flight; two context rows, two
-- datagram keys, datagrams of two fragments and three fragment buffers.
-- Packet and fragment traffic are not mixed in one run, because the two
-- sides share only the round and mixing them ran past five minutes.
-- Left out: the fragment memory and list walk (a context row holds its
-- buffers), the tiling test (a datagram is complete with both fragments, and
-- a repeated fragment is an overlap), the re-entry of a complete datagram for
-- its test (it is released at once), FRAG_FULL, the bounded wait that forces
-- an ageing round, the release port and queue back-pressure.
--
-- The tag compare for the next round, made in cycle 2, sees the context
-- change of the round ending in that cycle. The plan leaves this open, and
-- without it the second fragment of a datagram that arrives right behind the
-- first opens a second context over the first.

const
  WINDOW: 2;
  NUMBER_MAX: 2;
  SA_ROWS: 2;
  PACKETS: 2;
  CONTEXT_ROWS: 2;
  KEYS: 2;
  BUFFERS: 3;

type
  Cycle: 0..2;
  SaRow: 0..SA_ROWS-1;
  Number: 0..NUMBER_MAX;
  Gen: 0..3;
  Tag: 0..PACKETS-1;
  Count: 0..PACKETS;
  ContextRow: 0..CONTEXT_ROWS-1;
  Key: 0..KEYS-1;
  Buffer: 0..BUFFERS-1;
  Part: enum {FIRST, LAST};
  Operation: enum {NONE, PACKET, FRAGMENT, AGE, SA_INSTALL};
  Choice: enum {CHOOSE_NONE, CHOOSE_PACKET, CHOOSE_FRAGMENT, CHOOSE_AGE, CHOOSE_INSTALL};

  Row: record
    valid: boolean;
    gen: Gen;
    top: Number;
    window: array [0..WINDOW-1] of boolean;
  end;

  Front: record
    operation: Operation;
    sa: SaRow;
    number: Number;
    key: Key;
    part: Part;
    buffer: Buffer;
    context: ContextRow;
    hit: boolean;
    full: boolean;
  end;

  Update: record
    valid: boolean;
    tag: Tag;
    sa: SaRow;
    number: Number;
    gen: Gen;
    pass: boolean;
  end;

  Test: record
    valid: boolean;
    sa: SaRow;
    number: Number;
    data: Row;
  end;

  Job: record
    valid: boolean;
    sa: SaRow;
    number: Number;
    gen: Gen;
    dispatch: boolean;
  end;

  Entry: record
    sa: SaRow;
    number: Number;
    gen: Gen;
  end;

  Context: record
    key: Key;
    first: boolean;
    last: boolean;
    stale: boolean;
    holds: array [Buffer] of boolean;
  end;

var
  cycle: Cycle;

  -- Window and high-water memory, and its serial copy
  memory: array [SaRow] of Row;
  serial: array [SaRow] of Row;

  -- Reorder memory, its flags and the engines
  reorder: array [Tag] of Entry;
  busy: array [Tag] of boolean;
  done: array [Tag] of boolean;
  reorder_head: Tag;
  reorder_count: Count;
  at_engine: array [Tag] of boolean;
  completed: array [Tag] of boolean;
  completed_pass: array [Tag] of boolean;

  -- Pipeline registers
  front: Front;
  update: Update;
  update_data: Row;
  test: Test;
  test_read: Row;
  job: Job;
  context_data: Context;

  -- Context tags in flip-flops, context memory, ageing sweep
  cam_valid: array [ContextRow] of boolean;
  cam_key: array [ContextRow] of Key;
  context: array [ContextRow] of Context;
  sweep: ContextRow;

  -- Buffers that have entered and not been released
  outstanding: array [Buffer] of boolean;

function fresh(number: Number; r: Row): boolean;
begin
  if number > r.top then
    return true;
  endif;
  if number + WINDOW <= r.top then
    return false;
  endif;
  return !r.window[number % WINDOW];
end;

function accepted(number: Number; r: Row): Row;
var
  result: Row;
  k: Number;
begin
  result := r;
  if number > r.top then
    if number - r.top >= WINDOW then
      for i: 0..WINDOW-1 do
        result.window[i] := false;
      endfor;
    else
      k := r.top + 1;
      while k < number do
        result.window[k % WINDOW] := false;
        k := k + 1;
      endwhile;
    endif;
    result.top := number;
  endif;
  result.window[number % WINDOW] := true;
  return result;
end;

function packets_in_flight(): Count;
var
  n: 0..PACKETS+3;
begin
  n := reorder_count;
  if front.operation = PACKET then
    n := n + 1;
  endif;
  if test.valid then
    n := n + 1;
  endif;
  if job.valid then
    n := n + 1;
  endif;
  return n;
end;

-- Packet and fragment traffic are not mixed, because the two sides share
-- only the round and mixing them multiplies the states
function contexts_idle(): boolean;
begin
  return front.operation != FRAGMENT & front.operation != AGE
    & forall b: Buffer do !outstanding[b] endforall;
end;

function packets_idle(): boolean;
begin
  return packets_in_flight() = 0 & front.operation != SA_INSTALL
    & !update.valid
    & forall t: Tag do !completed[t] endforall;
end;

procedure release(b: Buffer);
begin
  if !outstanding[b] then
    error "buffer released twice";
  endif;
  outstanding[b] := false;
end;

procedure release_context(c: Context);
begin
  for b: Buffer do
    if c.holds[b] then
      release(b);
    endif;
  endfor;
end;

procedure free_context(r: ContextRow);
begin
  cam_valid[r] := false;
  undefine cam_key[r];
  undefine context[r];
end;

procedure clear_front();
begin
  undefine front;
  front.operation := NONE;
end;

-- Start after the reset sweep

startstate "after sweep"
begin
  cycle := 0;
  for s: SaRow do
    memory[s].valid := true;
    memory[s].gen := 0;
    memory[s].top := 0;
    for i: 0..WINDOW-1 do
      memory[s].window[i] := false;
    endfor;
  endfor;
  serial := memory;
  for t: Tag do
    busy[t] := false;
    done[t] := false;
    at_engine[t] := false;
    completed[t] := false;
    undefine completed_pass[t];
    undefine reorder[t];
  endfor;
  reorder_head := 0;
  reorder_count := 0;
  clear_front();
  undefine update;
  update.valid := false;
  undefine update_data;
  undefine test;
  test.valid := false;
  undefine test_read;
  undefine job;
  job.valid := false;
  undefine context_data;
  for r: ContextRow do
    cam_valid[r] := false;
    undefine cam_key[r];
    undefine context[r];
  endfor;
  sweep := 0;
  for b: Buffer do
    outstanding[b] := false;
  endfor;
end;

-- Engines complete in any order with either result. The completion read
-- is in cycle 2, so a completion in cycle 1 stands for one in any cycle.

ruleset t: Tag; pass: boolean do
  rule "engine completes"
    cycle = 1 & at_engine[t]
  ==>
  begin
    at_engine[t] := false;
    completed[t] := true;
    completed_pass[t] := pass;
  endrule;
endruleset;

-- Round cycle 0

rule "cycle 0"
  cycle = 0
==>
var
  verdict: boolean;
begin
  -- Release the head entry
  if reorder_count > 0 & done[reorder_head] then
    busy[reorder_head] := false;
    done[reorder_head] := false;
    undefine reorder[reorder_head];
    reorder_head := (reorder_head + 1) % PACKETS;
    reorder_count := reorder_count - 1;
  endif;

  -- Decide the test of the round before
  if test.valid then
    verdict := test.data.valid & fresh(test.number, test.data);
    job.valid := true;
    job.sa := test.sa;
    job.number := test.number;
    job.gen := test.data.gen;
    job.dispatch := verdict;
    undefine test;
    test.valid := false;
  endif;

  -- Read for the update, or for the install
  if front.operation = SA_INSTALL then
    update_data := memory[front.sa];
    assert update_data = serial[front.sa] "install reads a stale row";
  elsif update.valid then
    update_data := memory[update.sa];
    assert update_data = serial[update.sa] "two-cycle rule: update reads a stale row";
  endif;

  -- Read the context row
  if (front.operation = FRAGMENT & !front.full & front.hit) | front.operation = AGE then
    context_data := context[front.context];
  endif;

  cycle := 1;
endrule;

-- Round cycle 1

rule "cycle 1"
  cycle = 1
==>
var
  tag: Tag;
begin
  -- Read for the test
  if front.operation = PACKET then
    test_read := memory[front.sa];
  endif;

  -- Allocate the reorder entry in dispatch order
  if job.valid then
    assert reorder_count < PACKETS "reorder buffer overflow";
    tag := (reorder_head + reorder_count) % PACKETS;
    assert !busy[tag] "reorder entry allocated twice";
    busy[tag] := true;
    reorder_count := reorder_count + 1;
    if job.dispatch then
      reorder[tag].sa := job.sa;
      reorder[tag].number := job.number;
      reorder[tag].gen := job.gen;
      at_engine[tag] := true;
    else
      done[tag] := true;
    endif;
    undefine job;
    job.valid := false;
  endif;

  cycle := 2;
endrule;

-- Round cycle 2, which also takes the next round's operation and compares
-- its tag

ruleset choice: Choice; sa: SaRow; number: Number; key: Key; part: Part do
  rule "cycle 2"
    cycle = 2
    & (choice = CHOOSE_PACKET -> number >= 1 & packets_in_flight() < PACKETS)
    & (choice != CHOOSE_PACKET -> number = 1)
    & (choice != CHOOSE_PACKET & choice != CHOOSE_INSTALL -> sa = 0)
    & (choice != CHOOSE_FRAGMENT -> key = 0 & part = FIRST)
    & (choice = CHOOSE_FRAGMENT -> exists b: Buffer do !outstanding[b] endexists)
    & (choice = CHOOSE_PACKET | choice = CHOOSE_INSTALL -> contexts_idle())
    & (choice = CHOOSE_FRAGMENT -> packets_idle())
  ==>
  var
    wrote: boolean;
    written: Row;
    written_sa: SaRow;
    row: Row;
    c: Context;
    chosen: ContextRow;
    found: boolean;
    b: Buffer;
    tag: Tag;
  begin
    wrote := false;

    -- Install, or compute and write the update
    if front.operation = SA_INSTALL then
      row := update_data;
      row.valid := true;
      row.gen := (row.gen + 1) % 4;
      row.top := 0;
      for i: 0..WINDOW-1 do
        row.window[i] := false;
      endfor;
      memory[front.sa] := row;
      serial[front.sa] := row;
      undefine update_data;
    elsif update.valid then
      tag := update.tag;
      if update.pass & update_data.valid & update_data.gen = update.gen
         & fresh(update.number, update_data) then
        written := accepted(update.number, update_data);
        memory[update.sa] := written;
        serial[update.sa] := accepted(update.number, serial[update.sa]);
        wrote := true;
        written_sa := update.sa;
      endif;
      done[tag] := true;
      undefine reorder[tag];
      undefine update_data;
      undefine update;
      update.valid := false;
    endif;

    -- Register the test read, through the bypass from this round's update
    if front.operation = PACKET then
      test.valid := true;
      test.sa := front.sa;
      test.number := front.number;
      test.data := test_read;
      if wrote & written_sa = front.sa then
        test.data := written;
      endif;
      undefine test_read;
      assert test.data = serial[front.sa] "bypass: the test does not see the serial state";
    endif;
    -- Take the next completion into the update register
    if !update.valid then
      found := false;
      for t: Tag do
        if !found & completed[t] then
          found := true;
          completed[t] := false;
          update.valid := true;
          update.tag := t;
          update.sa := reorder[t].sa;
          update.number := reorder[t].number;
          update.gen := reorder[t].gen;
          update.pass := completed_pass[t];
          undefine completed_pass[t];
        endif;
      endfor;
    endif;

    -- Act on the context row and write it back
    if front.operation = FRAGMENT then
      if front.full then
        release(front.buffer);
      elsif front.hit then
        c := context_data;
        if (front.part = FIRST & c.first) | (front.part = LAST & c.last) then
          release_context(c);
          release(front.buffer);
          free_context(front.context);
        else
          c.holds[front.buffer] := true;
          c.stale := false;
          if front.part = FIRST then
            c.first := true;
          else
            c.last := true;
          endif;
          if c.first & c.last then
            release_context(c);
            free_context(front.context);
          else
            context[front.context] := c;
          endif;
        endif;
      else
        c.key := front.key;
        c.first := front.part = FIRST;
        c.last := front.part = LAST;
        c.stale := false;
        for i: Buffer do
          c.holds[i] := i = front.buffer;
        endfor;
        context[front.context] := c;
        cam_valid[front.context] := true;
        cam_key[front.context] := front.key;
      endif;
    elsif front.operation = AGE then
      c := context_data;
      if c.stale then
        release_context(c);
        free_context(front.context);
      else
        c.stale := true;
        context[front.context] := c;
      endif;
    endif;
    undefine context_data;

    -- Take the next operation; the tag compare sees this round's changes
    clear_front();
    switch choice
    case CHOOSE_PACKET:
      front.operation := PACKET;
      front.sa := sa;
      front.number := number;
    case CHOOSE_INSTALL:
      front.operation := SA_INSTALL;
      front.sa := sa;
    case CHOOSE_FRAGMENT:
      front.operation := FRAGMENT;
      front.key := key;
      front.part := part;
      b := 0;
      while outstanding[b] do
        b := b + 1;
      endwhile;
      outstanding[b] := true;
      front.buffer := b;
      found := false;
      for r: ContextRow do
        if !found & cam_valid[r] & cam_key[r] = key then
          found := true;
          chosen := r;
        endif;
      endfor;
      front.hit := found;
      if !found then
        for r: ContextRow do
          if !found & !cam_valid[r] then
            found := true;
            chosen := r;
          endif;
        endfor;
      endif;
      front.full := !found;
      if found then
        front.context := chosen;
      endif;
    case CHOOSE_AGE:
      if cam_valid[sweep] then
        front.operation := AGE;
        front.context := sweep;
      endif;
      sweep := (sweep + 1) % CONTEXT_ROWS;
    else
    endswitch;

    cycle := 0;
  endrule;
endruleset;

-- Properties

invariant "every outstanding buffer is held exactly once"
  forall b: Buffer do
    outstanding[b]
    = ((front.operation = FRAGMENT & front.buffer = b)
       | exists r: ContextRow do cam_valid[r] & context[r].holds[b] endexists)
  endforall
  & forall b: Buffer do
      forall r: ContextRow do
        cam_valid[r] & context[r].holds[b]
        -> !(front.operation = FRAGMENT & front.buffer = b)
           & forall q: ContextRow do q != r & cam_valid[q] -> !context[q].holds[b] endforall
      endforall
    endforall;

invariant "a live tag matches its context row"
  forall r: ContextRow do
    cam_valid[r] -> context[r].key = cam_key[r]
  endforall;

invariant "a key is live in one context row at most"
  forall r: ContextRow do
    forall q: ContextRow do
      r != q & cam_valid[r] & cam_valid[q] -> cam_key[r] != cam_key[q]
    endforall
  endforall;

invariant "memory and serial copy agree between rounds"
  cycle = 0 -> memory = serial;

invariant "every reorder entry is done, at an engine, completed or updating"
  forall t: Tag do
    busy[t]
    -> (done[t] | at_engine[t] | completed[t] | (update.valid & update.tag = t))
  endforall;
