const
  LENGTH: 4;
  SHORT: 1;
  WINDOW: 4;
  RANGES: 1;
  FRAME_LENGTH: 2;
  STREAM_CREDIT: 4;
  CONNECTION_CREDIT: 4;
  UPDATES: 2;

type
  stream_t: 0..1;
  offset_t: 0..LENGTH+1;
  length_t: 0..FRAME_LENGTH;
  narrow_t: 0..2*WINDOW-1;
  byte_t: 1..WINDOW-1;
  window_t: 0..WINDOW-1;
  position_t: -LENGTH-1..LENGTH+1;
  amount_t: 1..LENGTH;
  total_t: 0..2*LENGTH+2;
  credit_t: 0..CONNECTION_CREDIT+2*LENGTH+2;
  update_index_t: 0..UPDATES;

  reason_t: enum { NO_CONTEXT, RANGE_OVERFLOW, PROTOCOL_ERROR };
  code_t: enum { FINAL_SIZE_ERROR, STREAM_FLOW_CONTROL_ERROR,
                 CONNECTION_FLOW_CONTROL_ERROR, STALE_RETURN, RETURN_CLAMPED };
  life_t: enum { WAITING, INSTALLED, REMOVED };
  hold_t: enum { FREE, MISSED, OVERFLOWED };

  frame_t: record
    stream: stream_t;
    start: offset_t;
    length: length_t;
    fin: boolean;
  end;

  context_t: record
    valid: boolean;
    delivered: offset_t;
    final_known: boolean;
    final_size: narrow_t;
    limit: narrow_t;
    highest: narrow_t;
    received: array [byte_t] of boolean;
  end;

  release_t: record
    stream: stream_t;
    position: position_t;
    length: length_t;
    delivered: offset_t;
    fin_reached: boolean;
    duplicate: boolean;
  end;

  update_t: record
    connection: boolean;
    stream: stream_t;
    limit: credit_t;
  end;

  return_t: record
    stream: stream_t;
    consumed: amount_t;
  end;

var
  -- block
  context: array [stream_t] of context_t;
  connection_limit: credit_t;
  connection_total: total_t;

  -- window updates to the peer and host returns to the block, in order
  updates: array [1..UPDATES] of update_t;
  update_count: update_index_t;
  returns: return_t;
  return_waiting: boolean;

  -- peer
  peer_sent: array [stream_t] of offset_t;
  peer_stream_limit: array [stream_t] of offset_t;
  peer_connection_limit: total_t;
  peer_may_fail: boolean;
  peer_faulty: boolean;
  closed: boolean;

  -- DMA placement and host
  placed: array [stream_t] of array [offset_t] of boolean;
  seen: array [stream_t] of offset_t;
  finished: array [stream_t] of boolean;
  returned: array [stream_t] of offset_t;

  -- software
  life: array [stream_t] of life_t;
  held: array [stream_t] of array [offset_t] of array [length_t] of array [boolean] of hold_t;

  -- checks
  first_final: array [stream_t] of offset_t;
  counted: array [stream_t] of offset_t;
  left: 0..2;
  injected: boolean;

function peer_final(s: stream_t): offset_t;
begin
  if s = 0 then return LENGTH; else return SHORT; endif;
end;

function minimum(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then return a; else return b; endif;
end;

function frame_end(f: frame_t): 0..LENGTH+1+FRAME_LENGTH;
begin
  return f.start + f.length;
end;

-- software keeps one copy of each frame and frees the handles of the others
procedure hold(f: frame_t; reason: reason_t);
begin
  alias h: held[f.stream][f.start][f.length][f.fin] do
  if h = FREE | reason = NO_CONTEXT then
    if reason = NO_CONTEXT then h := MISSED; else h := OVERFLOWED; endif;
  endif;
  endalias;
end;

function holding(): boolean;
begin
  return exists s: stream_t do exists o: offset_t do exists l: length_t do exists f: boolean do
    held[s][o][l][f] != FREE endexists endexists endexists endexists;
end;

-- release port, taken by DMA placement at once
procedure release(r: release_t);
var
  start: -LENGTH-1..2*LENGTH+2;
begin
  left := left + 1;
  alias s: r.stream do
  assert life[s] != WAITING "release for a stream never installed";
  if life[s] = REMOVED then
    assert r.duplicate & r.delivered = seen[s] "new bytes for a removed stream";
    return;
  endif;
  assert r.delivered >= seen[s] "delivered point moved back";
  start := seen[s] + r.position;
  assert start >= 0 "frame placed below offset 0";
  if r.duplicate then
    assert r.length = 0 | start + r.length <= seen[s] "duplicate carries new bytes";
    assert r.delivered = seen[s] "duplicate moved the delivered point";
  else
    assert r.length > 0 & start + r.length > seen[s] "release without new bytes";
    for b: offset_t do
      if b >= seen[s] & b >= start & b < start + r.length then placed[s][b] := true; endif;
    endfor;
  endif;
  for b: offset_t do
    assert b < seen[s] | b >= r.delivered | placed[s][b]
      "delivered point passed a byte never released";
  endfor;
  if r.fin_reached then
    assert peer_faulty | r.delivered = peer_final(s) "fin reached short of the final size";
    finished[s] := true;
  endif;
  for b: offset_t do
    if b < r.delivered then undefine placed[s][b]; endif;
  endfor;
  seen[s] := r.delivered;
  endalias;
end;

-- slow path and events, taken by software at once
procedure slow_path(f: frame_t; reason: reason_t);
begin
  left := left + 1;
  switch reason
  case NO_CONTEXT:
    -- a miss seen after the install was processed before it
    if life[f.stream] != REMOVED then hold(f, reason); endif;
  case RANGE_OVERFLOW:
    hold(f, reason);
  case PROTOCOL_ERROR:
    assert peer_faulty "protocol error from an honest peer";
    assert !injected "injected frame failed a check";
  endswitch;
end;

-- software closes the connection on a protocol error
procedure event(code: code_t);
begin
  assert peer_faulty "event from an honest peer";
  assert code != STALE_RETURN & code != RETURN_CLAMPED "host return event";
  closed := true;
end;

procedure push_update(is_connection: boolean; s: stream_t; limit: credit_t);
begin
  update_count := update_count + 1;
  updates[update_count].connection := is_connection;
  updates[update_count].stream := s;
  updates[update_count].limit := limit;
end;

procedure install(s: stream_t);
begin
  context[s].valid := true;
  context[s].delivered := 0;
  context[s].final_known := false;
  undefine context[s].final_size;
  context[s].limit := STREAM_CREDIT;
  context[s].highest := 0;
  for b: byte_t do context[s].received[b] := false; endfor;
end;

-- frame processing
procedure process(f: frame_t);
var
  delivered: offset_t;
  last: 0..LENGTH+1+FRAME_LENGTH;
  final_abs: 0..LENGTH+1+2*WINDOW;
  raise: total_t;
  failed: boolean;
  code: code_t;
  bits: array [window_t] of boolean;
  advance: 0..WINDOW;
  ranges: 0..WINDOW;
  descriptor: release_t;
begin
  alias c: context[f.stream] do

  if !c.valid then
    cover injected = false & life[f.stream] = WAITING "frame before its stream is installed";
    slow_path(f, NO_CONTEXT);
    return;
  endif;

  delivered := c.delivered;
  last := frame_end(f);

  -- final size, stream and connection credit
  failed := false;
  if c.final_known then
    final_abs := delivered + c.final_size;
    if last > final_abs | (f.fin & last != final_abs) then
      failed := true; code := FINAL_SIZE_ERROR;
    endif;
  elsif f.fin & last < delivered + c.highest then
    failed := true; code := FINAL_SIZE_ERROR;
  endif;
  if !failed & last > delivered + c.limit then
    failed := true; code := STREAM_FLOW_CONTROL_ERROR;
  endif;
  if last > delivered + c.highest then
    raise := last - (delivered + c.highest);
  else
    raise := 0;
  endif;
  if !failed & connection_total + raise > connection_limit then
    failed := true; code := CONNECTION_FLOW_CONTROL_ERROR;
  endif;
  if failed then
    cover code = FINAL_SIZE_ERROR "final size error";
    cover code = STREAM_FLOW_CONTROL_ERROR "stream flow control error";
    cover code = CONNECTION_FLOW_CONTROL_ERROR "connection flow control error";
    slow_path(f, PROTOCOL_ERROR);
    event(code);
    return;
  endif;

  -- accepted bytes count even when the frame overflows
  if raise > 0 then
    c.highest := last - delivered;
    connection_total := connection_total + raise;
    counted[f.stream] := counted[f.stream] + raise;
  endif;
  if f.fin then
    c.final_known := true;
    c.final_size := last - delivered;
    if isundefined(first_final[f.stream]) then first_final[f.stream] := last; endif;
  endif;

  descriptor.stream := f.stream;
  descriptor.position := f.start - delivered;
  descriptor.length := f.length;

  if f.length = 0 | last <= delivered then
    cover f.length = 0 & f.fin & last = delivered "FIN-only frame at the delivered point";
    cover c.final_known & c.final_size = 0 & f.length > 0 "retransmission after the final size";
    descriptor.delivered := delivered;
    descriptor.fin_reached := c.final_known & c.final_size = 0;
    descriptor.duplicate := true;
    release(descriptor);
    return;
  endif;

  -- merge into a byte map whose position 0 is the delivered point
  bits[0] := false;
  for b: byte_t do bits[b] := c.received[b]; endfor;
  for p: window_t do
    if p + delivered >= f.start & p + delivered < last then bits[p] := true; endif;
  endfor;

  advance := 0;
  while advance < WINDOW & bits[advance] do advance := advance + 1; endwhile;

  -- a run that starts at the delivered point needs no range
  ranges := 0;
  for p: window_t do
    if p >= advance & bits[p] & (p = advance | !bits[p-1]) then ranges := ranges + 1; endif;
  endfor;

  if ranges > RANGES then
    cover injected "injected frame overflows again";
    slow_path(f, RANGE_OVERFLOW);
    return;
  endif;

  cover f.start < delivered "frame that starts below the delivered point";
  cover injected & advance > 0 "injected frame moves the delivered point";

  for b: byte_t do
    if b + advance <= WINDOW-1 then
      c.received[b] := bits[b + advance];
    else
      c.received[b] := false;
    endif;
  endfor;
  c.delivered := delivered + advance;
  c.highest := c.highest - advance;
  c.limit := c.limit - advance;
  if c.final_known then c.final_size := c.final_size - advance; endif;

  descriptor.delivered := c.delivered;
  descriptor.fin_reached := c.final_known & c.final_size = 0;
  descriptor.duplicate := false;
  release(descriptor);

  endalias;
end;

-- every frame leaves exactly once
procedure accept(f: frame_t; again: boolean);
begin
  left := 0;
  injected := again;
  process(f);
  assert left = 1 "frame did not leave exactly once";
  undefine left;
  undefine injected;
end;

-- host return processing
procedure credit(r: return_t);
var
  limit: 0..2*WINDOW+LENGTH;
begin
  alias c: context[r.stream] do
  if !c.valid then
    event(STALE_RETURN);
    return;
  endif;
  limit := c.limit + r.consumed;
  if limit > WINDOW then
    limit := WINDOW;
    event(RETURN_CLAMPED);
  endif;
  c.limit := limit;
  connection_limit := connection_limit + r.consumed;
  cover connection_total = connection_limit - r.consumed "connection window reopened";
  push_update(false, r.stream, c.delivered + c.limit);
  push_update(true, r.stream, connection_limit);
  endalias;
end;

-- a frame the peer may send by its own view of the credit and final size
function honest(f: frame_t): boolean;
var
  usage: 0..2*LENGTH+2;
begin
  usage := 0;
  for s: stream_t do
    if s = f.stream & frame_end(f) > peer_sent[s] then
      usage := usage + frame_end(f);
    else
      usage := usage + peer_sent[s];
    endif;
  endfor;
  return frame_end(f) <= peer_final(f.stream)
       & (!f.fin | frame_end(f) = peer_final(f.stream))
       & frame_end(f) <= peer_stream_limit[f.stream]
       & usage <= peer_connection_limit;
end;

-- a run either keeps the peer honest or lets its last frame break a rule
ruleset may_fail: boolean do
startstate
begin
  peer_may_fail := may_fail;
  for s: stream_t do
    undefine context[s];
    context[s].valid := false;
    peer_sent[s] := 0;
    peer_stream_limit[s] := minimum(STREAM_CREDIT, peer_final(s));
    seen[s] := 0;
    finished[s] := false;
    returned[s] := 0;
    undefine first_final[s];
    counted[s] := 0;
    for b: offset_t do placed[s][b] := false; endfor;
    life[s] := WAITING;
    for o: offset_t do for l: length_t do for f: boolean do
      held[s][o][l][f] := FREE;
    endfor; endfor; endfor;
  endfor;
  install(0);
  life[0] := INSTALLED;
  connection_limit := CONNECTION_CREDIT;
  connection_total := 0;
  peer_connection_limit := CONNECTION_CREDIT;
  peer_faulty := false;
  closed := false;
  undefine updates;
  update_count := 0;
  undefine returns;
  return_waiting := false;
  undefine left;
  undefine injected;
end;
endruleset;

-- peer, whose last frame may break its own limits or final size
ruleset s: stream_t; start: offset_t; length: length_t; fin: boolean do
  rule "peer sends a frame"
    start + length <= LENGTH + 1 & !peer_faulty & !closed
  ==>
  var f: frame_t;
  begin
    f.stream := s; f.start := start; f.length := length; f.fin := fin;
    if honest(f) then
      if frame_end(f) > peer_sent[s] then peer_sent[s] := frame_end(f); endif;
      accept(f, false);
    elsif peer_may_fail then
      peer_faulty := true;
      accept(f, false);
    endif;
  end;
endruleset;

rule "peer takes a window update"
  update_count > 0 & !closed
==>
begin
  alias u: updates[1] do
  if u.connection then
    assert u.limit >= peer_connection_limit "connection limit moved back";
    peer_connection_limit := minimum(u.limit, LENGTH+SHORT);
  else
    assert u.limit >= peer_stream_limit[u.stream] "stream limit moved back";
    peer_stream_limit[u.stream] := minimum(u.limit, peer_final(u.stream));
  endif;
  endalias;
  for i: 1..UPDATES do
    if i < UPDATES then updates[i] := updates[i+1]; endif;
  endfor;
  undefine updates[UPDATES];
  update_count := update_count - 1;
end;

-- host
ruleset s: stream_t do
  rule "host returns consumed bytes"
    returned[s] < seen[s] & !return_waiting & !closed
  ==>
  begin
    returns.stream := s;
    returns.consumed := seen[s] - returned[s];
    return_waiting := true;
    returned[s] := seen[s];
  end;
endruleset;

rule "block takes a host return"
  return_waiting & update_count <= UPDATES-2 & !closed
==>
var r: return_t;
begin
  r := returns;
  undefine returns;
  return_waiting := false;
  credit(r);
end;

-- software
rule "software installs the second stream"
  life[1] = WAITING & !closed
==>
begin
  install(1);
  life[1] := INSTALLED;
end;

-- a stream is removed only once the host has returned every delivered byte
ruleset s: stream_t do
  rule "software removes a finished stream"
    life[s] = INSTALLED & finished[s] & returned[s] = seen[s]
    & !(return_waiting & returns.stream = s) & !closed
  ==>
  begin
    undefine context[s];
    context[s].valid := false;
    life[s] := REMOVED;
    undefine placed[s];
  end;
endruleset;

ruleset s: stream_t; start: offset_t; length: length_t; fin: boolean do
  rule "software injects a held frame"
    held[s][start][length][fin] != FREE & life[s] != WAITING & !closed
  ==>
  var f: frame_t;
  begin
    f.stream := s; f.start := start; f.length := length; f.fin := fin;
    if life[s] = INSTALLED then
      accept(f, held[s][start][length][fin] = OVERFLOWED);
    endif;
    held[s][start][length][fin] := FREE;
  end;
endruleset;

-- checks
invariant "final size never changes"
  forall s: stream_t do
    !context[s].valid | !context[s].final_known
    | first_final[s] = context[s].delivered + context[s].final_size
  endforall;

invariant "no byte at or past the final size"
  forall s: stream_t do
    !context[s].valid | !context[s].final_known | context[s].highest <= context[s].final_size
  endforall;

invariant "stream limit holds"
  forall s: stream_t do
    !context[s].valid | (context[s].highest <= context[s].limit & context[s].limit <= WINDOW)
  endforall;

invariant "connection limit holds"
  connection_total <= connection_limit
  & connection_total = counted[0] + counted[1];

invariant "highest received end is counted"
  forall s: stream_t do
    !context[s].valid | counted[s] = context[s].delivered + context[s].highest
  endforall;

invariant "peer never sees more credit than the block holds"
  forall s: stream_t do
    !context[s].valid | peer_stream_limit[s] <= context[s].delivered + context[s].limit
  endforall
  & peer_connection_limit <= connection_limit;

liveness "every stream can finish"
  peer_may_fail
  | (update_count = 0 & !return_waiting & !holding()
     & forall s: stream_t do
         life[s] = REMOVED
         | (context[s].valid & context[s].final_known & context[s].final_size = 0)
       endforall);
