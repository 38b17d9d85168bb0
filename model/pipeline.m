const
  FIFO_DEPTH: 2;
  RELEASE_DEPTH: 2;
  PATIENCE: 2;
  RING_OPERATIONS: 1;

type
  context_t: 0..1;
  slot_t: 0..1;
  value_t: 0..1;
  sequence_t: 0..1;
  frame_arrival_t: 0..2;
  return_arrival_t: 0..1;

  stage_t: 3..9;
  fifo_t: 0..FIFO_DEPTH;

  kind_t: enum { FRAME, INJECT, HOST_RETURN, READ, WRITE, ADD, SWEEP };
  table_t: enum { TAG, CONNECTION, CONTEXT, RANGES };
  ring_t: enum { IDLE, WAITING, RUNNING };

  tag_t: record
    valid: boolean;
    slot: slot_t;
  end;

  state_t: record
    valid: boolean;
    slot: slot_t;
    value: value_t;
  end;

  connection_t: record
    valid: boolean;
    value: value_t;
  end;

  frame_t: record
    context: context_t;
    slot: slot_t;
    sequence: sequence_t;
  end;

  return_t: record
    context: context_t;
    slot: slot_t;
  end;

  -- the context field is the way that the frame's stream matches
  operation_t: record
    kind: kind_t;
    table: table_t;
    context: context_t;
    slot: slot_t;
    sequence: sequence_t;
    tag: tag_t;
    state: state_t;
    ranges: value_t;
    connection: connection_t;
    hit: boolean;
    write_state: boolean;
    write_ranges: boolean;
    write_connection: boolean;
    expect_hit: boolean;
    expect_tag: tag_t;
    expect_state: state_t;
    expect_ranges: value_t;
    expect_connection: connection_t;
  end;

var
  even: boolean;
  busy: array [stage_t] of boolean;
  stage: array [stage_t] of operation_t;

  -- memories
  tag_memory: array [context_t] of tag_t;
  state_memory: array [context_t] of state_t;
  range_memory: array [context_t] of value_t;
  connection_memory: array [slot_t] of connection_t;

  -- frame intake
  frame_ready: boolean;
  input_full: boolean;
  input: frame_t;
  f1_full: boolean;
  f1: frame_t;
  fifo: array [1..FIFO_DEPTH] of frame_t;
  fifo_count: fifo_t;
  accepted: sequence_t;
  issued: sequence_t;
  in_flight: 0..FIFO_DEPTH+4;

  -- host returns
  return_ready: boolean;
  return_full: boolean;
  return_register: return_t;

  -- ring table operation and init sweep
  ring: ring_t;
  ring_operation: operation_t;
  lost: 0..PATIENCE;
  ring_budget: 0..RING_OPERATIONS;
  sweeping: boolean;
  sweep_issued: boolean;

  -- release queue, the other outputs always ready
  release_count: 0..RELEASE_DEPTH;
  release_held: 0..RELEASE_DEPTH;

-- word compare with invalid words equal whatever their other fields
function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.slot = b.slot);
end;

function same_state(a: state_t; b: state_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.slot = b.slot & a.value = b.value));
end;

function same_connection(a: connection_t; b: connection_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.value = b.value);
end;

function is_frame(o: operation_t): boolean;
begin
  return o.kind = FRAME | o.kind = INJECT;
end;

-- words that an operation reads at R6
function reads_state(o: operation_t): boolean;
begin
  return (is_frame(o) & o.hit) | o.kind = HOST_RETURN | (o.kind = READ & o.table = CONTEXT);
end;

function reads_ranges(o: operation_t): boolean;
begin
  return (is_frame(o) & o.hit) | (o.kind = READ & o.table = RANGES);
end;

function reads_connection(o: operation_t): boolean;
begin
  return (is_frame(o) & o.hit) | o.kind = HOST_RETURN | o.kind = ADD
       | (o.kind = READ & o.table = CONNECTION);
end;

-- sequential effect of an operation, from the words that it should see
function accepted_frame(o: operation_t): boolean;
begin
  return is_frame(o) & o.expect_hit & o.expect_state.valid & o.expect_state.slot = o.slot
       & o.expect_connection.valid;
end;

function valid_return(o: operation_t): boolean;
begin
  return o.kind = HOST_RETURN & o.expect_state.valid & o.expect_state.slot = o.slot
       & o.expect_connection.valid;
end;

function bump(v: value_t): value_t;
begin
  return 1 - v;
end;

function writes_tag(o: operation_t; c: context_t): boolean;
begin
  return o.kind = SWEEP | (o.kind = WRITE & o.table = TAG & o.context = c);
end;

function writes_state(o: operation_t; c: context_t): boolean;
begin
  return o.kind = SWEEP
       | (o.kind = WRITE & o.table = CONTEXT & o.context = c)
       | ((accepted_frame(o) | valid_return(o)) & o.context = c);
end;

function writes_ranges(o: operation_t; c: context_t): boolean;
begin
  return (o.kind = WRITE & o.table = RANGES & o.context = c)
       | (accepted_frame(o) & o.context = c);
end;

function writes_connection(o: operation_t; s: slot_t): boolean;
begin
  return o.kind = SWEEP
       | (o.kind = WRITE & o.table = CONNECTION & o.slot = s)
       | ((accepted_frame(o) | valid_return(o)) & o.slot = s)
       | (o.kind = ADD & o.expect_connection.valid & o.slot = s);
end;

function tag_after(o: operation_t): tag_t;
var t: tag_t;
begin
  if o.kind = SWEEP then undefine t; t.valid := false; return t; endif;
  return o.tag;
end;

function state_after(o: operation_t): state_t;
var s: state_t;
begin
  if o.kind = SWEEP then undefine s; s.valid := false; return s; endif;
  if o.kind = WRITE then return o.state; endif;
  s := o.expect_state;
  s.value := bump(s.value);
  return s;
end;

function ranges_after(o: operation_t): value_t;
begin
  if o.kind = WRITE then return o.ranges; endif;
  return bump(o.expect_ranges);
end;

function connection_after(o: operation_t): connection_t;
var n: connection_t;
begin
  if o.kind = SWEEP then undefine n; n.valid := false; return n; endif;
  if o.kind = WRITE then return o.connection; endif;
  n := o.expect_connection;
  n.value := bump(n.value);
  return n;
end;

-- sequential view at issue: the youngest older operation that writes a word decides it
function golden_tag(c: context_t): tag_t;
begin
  for k := 4 to 8 do
    if (k = 4 | k = 6 | k = 8) & busy[k] & writes_tag(stage[k], c) then
      return tag_after(stage[k]);
    endif;
  endfor;
  return tag_memory[c];
end;

function golden_state(c: context_t): state_t;
begin
  for k := 4 to 8 do
    if (k = 4 | k = 6 | k = 8) & busy[k] & writes_state(stage[k], c) then
      return state_after(stage[k]);
    endif;
  endfor;
  return state_memory[c];
end;

function golden_ranges(c: context_t): value_t;
begin
  for k := 4 to 8 do
    if (k = 4 | k = 6 | k = 8) & busy[k] & writes_ranges(stage[k], c) then
      return ranges_after(stage[k]);
    endif;
  endfor;
  return range_memory[c];
end;

function golden_connection(s: slot_t): connection_t;
begin
  for k := 4 to 8 do
    if (k = 4 | k = 6 | k = 8) & busy[k] & writes_connection(stage[k], s) then
      return connection_after(stage[k]);
    endif;
  endfor;
  return connection_memory[s];
end;

-- queue entries held for operations in flight
function release_reserved(): 0..4;
var n: 0..4;
begin
  n := 0;
  for k: stage_t do
    if busy[k] & is_frame(stage[k]) then n := n + 1; endif;
  endfor;
  return n;
end;

function room(kind: kind_t): boolean;
begin
  switch kind
  case FRAME, INJECT:
    return release_count + release_held < RELEASE_DEPTH;
  else
    return true;
  endswitch;
end;

-- record what a sequential execution would show the operation
procedure expect(var o: operation_t);
begin
  switch o.kind
  case FRAME, INJECT:
    o.expect_tag := golden_tag(o.context);
    o.expect_hit := o.expect_tag.valid & o.expect_tag.slot = o.slot;
    undefine o.expect_tag;
    if o.expect_hit then
      o.expect_state := golden_state(o.context);
      o.expect_ranges := golden_ranges(o.context);
      o.expect_connection := golden_connection(o.slot);
    endif;
  case HOST_RETURN:
    o.expect_state := golden_state(o.context);
    o.expect_connection := golden_connection(o.slot);
  case ADD:
    o.expect_connection := golden_connection(o.slot);
  case READ:
    switch o.table
    case TAG: o.expect_tag := golden_tag(o.context);
    case CONTEXT: o.expect_state := golden_state(o.context);
    case RANGES: o.expect_ranges := golden_ranges(o.context);
    case CONNECTION: o.expect_connection := golden_connection(o.slot);
    endswitch;
  else
  endswitch;
end;

procedure clear_intake();
begin
  frame_ready := false;
  input_full := false;
  undefine input;
  f1_full := false;
  undefine f1;
  undefine fifo;
  fifo_count := 0;
  accepted := 0;
  issued := 0;
  in_flight := 0;
  return_ready := false;
  return_full := false;
  undefine return_register;
end;

procedure core_reset();
begin
  even := true;
  for k: stage_t do busy[k] := false; endfor;
  undefine stage;
  clear_intake();
  ring := IDLE;
  undefine ring_operation;
  lost := 0;
  sweeping := true;
  sweep_issued := false;
  release_count := 0;
  release_held := 0;
end;

-- a run starts from a core reset, whose sweep clears the installed contexts, or with
-- both contexts installed in slot 0
ruleset from_reset: boolean do
startstate
begin
  for c: context_t do
    tag_memory[c].valid := true;
    tag_memory[c].slot := 0;
    state_memory[c].valid := true;
    state_memory[c].slot := 0;
    state_memory[c].value := 0;
    range_memory[c] := 0;
  endfor;
  for s: slot_t do
    connection_memory[s].valid := true;
    connection_memory[s].value := 0;
  endfor;
  core_reset();
  sweeping := from_reset;
  ring_budget := RING_OPERATIONS;
end;
endruleset;

-- software starts one table operation at a time
procedure start_ring(kind: kind_t; table: table_t; c: context_t; s: slot_t);
begin
  undefine ring_operation;
  ring_operation.kind := kind;
  ring_operation.table := table;
  ring_operation.context := c;
  ring_operation.slot := s;
  ring := WAITING;
  ring_budget := ring_budget - 1;
end;

ruleset table: table_t do
  rule "ring read"
    ring = IDLE & !sweeping & ring_budget > 0
  ==>
  begin
    start_ring(READ, table, 0, 0);
  end;
endruleset;

-- every installed context belongs to slot 0, and slot 1 holds a connection without
-- streams. Table operations name context 0, frames name both contexts.
ruleset valid: boolean do
  rule "ring write of a tag way"
    ring = IDLE & !sweeping & ring_budget > 0
  ==>
  begin
    start_ring(WRITE, TAG, 0, 0);
    ring_operation.tag.valid := valid;
    if valid then ring_operation.tag.slot := 0; endif;
  end;

  rule "ring write of a context state word"
    ring = IDLE & !sweeping & ring_budget > 0
  ==>
  begin
    start_ring(WRITE, CONTEXT, 0, 0);
    ring_operation.state.valid := valid;
    if valid then ring_operation.state.slot := 0; ring_operation.state.value := 0; endif;
  end;
endruleset;

rule "ring write of a range word"
  ring = IDLE & !sweeping & ring_budget > 0
==>
begin
  start_ring(WRITE, RANGES, 0, 0);
  ring_operation.ranges := 0;
end;

ruleset s: slot_t; valid: boolean do
  rule "ring write of a connection word"
    ring = IDLE & !sweeping & ring_budget > 0 & (valid | s = 0)
  ==>
  begin
    start_ring(WRITE, CONNECTION, 0, s);
    ring_operation.connection.valid := valid;
    if valid then ring_operation.connection.value := 0; endif;
  end;
endruleset;

rule "ring inject"
  ring = IDLE & !sweeping & ring_budget > 0
==>
begin
  start_ring(INJECT, TAG, 0, 0);
end;

ruleset s: slot_t do
  rule "ring connection add"
    ring = IDLE & !sweeping & ring_budget > 0
  ==>
  begin
    start_ring(ADD, CONNECTION, 0, s);
  end;
endruleset;

rule "release taken"
  release_count > 0
==>
begin
  release_count := release_count - 1;
end;

-- arrival 0 is none, frames name a context of slot 0 and host returns context 0; inputs
-- stop once the table operation of the run has finished
ruleset frame_arrival: frame_arrival_t; return_arrival: return_arrival_t do
rule "clock"
  (frame_arrival = 0 | (frame_ready & (ring_budget > 0 | ring != IDLE)))
  & (return_arrival = 0 | (return_ready & (ring_budget > 0 | ring != IDLE)))
==>
var
  new: operation_t;
  start: boolean;
  head: boolean;
  reads: array [context_t] of 0..3;
  writes: array [context_t] of 0..3;
  connection_access: array [slot_t] of 0..2;
  tag_access: 0..2;
begin
  undefine new;
  start := false;
  for c: context_t do reads[c] := 0; writes[c] := 0; endfor;
  for s: slot_t do connection_access[s] := 0; endfor;
  tag_access := 0;

  if even then

    -- T4 tag read, both ways
    if busy[4] then
      alias o: stage[4] do
      cover o.kind = FRAME & busy[6] & stage[6].kind = WRITE & stage[6].table = TAG
        & stage[6].context = o.context "frame looks up a tag way written in the slot before";
      cover o.kind = WRITE & o.table = TAG & busy[6] & stage[6].kind = FRAME
        & stage[6].context = o.context "frame looked up its tag way in the slot before a write";
      if is_frame(o) | (o.kind = READ & o.table = TAG) then
        o.tag := tag_memory[o.context];
        tag_access := tag_access + 1;
      endif;
      endalias;
    endif;

    -- R6 state, range and connection reads
    if busy[6] then
      alias o: stage[6] do
      if reads_state(o) then
        o.state := state_memory[o.context];
        reads[o.context] := reads[o.context] + 1;
      endif;
      if reads_ranges(o) then
        o.ranges := range_memory[o.context];
        reads[o.context] := reads[o.context] + 1;
      endif;
      if reads_connection(o) then
        o.connection := connection_memory[o.slot];
        connection_access[o.slot] := connection_access[o.slot] + 1;
      endif;
      endalias;
    endif;

    -- M8 merge and credit
    if busy[8] then
      alias o: stage[8] do
      o.write_state := false;
      o.write_ranges := false;
      o.write_connection := false;
      if is_frame(o) & o.hit & o.state.valid & o.state.slot = o.slot & o.connection.valid then
        o.state.value := bump(o.state.value);
        o.ranges := bump(o.ranges);
        o.connection.value := bump(o.connection.value);
        o.write_state := true;
        o.write_ranges := true;
        o.write_connection := true;
      elsif o.kind = HOST_RETURN & o.state.valid & o.state.slot = o.slot & o.connection.valid then
        o.state.value := bump(o.state.value);
        o.connection.value := bump(o.connection.value);
        o.write_state := true;
        o.write_connection := true;
      elsif o.kind = ADD & o.connection.valid then
        o.connection.value := bump(o.connection.value);
        o.write_connection := true;
      elsif o.kind = WRITE then
        o.write_state := o.table = CONTEXT;
        o.write_ranges := o.table = RANGES;
        o.write_connection := o.table = CONNECTION;
      elsif o.kind = SWEEP then
        o.state.valid := false;
        o.connection.valid := false;
        o.write_state := true;
        o.write_connection := true;
      endif;
      endalias;
    endif;

    -- F2 arbitration: frames first, then host returns, then the ring or the sweep
    head := fifo_count > 0;
    cover (head | f1_full) & !room(FRAME) & return_full "frame without release room keeps its slot";
    cover ring = WAITING & lost = PATIENCE & return_full & !head & !f1_full
      "table operation takes a slot from a host return";
    if (head | f1_full) & !sweeping then
      if room(FRAME) then
        new.kind := FRAME;
        if head then
          cover f1_full "frame issued from the FIFO with another behind it";
          new.context := fifo[1].context;
          new.slot := fifo[1].slot;
          new.sequence := fifo[1].sequence;
          for i: 1..FIFO_DEPTH do
            if i < FIFO_DEPTH then fifo[i] := fifo[i+1]; endif;
          endfor;
          undefine fifo[FIFO_DEPTH];
          fifo_count := fifo_count - 1;
        else
          cover true "frame bypasses the FIFO";
          new.context := f1.context;
          new.slot := f1.slot;
          new.sequence := f1.sequence;
          f1_full := false;
          undefine f1;
        endif;
        assert new.sequence = issued "frame issued out of acceptance order";
        issued := (issued + 1) % 2;
        undefine new.sequence;
        start := true;
      endif;
    elsif return_full & !(ring = WAITING & lost = PATIENCE) & room(HOST_RETURN) then
      new.kind := HOST_RETURN;
      new.context := return_register.context;
      new.slot := return_register.slot;
      return_full := false;
      undefine return_register;
      if ring = WAITING then lost := lost + 1; endif;
      start := true;
    elsif ring = WAITING & room(ring_operation.kind) then
      new := ring_operation;
      undefine ring_operation;
      ring := RUNNING;
      lost := 0;
      start := true;
    elsif sweeping & !sweep_issued then
      new.kind := SWEEP;
      new.context := 0;
      new.slot := 0;
      sweep_issued := true;
      start := true;
    endif;
    if start then
      expect(new);
      if is_frame(new) then release_held := release_held + 1; endif;
    endif;

  else

    -- T5 tag compare and tag write
    if busy[5] then
      alias o: stage[5] do
      if is_frame(o) then
        o.hit := o.tag.valid & o.tag.slot = o.slot;
        assert o.hit = o.expect_hit "tag compare differs from the sequential order";
        undefine o.tag;
      elsif o.kind = READ & o.table = TAG then
        assert same_tag(o.tag, o.expect_tag) "tag read differs from the sequential order";
      elsif o.kind = WRITE & o.table = TAG then
        tag_memory[o.context] := o.tag;
        tag_access := tag_access + 1;
      elsif o.kind = SWEEP then
        for c: context_t do
          undefine tag_memory[c];
          tag_memory[c].valid := false;
        endfor;
        tag_access := tag_access + 1;
      endif;
      endalias;
    endif;

    -- M7 forward of depth one from W9, by table and index
    if busy[7] then
      alias o: stage[7]; w: stage[9] do
      if reads_state(o) then
        if busy[9] & w.write_state & w.context = o.context then o.state := w.state; endif;
        assert same_state(o.state, o.expect_state) "state word differs from the sequential order";
      endif;
      if reads_ranges(o) then
        if busy[9] & w.write_ranges & w.context = o.context then o.ranges := w.ranges; endif;
        assert o.ranges = o.expect_ranges "range word differs from the sequential order";
      endif;
      if reads_connection(o) then
        if busy[9] & w.write_connection & w.slot = o.slot then o.connection := w.connection; endif;
        assert same_connection(o.connection, o.expect_connection)
          "connection word differs from the sequential order";
      endif;

      if busy[9] & reads_state(o) then
        cover o.kind = FRAME & w.kind = FRAME & w.write_state & w.context = o.context
          "frame after a frame of its context";
        cover o.kind = FRAME & w.kind = FRAME & w.write_connection & w.context != o.context
          "frame after a frame of another context of its slot";
        cover o.kind = FRAME & w.kind = WRITE & w.table = CONTEXT & w.context = o.context
          "frame after a ring write of its context state";
        cover o.kind = FRAME & w.kind = WRITE & w.table = RANGES & w.context = o.context
          & reads_ranges(o) "frame after a ring write of its range word";
        cover o.kind = FRAME & w.kind = HOST_RETURN & w.write_state & w.context = o.context
          "frame after a host return of its context";
        cover o.kind = HOST_RETURN & w.kind = FRAME & w.write_state & w.context = o.context
          "host return after a frame of its context";
        cover o.kind = INJECT & w.kind = FRAME & w.write_state & w.context = o.context
          "inject after a frame of its context";
        cover o.kind = FRAME & w.kind = INJECT & w.write_state & w.context = o.context
          "frame after an inject of its context";
        cover o.kind = FRAME & w.kind = ADD & w.write_connection & w.slot = o.slot
          "frame after a connection add of its slot";
      endif;
      cover busy[9] & o.kind = READ & is_frame(w) & w.write_state
        "ring read after a frame";
      endalias;
    endif;

    -- W9 write back and queue write
    if busy[9] then
      alias o: stage[9] do
      if o.kind = SWEEP then
        for c: context_t do
          undefine state_memory[c];
          state_memory[c].valid := false;
          writes[c] := writes[c] + 1;
        endfor;
        for s: slot_t do
          undefine connection_memory[s];
          connection_memory[s].valid := false;
          connection_access[s] := connection_access[s] + 1;
        endfor;
        sweeping := false;
      else
        assert o.write_state = writes_state(o, o.context) "state write enable";
        assert o.write_ranges = writes_ranges(o, o.context) "range write enable";
        assert o.write_connection = writes_connection(o, o.slot) "connection write enable";
        if o.write_state then
          assert same_state(o.state, state_after(o)) "state write differs from the sequential order";
          state_memory[o.context] := o.state;
          writes[o.context] := writes[o.context] + 1;
        endif;
        if o.write_ranges then
          assert o.ranges = ranges_after(o) "range write differs from the sequential order";
          range_memory[o.context] := o.ranges;
          writes[o.context] := writes[o.context] + 1;
        endif;
        if o.write_connection then
          assert same_connection(o.connection, connection_after(o))
            "connection write differs from the sequential order";
          connection_memory[o.slot] := o.connection;
          connection_access[o.slot] := connection_access[o.slot] + 1;
        endif;
      endif;

      -- a frame leaves on the release port or the slow path
      if is_frame(o) then
        release_held := release_held - 1;
        if accepted_frame(o) then
          release_count := release_count + 1;
        endif;
        if o.kind = FRAME then in_flight := in_flight - 1; endif;
      endif;
      if o.kind = READ | o.kind = WRITE | o.kind = INJECT | o.kind = ADD then
        ring := IDLE;
        undefine ring_operation;
      endif;
      endalias;
    endif;

  endif;

  -- single-port macros: one access a cycle
  assert tag_access <= 1 "tag macro accessed twice in a cycle";
  for c: context_t do
    assert reads[c] = 0 | writes[c] = 0 "context bank read and written in a cycle";
  endfor;
  for s: slot_t do
    assert connection_access[s] <= 1 "connection bank accessed twice in a cycle";
  endfor;

  -- advance the pipeline
  for k := 9 to 4 by -1 do
    busy[k] := busy[k-1];
    stage[k] := stage[k-1];
  endfor;
  busy[3] := start;
  if start then stage[3] := new; else undefine stage[3]; endif;

  -- intake: F1 goes to the FIFO unless it was issued, the input register moves to F1
  if f1_full then
    fifo_count := fifo_count + 1;
    fifo[fifo_count] := f1;
  endif;
  f1_full := input_full;
  if input_full then f1 := input; else undefine f1; endif;
  input_full := false;
  undefine input;
  if frame_arrival != 0 then
    input_full := true;
    input.context := frame_arrival - 1;
    input.slot := 0;
    input.sequence := accepted;
    accepted := (accepted + 1) % 2;
    in_flight := in_flight + 1;
  endif;
  frame_ready := !sweeping
    & fifo_count + (f1_full ? 1 : 0) + (input_full ? 1 : 0) < FIFO_DEPTH;

  -- host return register
  if return_arrival != 0 then
    return_full := true;
    return_register.context := 0;
    return_register.slot := 0;
  endif;
  return_ready := !sweeping & !return_full;

  even := !even;
end;
endruleset;

-- checks
invariant "every accepted frame is in the intake or the pipeline"
  in_flight = fifo_count + (f1_full ? 1 : 0) + (input_full ? 1 : 0)
    + (busy[3] & stage[3].kind = FRAME ? 1 : 0) + (busy[4] & stage[4].kind = FRAME ? 1 : 0)
    + (busy[5] & stage[5].kind = FRAME ? 1 : 0) + (busy[6] & stage[6].kind = FRAME ? 1 : 0)
    + (busy[7] & stage[7].kind = FRAME ? 1 : 0) + (busy[8] & stage[8].kind = FRAME ? 1 : 0)
    + (busy[9] & stage[9].kind = FRAME ? 1 : 0);

invariant "release entries held match the frames in flight"
  release_held = release_reserved() & release_count + release_held <= RELEASE_DEPTH;

