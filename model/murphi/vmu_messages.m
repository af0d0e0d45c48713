-- Slice ordering rules, with requests and commands as messages to one slice

const
  LANES: 2;
  TAGS: 2;
  WORDS: 2;
  QUEUE_DEPTH: 2;
  LANE_BUFFER: 2;
  RETURN_DEPTH: 1;
  SKID_DEPTH: 2;
  MAX_ROWS: 2;

  -- microthread stores write ones and stream stores zeros, over a word that starts as 01
  MT_DATA: 1;
  STREAM_DATA: 0;
  START_VALUE: 1;

  -- requests and commands accepted in one run
  MT_LIMIT: 3;
  CMD_LIMIT: 1;

  -- rule switches, all true for the specified rules
  EPOCH_WAIT: true;
  RANGE_HOLD: true;
  RULE3_ANY_WAITING: true;

type
  Lane: 0..LANES-1;
  Tag: 0..TAGS-1;
  Word: 0..WORDS-1;
  Bank: 0..WORDS-1;
  Bit: 0..1;
  Value: 0..3;
  Id: 0..MT_LIMIT-1;
  Count: 0..MT_LIMIT;
  Slot: 0..QUEUE_DEPTH-1;
  Entry: 0..SKID_DEPTH-1;
  Row: 0..MAX_ROWS-1;
  Kind: enum { LOAD, STORE, PARTIAL };
  Place: enum { UNUSED, CROSSBAR, BOUNDARY, INPUT, QUEUED, RETURNING, DONE };

  Request: record
    place: Place;
    lane: Lane;
    tag: Tag;
    word: Word;
    kind: Kind;
    epoch: boolean;
    expect: Value;
    readDone: boolean;
    merged: Value;
  end;

  TagQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [Slot] of Id;
  end;

  StreamEntry: record
    valid: boolean;
    word: Word;
    kind: Kind;
    expect: Value;
    readDone: boolean;
    merged: Value;
    older: array [Id] of boolean;
    conflict: array [Id] of boolean;
  end;

  Command: record
    valid: boolean;
    mtBefore: Count;
    first: Word;
    rows: 1..MAX_ROWS;
    issued: 0..MAX_ROWS;
    kind: Kind;
    expect: array [Row] of Value;
    cleared: boolean;
  end;

  Lock: record
    held: boolean;
    stream: boolean;
    tag: Tag;
  end;

var
  mt: array [Id] of Request;
  accepted: Count;
  commands: 0..CMD_LIMIT;
  epoch: boolean;
  command: Command;

  boundary: record valid: boolean; id: Id; end;
  input: record valid: boolean; id: Id; end;
  queue: array [Tag] of TagQueue;
  credit: array [Tag] of 0..QUEUE_DEPTH;
  dequeuePulses: array [Tag] of 0..QUEUE_DEPTH;
  reserved: array [Lane] of 0..RETURN_DEPTH;
  filled: array [Lane] of 0..RETURN_DEPTH;

  skid: array [Entry] of StreamEntry;
  lock: array [Bank] of Lock;
  mem: array [Word] of Value;

  -- reference memory in acceptance order, and the open read-modify-write per word
  reference: array [Word] of Value;
  rmwOpen: array [Word] of boolean;

-- helpers

function bankOf(w: Word): Bank;
begin
  return w;
end;

function merge(old: Value; d: Bit; k: Kind): Value;
begin
  if k = PARTIAL then
    return (old / 2) * 2 + d;
  else
    return d * 3;
  endif;
end;

function laneBuffered(l: Lane): Count;
var n: Count;
begin
  n := 0;
  for i: Id do
    if mt[i].place = CROSSBAR & mt[i].lane = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function notYetAccessed(p: Place): boolean;
begin
  return p = CROSSBAR | p = BOUNDARY | p = INPUT | p = QUEUED;
end;

function skidCount(): 0..SKID_DEPTH;
var n: 0..SKID_DEPTH;
begin
  n := 0;
  for e: Entry do
    if skid[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function streamHeld(e: Entry): boolean;
begin
  return exists i: Id do skid[e].conflict[i] endexists;
end;

-- the word lies in a row of the current command that has not been issued
function rowPending(w: Word): boolean;
begin
  return command.valid
       & w >= command.first + command.issued
       & w < command.first + command.rows;
end;

-- oldest request of a lane in the crossbar, which must exist
function laneHead(l: Lane): Id;
begin
  for i: Id do
    if mt[i].place = CROSSBAR & mt[i].lane = l then
      return i;
    endif;
  endfor;
  error "lane has no request in the crossbar";
end;

-- credit, return slot and range hold
function mayCross(i: Id): boolean;
begin
  return credit[mt[i].tag] > 0
       & (mt[i].kind != LOAD | reserved[mt[i].lane] < RETURN_DEPTH)
       & !(RANGE_HOLD & command.valid & i >= command.mtBefore & rowPending(mt[i].word));
end;

function lockAllows(b: Bank; stream: boolean; t: Tag): boolean;
begin
  if !lock[b].held then
    return true;
  endif;
  if stream then
    return lock[b].stream;
  endif;
  return !lock[b].stream & lock[b].tag = t;
end;

-- rule 3: an older stream access to the same word still waits in the slice
function streamBlocks(i: Id): boolean;
begin
  for e: Entry do
    if skid[e].valid & skid[e].word = mt[i].word & !skid[e].older[i] then
      if RULE3_ANY_WAITING | streamHeld(e) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function quiet(): boolean;
begin
  return (forall i: Id do mt[i].place = UNUSED | mt[i].place = DONE endforall)
       & !command.valid
       & skidCount() = 0
       & (forall t: Tag do dequeuePulses[t] = 0 endforall);
end;

procedure clearRequest(i: Id);
begin
  undefine mt[i];
  mt[i].place := DONE;
end;

procedure popStream();
begin
  for e: Entry do
    if e < SKID_DEPTH - 1 then
      skid[e] := skid[e + 1];
    endif;
  endfor;
  undefine skid[SKID_DEPTH - 1];
  skid[SKID_DEPTH - 1].valid := false;
end;

procedure popQueue(t: Tag);
var i: Id;
begin
  i := queue[t].entry[0];
  for s: Slot do
    if s + 1 < queue[t].count then
      queue[t].entry[s] := queue[t].entry[s + 1];
    else
      undefine queue[t].entry[s];
    endif;
  endfor;
  queue[t].count := queue[t].count - 1;

  -- match bits only clear, and only when their entry leaves the queue
  for e: Entry do
    if skid[e].valid then
      skid[e].older[i] := false;
      skid[e].conflict[i] := false;
    endif;
  endfor;

  if dequeuePulses[t] = QUEUE_DEPTH then
    error "dequeue pulse with no slot in flight";
  endif;
  dequeuePulses[t] := dequeuePulses[t] + 1;
end;

-- bank access checks shared by every grant
procedure checkAccess(w: Word; opensRmw: boolean; closesRmw: boolean);
begin
  if closesRmw then
    assert rmwOpen[w] "merged write without its read";
    rmwOpen[w] := false;
  else
    assert !rmwOpen[w] "access inside another read-modify-write of the word";
    if opensRmw then
      rmwOpen[w] := true;
    endif;
  endif;
end;

-- reset

startstate "reset"
begin
  for i: Id do
    undefine mt[i];
    mt[i].place := UNUSED;
  endfor;
  accepted := 0;
  commands := 0;
  epoch := false;
  undefine command;
  command.valid := false;

  undefine boundary;
  boundary.valid := false;
  undefine input;
  input.valid := false;
  for t: Tag do
    undefine queue[t];
    queue[t].count := 0;
    credit[t] := QUEUE_DEPTH;
    dequeuePulses[t] := 0;
  endfor;
  for l: Lane do
    reserved[l] := 0;
    filled[l] := 0;
  endfor;

  for e: Entry do
    undefine skid[e];
    skid[e].valid := false;
  endfor;
  for b: Bank do
    undefine lock[b];
    lock[b].held := false;
  endfor;
  for w: Word do
    mem[w] := START_VALUE;
    reference[w] := START_VALUE;
    rmwOpen[w] := false;
  endfor;
end;

-- lane port

ruleset l: Lane; t: Tag; w: Word; k: Kind do
  rule "lane request accepted"
    accepted < MT_LIMIT
    & laneBuffered(l) < LANE_BUFFER
    -- microthreads of different lanes or tags do not race on a word
    & !(exists j: Id do
          notYetAccessed(mt[j].place)
          & mt[j].word = w
          & (mt[j].lane != l | mt[j].tag != t)
          & (mt[j].kind != LOAD | k != LOAD)
        endexists)
  ==>
  var i: Id;
  begin
    i := accepted;
    mt[i].place := CROSSBAR;
    mt[i].lane := l;
    mt[i].tag := t;
    mt[i].word := w;
    mt[i].kind := k;
    mt[i].epoch := epoch;
    mt[i].readDone := false;
    if k = LOAD then
      mt[i].expect := reference[w];
    else
      reference[w] := merge(reference[w], MT_DATA, k);
    endif;
    accepted := accepted + 1;
  end;
endruleset;

-- command port

ruleset first: Word; rows: 1..MAX_ROWS; k: Kind do
  rule "command accepted"
    commands < CMD_LIMIT
    & !command.valid
    & first + rows <= WORDS
  ==>
  var w: Word;
  begin
    command.valid := true;
    command.mtBefore := accepted;
    command.first := first;
    command.rows := rows;
    command.issued := 0;
    command.kind := k;
    command.cleared := !EPOCH_WAIT;
    undefine command.expect;
    for r: Row do
      if r < rows then
        w := first + r;
        if k = LOAD then
          command.expect[r] := reference[w];
        else
          reference[w] := merge(reference[w], STREAM_DATA, k);
        endif;
      endif;
    endfor;
    epoch := !epoch;
    commands := commands + 1;
  end;
endruleset;

-- burst unit

rule "old epoch drained"
  command.valid
  & !command.cleared
  & !(exists i: Id do
        (mt[i].place = CROSSBAR | mt[i].place = BOUNDARY) & mt[i].epoch != epoch
      endexists)
==>
begin
  command.cleared := true;
end;

-- the burst unit sees the slice's ready without the lag that the skid buffer absorbs
rule "row issued to the slice"
  command.valid & command.cleared & command.issued < command.rows
  & skidCount() < SKID_DEPTH
==>
var r: Row;
    w: Word;
    e: Entry;
begin
  r := command.issued;
  w := command.first + r;

  -- a row on the slice pins must find every older request inside the slice
  for i: Id do
    if i < command.mtBefore then
      assert mt[i].place != CROSSBAR & mt[i].place != BOUNDARY
        "an older microthread request is still outside the slice when its row arrives";
    endif;
  endfor;

  if skidCount() = SKID_DEPTH then
    error "stream row arrives at a full skid buffer";
  endif;
  e := skidCount();

  -- store match against the queues and the input register
  skid[e].valid := true;
  skid[e].word := w;
  skid[e].kind := command.kind;
  skid[e].readDone := false;
  undefine skid[e].merged;
  if command.kind = LOAD then
    skid[e].expect := command.expect[r];
  else
    undefine skid[e].expect;
  endif;
  for i: Id do
    skid[e].older[i] := mt[i].place = INPUT | mt[i].place = QUEUED;
    skid[e].conflict[i] := skid[e].older[i]
                         & mt[i].word = w
                         & (mt[i].kind != LOAD | command.kind != LOAD);
  endfor;

  command.issued := command.issued + 1;
  if command.issued = command.rows then
    undefine command;
    command.valid := false;
  endif;
end;

-- crossbar toward the slice

ruleset l: Lane do
  rule "request crosses to the boundary register"
    !boundary.valid
    & (exists i: Id do mt[i].place = CROSSBAR & mt[i].lane = l endexists)
    & mayCross(laneHead(l))
  ==>
  var i: Id;
  begin
    i := laneHead(l);
    credit[mt[i].tag] := credit[mt[i].tag] - 1;
    if mt[i].kind = LOAD then
      reserved[l] := reserved[l] + 1;
    endif;
    mt[i].place := BOUNDARY;
    boundary.valid := true;
    boundary.id := i;
  end;
endruleset;

rule "request reaches the slice input register"
  boundary.valid & !input.valid
==>
var i: Id;
begin
  i := boundary.id;

  -- a younger request must not overtake a stream row to its word
  assert !(command.valid & i >= command.mtBefore & rowPending(mt[i].word))
    "a microthread request reaches the slice ahead of an older stream row to its word";

  mt[i].place := INPUT;
  input.valid := true;
  input.id := i;
  undefine boundary;
  boundary.valid := false;
end;

rule "input register writes its tag queue"
  input.valid
==>
var i: Id;
    t: Tag;
begin
  i := input.id;
  t := mt[i].tag;
  if queue[t].count = QUEUE_DEPTH then
    error "request arrives at a full tag queue";
  endif;
  queue[t].entry[queue[t].count] := i;
  queue[t].count := queue[t].count + 1;
  mt[i].place := QUEUED;
  undefine input;
  input.valid := false;
end;

ruleset t: Tag do
  rule "dequeue pulse returns a credit"
    dequeuePulses[t] > 0
  ==>
  begin
    if credit[t] = QUEUE_DEPTH then
      error "credit returned beyond the queue depth";
    endif;
    credit[t] := credit[t] + 1;
    dequeuePulses[t] := dequeuePulses[t] - 1;
  end;
endruleset;

-- bank grants

rule "stream head takes its bank"
  skid[0].valid
  & !streamHeld(0)
  & lockAllows(bankOf(skid[0].word), true, 0)
==>
var w: Word;
    b: Bank;
begin
  w := skid[0].word;
  b := bankOf(w);
  switch skid[0].kind
  case LOAD:
    checkAccess(w, false, false);
    assert mem[w] = skid[0].expect "stream load returns a value other than the reference";
    popStream();
  case STORE:
    checkAccess(w, false, false);
    mem[w] := STREAM_DATA * 3;
    popStream();
  case PARTIAL:
    if !skid[0].readDone then
      checkAccess(w, true, false);
      skid[0].merged := merge(mem[w], STREAM_DATA, PARTIAL);
      skid[0].readDone := true;
      lock[b].held := true;
      lock[b].stream := true;
      undefine lock[b].tag;
    else
      checkAccess(w, false, true);
      mem[w] := skid[0].merged;
      undefine lock[b];
      lock[b].held := false;
      popStream();
    endif;
  endswitch;
end;

ruleset t: Tag do
  rule "queue head takes its bank"
    queue[t].count > 0
    & lockAllows(bankOf(mt[queue[t].entry[0]].word), false, t)
    & !streamBlocks(queue[t].entry[0])
  ==>
  var i: Id;
      w: Word;
      b: Bank;
      l: Lane;
      finished: boolean;
  begin
    i := queue[t].entry[0];
    w := mt[i].word;
    b := bankOf(w);
    l := mt[i].lane;
    finished := true;

    switch mt[i].kind
    case LOAD:
      checkAccess(w, false, false);
      assert mem[w] = mt[i].expect "microthread load returns a value other than the reference";
    case STORE:
      checkAccess(w, false, false);
      mem[w] := MT_DATA * 3;
    case PARTIAL:
      if !mt[i].readDone then
        checkAccess(w, true, false);
        mt[i].merged := merge(mem[w], MT_DATA, PARTIAL);
        mt[i].readDone := true;
        lock[b].held := true;
        lock[b].stream := false;
        lock[b].tag := t;
        finished := false;
      else
        checkAccess(w, false, true);
        mem[w] := mt[i].merged;
        undefine lock[b];
        lock[b].held := false;
      endif;
    endswitch;

    if finished then
      -- rule 4, end to end for one lane and tag
      for j: Id do
        if j < i & mt[j].place != RETURNING & mt[j].place != DONE then
          assert mt[j].lane != l | mt[j].tag != t
            "a request completes ahead of an older one of its lane and tag";
        endif;
      endfor;

      popQueue(t);
      if mt[i].kind = LOAD then
        if filled[l] = reserved[l] then
          error "load response with no reserved return slot";
        endif;
        filled[l] := filled[l] + 1;
        undefine mt[i];
        mt[i].place := RETURNING;
        mt[i].lane := l;
        mt[i].tag := t;
      else
        clearRequest(i);
      endif;
    endif;
  end;
endruleset;

-- return buffer toward the lane

ruleset l: Lane do
  rule "lane takes a load response"
    filled[l] > 0
  ==>
  var found: boolean;
  begin
    found := false;
    for i: Id do
      if !found & mt[i].place = RETURNING & mt[i].lane = l then
        clearRequest(i);
        found := true;
      endif;
    endfor;
    assert found "return slot filled with no response";
    filled[l] := filled[l] - 1;
    reserved[l] := reserved[l] - 1;
  end;
endruleset;

rule "every accepted request has completed"
  quiet()
==>
begin
end;

-- properties

invariant "an open read-modify-write holds its bank lock"
  forall w: Word do rmwOpen[w] -> lock[bankOf(w)].held endforall;

invariant "credits and queue slots add up"
  forall t: Tag do
    credit[t] + dequeuePulses[t] + queue[t].count
    + (input.valid ? (mt[input.id].tag = t ? 1 : 0) : 0)
    + (boundary.valid ? (mt[boundary.id].tag = t ? 1 : 0) : 0)
    = QUEUE_DEPTH
  endforall;

