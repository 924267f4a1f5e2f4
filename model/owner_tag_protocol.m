-- Owner-tag protocol of one lane at message level.

-- SIZES AND MUTANTS
const
  SEQ_COUNT: 4;      -- 2-bit sequence number
  WINDOW: 3;         -- numbered and not retired
  LINE_COUNT: 2;
  QUEUE_DEPTH: 2;
  VALUE_MOD: 4;

  -- 0 is the design. The others are known faults that the checks must catch.
  MUTANT: 0;
  MUTANT_NUMBER_ONLY: 1;   -- liveness from the number alone, younger updates counted
  MUTANT_SELF: 2;          -- reader matches its own number
  MUTANT_NO_REPLAY: 3;     -- selected replay left out of the liveness match
  MUTANT_NO_ENTER_READY: 4;
  MUTANT_WORD_HEAD: 5;     -- fence waits on a word-granular head pointer
  MUTANT_NO_HOLD: 6;       -- no S0 hold between accesses and updates

type
  Seq: 0..SEQ_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Count: 0..VALUE_MOD-1;

  -- update as the lane tracks it
  Phase: enum { Idle, Buffered, Queued, Replaying, Applying, Written, Woken };
  Update: record
    phase: Phase;
    line: Line;
    order: Count;          -- place among the updates numbered to its line
    seen_count: Count;     -- line value read before the update applied
    seen_epoch: boolean;
  end;

  -- message in flight for one update
  Kind: enum { Replay, Wake, Retire };
  Message: record
    kind: Kind;
  end;

  Entry: record
    valid: boolean;
    ready: boolean;
    pred: Seq;
    line: Line;
    older: array [Seq] of boolean;
  end;

  Tag: record
    valid: boolean;
    seq: Seq;
  end;

  -- line value: updates applied and loads written
  Value: record
    count: Count;
    epoch: boolean;
  end;

  AccessPhase: enum { AccessIdle, AccessBuffered, AccessActive };
  Access: record
    phase: AccessPhase;
    load: boolean;
  end;

var
  -- top
  next_seq: Seq;
  owed: array [Seq] of boolean;
  numbered: array [Line] of Count;
  fence_waiting: boolean;
  closed: boolean;

  -- lane
  fresh_seq: Seq;
  credits: 0..QUEUE_DEPTH;
  update: array [Seq] of Update;
  queue: array [Seq] of Entry;
  tag: array [Line] of Tag;
  value: array [Line] of Value;
  access: Access;               -- line 0 only

  -- network
  message: array [Seq] of Message;

-- HELPERS
function outstanding(): 0..SEQ_COUNT;
var total: 0..SEQ_COUNT;
begin
  total := 0;
  for s: Seq do
    if owed[s] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function queue_used(): 0..SEQ_COUNT;
var total: 0..SEQ_COUNT;
begin
  total := 0;
  for s: Seq do
    if queue[s].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function pending(s: Seq): boolean;
begin
  switch update[s].phase
  case Queued, Applying, Written, Woken:
    return true;
  case Replaying:
    return MUTANT != MUTANT_NO_REPLAY;
  case Buffered:
    return MUTANT = MUTANT_NUMBER_ONLY;
  else
    return false;
  endswitch;
end;

-- Only updates that issued before the reader can match, and the match
-- needs the line as well as the number.
function tag_live(reader: Seq; line: Line): boolean;
var owner: Seq;
begin
  if !tag[line].valid then
    return false;
  endif;
  owner := tag[line].seq;
  if owner = reader then
    return MUTANT = MUTANT_SELF;
  endif;
  if MUTANT = MUTANT_NUMBER_ONLY then
    return pending(owner);
  endif;
  return pending(owner) & update[owner].line = line;
end;

function update_in_window(line: Line): boolean;
begin
  return exists s: Seq do
    (update[s].phase = Replaying | update[s].phase = Applying |
     update[s].phase = Written | update[s].phase = Woken) &
    update[s].line = line
  endexists;
end;

function access_in_window(line: Line): boolean;
begin
  if MUTANT = MUTANT_NO_HOLD then
    return false;
  endif;
  return line = 0 & access.phase = AccessActive;
end;

function drained(): boolean;
begin
  return !fence_waiting & access.phase = AccessIdle &
    forall s: Seq do update[s].phase = Idle endforall;
end;

function fence_clear(): boolean;
begin
  if MUTANT = MUTANT_WORD_HEAD & next_seq % 2 != 0 then
    return false;
  endif;
  return outstanding() = 0;
end;

-- A line with no update left restarts its count, which keeps the state
-- space small and changes nothing that the checks compare.
procedure free_update(s: Seq);
var line: Line;
begin
  line := update[s].line;
  undefine update[s];
  update[s].phase := Idle;
  if !exists other: Seq do
    update[other].phase != Idle & update[other].line = line
  endexists then
    assert numbered[line] = value[line].count "line count differs from its updates";
    numbered[line] := 0;
    value[line].count := 0;
  endif;
end;

procedure free_entry(s: Seq);
begin
  undefine queue[s];
  queue[s].valid := false;
  for other: Seq do
    if queue[other].valid then
      queue[other].older[s] := false;
    endif;
  endfor;
end;

-- START
startstate
begin
  next_seq := 0;
  fresh_seq := 0;
  credits := QUEUE_DEPTH;
  fence_waiting := false;
  closed := false;
  for s: Seq do
    owed[s] := false;
    undefine update[s];
    update[s].phase := Idle;
    undefine queue[s];
    queue[s].valid := false;
    undefine message[s];
  endfor;
  for l: Line do
    numbered[l] := 0;
    tag[l].valid := false;
    undefine tag[l].seq;
    value[l].count := 0;
    value[l].epoch := false;
  endfor;
  undefine access;
  access.phase := AccessIdle;
end;

-- TOP: NUMBERING AND FENCE
-- A number is handed out again only after its earlier update has left the
-- lane, which the retire latency through the top guarantees.
ruleset l: Line do
  rule "number update"
    !closed & !fence_waiting & outstanding() < WINDOW & update[next_seq].phase = Idle
  ==>
  begin
    owed[next_seq] := true;
    update[next_seq].phase := Buffered;
    update[next_seq].line := l;
    update[next_seq].order := numbered[l];
    numbered[l] := (numbered[l] + 1) % VALUE_MOD;
    next_seq := (next_seq + 1) % SEQ_COUNT;
  end;
endruleset;

rule "fence arrives"
  !closed & !fence_waiting
==>
begin
  fence_waiting := true;
end;

rule "fence reply"
  fence_waiting & fence_clear()
==>
begin
  assert forall s: Seq do
    update[s].phase = Idle | update[s].phase = Woken
  endforall "fence passed an update that has not written back";
  fence_waiting := false;
end;

-- LANE: FRESH ISSUE, CLAIM OR STALE
rule "issue fresh"
  update[fresh_seq].phase = Buffered & credits > 0 &
  !access_in_window(update[fresh_seq].line)
==>
var s: Seq;
    line: Line;
    owner: Seq;
begin
  s := fresh_seq;
  line := update[s].line;
  fresh_seq := (fresh_seq + 1) % SEQ_COUNT;
  credits := credits - 1;

  if tag_live(s, line) then
    owner := tag[line].seq;
    assert !exists other: Seq do
      queue[other].valid & queue[other].pred = owner & queue[other].line = line
    endexists "two queue entries wait on one owner";
    queue[s].valid := true;
    queue[s].pred := owner;
    queue[s].line := line;
    -- the owner may have woken its waiters already and not yet be visible
    queue[s].ready := update[owner].phase = Woken & MUTANT != MUTANT_NO_ENTER_READY;
    for other: Seq do
      queue[s].older[other] := queue[other].valid & other != s;
    endfor;
    update[s].phase := Queued;
  else
    credits := credits + 1;
    update[s].seen_count := value[line].count;
    update[s].seen_epoch := value[line].epoch;
    update[s].phase := Applying;
  endif;

  tag[line].valid := true;
  tag[line].seq := s;
end;

-- LANE: REPLAY
ruleset s: Seq do
  rule "select replay"
    queue[s].valid & queue[s].ready &
    !exists other: Seq do
      queue[s].older[other] & queue[other].ready
    endexists &
    !access_in_window(queue[s].line)
  ==>
  begin
    assert update[s].phase = Queued "queue entry without a queued update";
    free_entry(s);
    credits := credits + 1;
    update[s].phase := Replaying;
    message[s].kind := Replay;
  end;

  rule "replay reads line"
    !isundefined(message[s].kind) & message[s].kind = Replay
  ==>
  var line: Line;
  begin
    undefine message[s];
    if update[s].phase != Replaying then
      error "replay for an update that is not replaying";
    endif;
    line := update[s].line;
    update[s].seen_count := value[line].count;
    update[s].seen_epoch := value[line].epoch;
    update[s].phase := Applying;
  end;
endruleset;

-- LANE: WRITE-BACK, WAKE AND RETIRE
ruleset s: Seq do
  rule "write back"
    update[s].phase = Applying
  ==>
  var line: Line;
  begin
    line := update[s].line;
    assert value[line].count = update[s].seen_count &
           value[line].epoch = update[s].seen_epoch
      "line written between the read and the write-back of an update";
    assert update[s].seen_count = update[s].order
      "update applied out of sequence order on its line";
    value[line].count := (value[line].count + 1) % VALUE_MOD;
    undefine update[s].order;
    undefine update[s].seen_count;
    undefine update[s].seen_epoch;
    update[s].phase := Written;
    message[s].kind := Wake;
  end;

  rule "queue takes wake"
    !isundefined(message[s].kind) & message[s].kind = Wake
  ==>
  var line: Line;
  begin
    if update[s].phase != Written then
      error "wake from an update that has not written back";
    endif;
    line := update[s].line;
    for waiter: Seq do
      if queue[waiter].valid & queue[waiter].pred = s & queue[waiter].line = line then
        if queue[waiter].ready then
          error "wake for an entry that is already ready";
        endif;
        queue[waiter].ready := true;
      endif;
    endfor;
    update[s].phase := Woken;
    message[s].kind := Retire;
  end;

  rule "top takes retire"
    !isundefined(message[s].kind) & message[s].kind = Retire
  ==>
  begin
    if !owed[s] then
      error "retire of a number that is not outstanding";
    endif;
    owed[s] := false;
    undefine message[s];
  end;

  rule "write-back visible"
    update[s].phase = Woken & isundefined(message[s].kind)
  ==>
  begin
    free_update(s);
  end;
endruleset;

-- FABRIC ACCESS
-- Accesses go to line 0 only, since line 1 is symmetric.
ruleset load: boolean do
  rule "fabric sends access"
    !closed & access.phase = AccessIdle
  ==>
  begin
    access.phase := AccessBuffered;
    access.load := load;
  end;
endruleset;

rule "issue access"
  access.phase = AccessBuffered &
  (MUTANT = MUTANT_NO_HOLD | !update_in_window(0))
==>
begin
  access.phase := AccessActive;
end;

-- The write, its visibility and the response are one step here, since
-- nothing at message level reads the line in between.
rule "access write-back"
  access.phase = AccessActive
==>
begin
  if access.load then
    value[0].epoch := !value[0].epoch;
  endif;
  undefine access;
  access.phase := AccessIdle;
end;

-- DRAIN CHECK
-- Once the sources close, every rule moves some update or access forward,
-- so the lane must reach the drained state or get stuck, which the
-- verifier reports as a deadlock.
rule "close sources"
  !closed
==>
begin
  closed := true;
end;

rule "reopen when drained"
  closed & drained()
==>
begin
  closed := false;
end;

-- PROPERTIES
invariant "one applying owner per line"
  forall a: Seq do
    forall b: Seq do
      (a != b & update[a].phase = Applying & update[b].phase = Applying)
      -> update[a].line != update[b].line
    endforall
  endforall;

invariant "no update applies during an access to its line"
  forall s: Seq do
    (update[s].phase = Applying & access.phase = AccessActive)
    -> update[s].line != 0
  endforall;

invariant "queue entries hold their credits"
  credits + queue_used() = QUEUE_DEPTH;

