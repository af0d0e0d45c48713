-- Yarrow-VMU slice bank arbiter, one rule per clock cycle

const
  TAGS: 2;
  WORDS: 2;
  BANKS: 2;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  STARVE_LIMIT: 2;

  -- requests reaching the slice pins in one run
  MT_LIMIT: 3;
  STREAM_LIMIT: 3;

  -- microthread stores write ones and stream stores zeros, over a word that starts as 01
  MT_DATA: 1;
  STREAM_DATA: 0;
  START_VALUE: 1;

  -- stream stores with partial byte enables, as the DMA engine sends them
  STREAM_RMW: true;

  -- rule switch, true for the specified rule
  RULE3_ANY_WAITING: true;

type
  Tag: 0..TAGS-1;
  Word: 0..WORDS-1;
  Bank: 0..BANKS-1;
  Bit: 0..1;
  Value: 0..3;
  Id: 0..MT_LIMIT-1;
  Slot: 0..QUEUE_DEPTH-1;
  Entry: 0..SKID_DEPTH-1;
  Kind: enum { LOAD, STORE, PARTIAL };
  Place: enum { UNUSED, INPUT, QUEUED, DONE };

  Request: record
    place: Place;
    tag: Tag;
    word: Word;
    kind: Kind;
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

  Lock: record
    held: boolean;
    stream: boolean;
    tag: Tag;
  end;

var
  mt: array [Id] of Request;
  input: record valid: boolean; id: Id; end;
  queue: array [Tag] of TagQueue;
  skid: array [Entry] of StreamEntry;
  lock: array [Bank] of Lock;
  starve: array [Tag] of 0..STARVE_LIMIT;
  pointer: Tag;
  mem: array [Word] of Value;

  -- pin counts, reference memory in pin order, open read-modify-write per word
  arrived: 0..MT_LIMIT;
  streamed: 0..STREAM_LIMIT;
  reference: array [Word] of Value;
  rmwOpen: array [Word] of boolean;

-- helpers

-- words fill the banks in order, as the high address bits select the bank
function bankOf(w: Word): Bank;
begin
  return (w * BANKS) / WORDS;
end;

function merge(old: Value; d: Bit; k: Kind): Value;
begin
  if k = PARTIAL then
    return (old / 2) * 2 + d;
  else
    return d * 3;
  endif;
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

function occupancy(t: Tag): 0..QUEUE_DEPTH + 1;
begin
  if input.valid & mt[input.id].tag = t then
    return queue[t].count + 1;
  endif;
  return queue[t].count;
end;

function isLoad(i: Id): boolean;
begin
  return mt[i].kind = LOAD;
end;

function quiet(): boolean;
begin
  return !input.valid
       & skidCount() = 0
       & (forall t: Tag do queue[t].count = 0 endforall);
end;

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
  undefine input;
  input.valid := false;
  for t: Tag do
    undefine queue[t];
    queue[t].count := 0;
    starve[t] := 0;
  endfor;
  for e: Entry do
    undefine skid[e];
    skid[e].valid := false;
  endfor;
  for b: Bank do
    undefine lock[b];
    lock[b].held := false;
  endfor;
  pointer := 0;
  arrived := 0;
  streamed := 0;
  for w: Word do
    mem[w] := START_VALUE;
    reference[w] := START_VALUE;
    rmwOpen[w] := false;
  endfor;
end;

-- one clock cycle, with what the pins carry in it

ruleset mtValid: boolean; t: Tag; w: Word; k: Kind;
        stValid: boolean; sw: Word; sk: Kind do
  rule "cycle"
    (mtValid | (t = 0 & w = 0 & k = LOAD))
    & (stValid | (sw = 0 & sk = LOAD))
    & (STREAM_RMW | sk != PARTIAL)
    & (!mtValid | (arrived < MT_LIMIT & occupancy(t) < QUEUE_DEPTH))
    & (!stValid | (streamed < STREAM_LIMIT & skidCount() < SKID_DEPTH))
    -- microthreads of different tags do not race on a word
    & (!mtValid | !(exists j: Id do
          (mt[j].place = INPUT | mt[j].place = QUEUED)
          & mt[j].word = w & mt[j].tag != t
          & (mt[j].kind != LOAD | k != LOAD)
        endexists))
  ==>
  var granted: array [Bank] of boolean;
      queueGrant: array [Tag] of boolean;
      streamGrant: boolean;
      streamBank: Bank;
      starveTag: Tag;
      starving: boolean;
      loads: 0..TAGS;
      tag: Tag;
      h: Id;
      b: Bank;
      hw: Word;
      lastTag: Tag;
      lostToStream: boolean;
      finished: boolean;
      streamDone: boolean;
      e: Entry;
      i: Id;
  begin
    for bb: Bank do
      granted[bb] := false;
    endfor;
    for tt: Tag do
      queueGrant[tt] := false;
    endfor;
    streamGrant := false;
    starving := false;
    loads := 0;
    undefine streamBank;
    undefine starveTag;
    undefine lastTag;

    -- stream head request
    if skid[0].valid & !streamHeld(0) & lockAllows(bankOf(skid[0].word), true, 0) then
      streamBank := bankOf(skid[0].word);

      -- a starved head takes the stream's bank once, and the stream stalls
      for n: Tag do
        tag := (pointer + n) % TAGS;
        if !starving & queue[tag].count > 0 & starve[tag] = STARVE_LIMIT then
          h := queue[tag].entry[0];
          if bankOf(mt[h].word) = streamBank
             & lockAllows(streamBank, false, tag)
             & !streamBlocks(h)
          then
            starving := true;
            starveTag := tag;
            queueGrant[tag] := true;
            granted[streamBank] := true;
            if isLoad(h) then
              loads := loads + 1;
            endif;
          endif;
        endif;
      endfor;

      if !starving then
        streamGrant := true;
        granted[streamBank] := true;
      endif;
    endif;

    -- queue heads in round-robin order by tag
    for n: Tag do
      tag := (pointer + n) % TAGS;
      if queue[tag].count > 0 & !queueGrant[tag] then
        h := queue[tag].entry[0];
        b := bankOf(mt[h].word);
        if !granted[b]
           & lockAllows(b, false, tag)
           & !streamBlocks(h)
           & (!isLoad(h) | loads = 0)
        then
          queueGrant[tag] := true;
          granted[b] := true;
          if isLoad(h) then
            loads := loads + 1;
          endif;
        endif;
      endif;
    endfor;
    assert loads <= 1 "two microthread loads granted in one cycle";

    -- starvation counters and pointer
    for n: Tag do
      tag := (pointer + n) % TAGS;
      if queue[tag].count > 0 then
        h := queue[tag].entry[0];
        lostToStream := !queueGrant[tag]
                      & streamGrant
                      & bankOf(mt[h].word) = streamBank
                      & !streamBlocks(h);
        if lostToStream then
          if starve[tag] < STARVE_LIMIT then
            starve[tag] := starve[tag] + 1;
          endif;
        else
          starve[tag] := 0;
        endif;
      else
        starve[tag] := 0;
      endif;
    endfor;
    for n: Tag do
      tag := (pointer + n) % TAGS;
      if queueGrant[tag] then
        lastTag := tag;
      endif;
    endfor;
    if exists tt: Tag do queueGrant[tt] endexists then
      pointer := (lastTag + 1) % TAGS;
    endif;

    -- stream access
    streamDone := false;
    if streamGrant then
      hw := skid[0].word;
      assert !(exists tt: Tag do queueGrant[tt] & bankOf(mt[queue[tt].entry[0]].word) = streamBank endexists)
        "two grants in one bank";
      switch skid[0].kind
      case LOAD:
        checkAccess(hw, false, false);
        assert mem[hw] = skid[0].expect "stream load returns a value other than the reference";
        streamDone := true;
      case STORE:
        checkAccess(hw, false, false);
        mem[hw] := STREAM_DATA * 3;
        streamDone := true;
      case PARTIAL:
        if !skid[0].readDone then
          checkAccess(hw, true, false);
          skid[0].merged := merge(mem[hw], STREAM_DATA, PARTIAL);
          skid[0].readDone := true;
          lock[streamBank].held := true;
          lock[streamBank].stream := true;
          undefine lock[streamBank].tag;
        else
          checkAccess(hw, false, true);
          mem[hw] := skid[0].merged;
          undefine skid[0].merged;
          undefine lock[streamBank];
          lock[streamBank].held := false;
          streamDone := true;
        endif;
      endswitch;
    endif;

    -- queue head accesses
    for tt: Tag do
      if queueGrant[tt] then
        h := queue[tt].entry[0];
        hw := mt[h].word;
        b := bankOf(hw);
        finished := true;
        switch mt[h].kind
        case LOAD:
          checkAccess(hw, false, false);
          assert mem[hw] = mt[h].expect "microthread load returns a value other than the reference";
        case STORE:
          checkAccess(hw, false, false);
          mem[hw] := MT_DATA * 3;
        case PARTIAL:
          if !mt[h].readDone then
            checkAccess(hw, true, false);
            mt[h].merged := merge(mem[hw], MT_DATA, PARTIAL);
            mt[h].readDone := true;
            lock[b].held := true;
            lock[b].stream := false;
            lock[b].tag := tt;
            finished := false;
          else
            checkAccess(hw, false, true);
            mem[hw] := mt[h].merged;
            undefine lock[b];
            lock[b].held := false;
          endif;
        endswitch;

        -- completion clears the entry's match bits in every stream entry
        if finished then
          for j: Id do
            if j < h & mt[j].place = QUEUED then
              assert mt[j].tag != tt "a request completes ahead of an older one of its tag";
            endif;
          endfor;
          for s: Slot do
            if s + 1 < queue[tt].count then
              queue[tt].entry[s] := queue[tt].entry[s + 1];
            else
              undefine queue[tt].entry[s];
            endif;
          endfor;
          queue[tt].count := queue[tt].count - 1;
          for ee: Entry do
            if skid[ee].valid then
              skid[ee].older[h] := false;
              skid[ee].conflict[h] := false;
            endif;
          endfor;
          undefine mt[h];
          mt[h].place := DONE;
        endif;
      endif;
    endfor;

    if streamDone then
      for ee: Entry do
        if ee < SKID_DEPTH - 1 then
          skid[ee] := skid[ee + 1];
        endif;
      endfor;
      undefine skid[SKID_DEPTH - 1];
      skid[SKID_DEPTH - 1].valid := false;
    endif;

    -- input register writes its tag queue
    if input.valid then
      i := input.id;
      tag := mt[i].tag;
      if queue[tag].count = QUEUE_DEPTH then
        error "request arrives at a full tag queue";
      endif;
      queue[tag].entry[queue[tag].count] := i;
      queue[tag].count := queue[tag].count + 1;
      mt[i].place := QUEUED;
      undefine input;
      input.valid := false;
    endif;

    -- stream pins, matched against the queues and input register less this cycle's completions
    if stValid then
      e := skidCount();
      skid[e].valid := true;
      skid[e].word := sw;
      skid[e].kind := sk;
      skid[e].readDone := false;
      undefine skid[e].merged;
      if sk = LOAD then
        skid[e].expect := reference[sw];
      else
        undefine skid[e].expect;
        reference[sw] := merge(reference[sw], STREAM_DATA, sk);
      endif;
      for j: Id do
        skid[e].older[j] := mt[j].place = QUEUED;
        skid[e].conflict[j] := mt[j].place = QUEUED
                             & mt[j].word = sw
                             & (mt[j].kind != LOAD | sk != LOAD);
      endfor;
      streamed := streamed + 1;
    endif;

    -- microthread pins, younger than a stream request in the same cycle
    if mtValid then
      i := arrived;
      mt[i].place := INPUT;
      mt[i].tag := t;
      mt[i].word := w;
      mt[i].kind := k;
      mt[i].readDone := false;
      undefine mt[i].merged;
      if k = LOAD then
        mt[i].expect := reference[w];
      else
        undefine mt[i].expect;
        reference[w] := merge(reference[w], MT_DATA, k);
      endif;
      input.valid := true;
      input.id := i;
      arrived := arrived + 1;
    endif;
  end;
endruleset;

-- properties

invariant "an open read-modify-write holds its bank lock"
  forall w: Word do rmwOpen[w] -> lock[bankOf(w)].held endforall;

liveness "every request that reached the slice completes"
  quiet();
