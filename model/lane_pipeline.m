-- Lane pipeline S0 to S6 cycle by cycle, with owner tags, bypass and conflict queue.

-- SIZES AND MUTANTS
const
  SEQ_COUNT: 4;      -- 2-bit sequence number
  WINDOW: 3;         -- numbered and not retired
  LINE_COUNT: 2;
  QUEUE_DEPTH: 2;
  VALUE_MOD: 4;
  WAKE_LIMIT: 6;     -- owner retire to woken tag read, in cycles
  ACCESS_LIMIT: 2;   -- fabric accesses in the lane, all on line 0

  -- 0 is the design. The others are known faults that the checks must catch.
  MUTANT: 0;
  MUTANT_NO_ENTER_READY: 1;   -- stale update misses a wake of this or the last cycle
  MUTANT_NO_AFTER_S6: 2;      -- update not pending in the cycle after S6
  MUTANT_NUMBER_ONLY: 3;      -- liveness by number alone, fresh S1 counted
  MUTANT_NO_REPLAY_S1: 4;     -- replay in S1 left out of the liveness match
  MUTANT_SELF: 5;             -- reader matches its own number
  MUTANT_NO_BYPASS: 6;        -- no bypass of last cycle's tag claim
  MUTANT_NO_HOLD: 7;          -- no S0 hold between accesses and updates
  MUTANT_NO_DRAIN_HOLD: 8;    -- drain not held behind a load

type
  Seq: 0..SEQ_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Count: 0..VALUE_MOD-1;
  Wait: 0..WAKE_LIMIT+1;

  Kind: enum { Fresh, Replay, Load, Drain };

  -- pipeline register; accesses use line 0 and carry no number
  Stage: record
    valid: boolean;
    kind: Kind;
    seq: Seq;
    line: Line;
    order: Count;          -- place among the updates numbered to its line
    tag_valid: boolean;    -- tag read in S1
    tag_seq: Seq;
    tag_unknown: boolean;  -- tag row written in the cycle of the read
    seen_count: Count;     -- line read in S1
    seen_epoch: boolean;
    seen_unknown: boolean; -- line written in the cycle of the read
  end;

  Entry: record
    valid: boolean;
    ready: boolean;
    pred: Seq;
    line: Line;
    order: Count;
    older: array [Seq] of boolean;
    wait: Wait;            -- cycles since the owner retired
  end;

  Tag: record
    valid: boolean;
    seq: Seq;
  end;

  Value: record
    count: Count;
    epoch: boolean;
  end;

  Claim: record
    valid: boolean;
    line: Line;
    seq: Seq;
  end;

  Incoming: record
    valid: boolean;
    seq: Seq;
    line: Line;
    order: Count;
  end;

  AccessIn: record
    valid: boolean;
    load: boolean;
  end;

  StageIndex: 1..7;        -- 7 is the cycle after S6

var
  -- top
  next_seq: Seq;
  owed: array [Seq] of boolean;
  numbered: array [Line] of Count;

  -- lane
  update_in: Incoming;     -- head of the update buffer
  access_in: AccessIn;     -- head of the access buffer
  stage: array [StageIndex] of Stage;
  queue: array [Seq] of Entry;
  credits: 0..QUEUE_DEPTH;
  claim: Claim;            -- tag write of the last cycle
  tag: array [Line] of Tag;
  value: array [Line] of Value;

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

function is_update(index: StageIndex): boolean;
begin
  return stage[index].valid &
    (stage[index].kind = Fresh | stage[index].kind = Replay);
end;

function is_access(index: StageIndex): boolean;
begin
  return stage[index].valid &
    (stage[index].kind = Load | stage[index].kind = Drain);
end;

function holds(index: StageIndex; s: Seq; line: Line): boolean;
begin
  return is_update(index) & stage[index].seq = s & stage[index].line = line;
end;

-- Older pending updates of a fresh reader in S2: S3 to S6, the cycle after
-- S6, a replay in S1 and the queue. The fresh update in S1 is younger.
function owner_pending(s: Seq; line: Line; reader: Seq): boolean;
begin
  if MUTANT = MUTANT_NUMBER_ONLY then
    return
      (exists index: StageIndex do
         is_update(index) & stage[index].seq = s & index != 2
       endexists) |
      queue[s].valid;
  endif;
  if s = reader then
    return MUTANT = MUTANT_SELF;
  endif;
  return
    holds(3, s, line) | holds(4, s, line) | holds(5, s, line) |
    holds(6, s, line) |
    (MUTANT != MUTANT_NO_AFTER_S6 & holds(7, s, line)) |
    (MUTANT != MUTANT_NO_REPLAY_S1 & holds(1, s, line) & stage[1].kind = Replay) |
    (queue[s].valid & queue[s].line = line);
end;

function update_in_window(line: Line): boolean;
begin
  if MUTANT = MUTANT_NO_HOLD then
    return false;
  endif;
  return exists index: StageIndex do
    is_update(index) & stage[index].line = line
  endexists;
end;

function access_in_window(line: Line): boolean;
begin
  if MUTANT = MUTANT_NO_HOLD then
    return false;
  endif;
  return line = 0 &
    exists index: StageIndex do is_access(index) endexists;
end;

function load_in_window(): boolean;
begin
  if MUTANT = MUTANT_NO_HOLD | MUTANT = MUTANT_NO_DRAIN_HOLD then
    return false;
  endif;
  return exists index: StageIndex do
    is_access(index) & stage[index].kind = Load
  endexists;
end;

function accesses(): 0..8;
var total: 0..8;
begin
  total := 0;
  if access_in.valid then
    total := 1;
  endif;
  for index: StageIndex do
    if is_access(index) then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function drained(): boolean;
begin
  return !update_in.valid & !access_in.valid & queue_used() = 0 &
    forall index: StageIndex do !stage[index].valid endforall;
end;

procedure clear_stage(index: StageIndex);
begin
  undefine stage[index];
  stage[index].valid := false;
end;

procedure clear_entry(s: Seq);
begin
  undefine queue[s];
  queue[s].valid := false;
end;

-- START
startstate
begin
  next_seq := 0;
  credits := QUEUE_DEPTH;
  for s: Seq do
    owed[s] := false;
    clear_entry(s);
  endfor;
  for l: Line do
    numbered[l] := 0;
    tag[l].valid := false;
    undefine tag[l].seq;
    value[l].count := 0;
    value[l].epoch := false;
  endfor;
  for index: StageIndex do
    clear_stage(index);
  endfor;
  undefine update_in;
  update_in.valid := false;
  undefine access_in;
  access_in.valid := false;
  undefine claim;
  claim.valid := false;
end;

-- CLOCK CYCLE
-- new_line is the line of an update arriving at the end of the cycle
-- (LINE_COUNT for none), new_access 0 none, 1 load, 2 drain. At most one of
-- them arrives in a cycle, which keeps the model within its time limit.
ruleset new_line: 0..LINE_COUNT; new_access: 0..2 do
  rule "cycle"
    (new_line = LINE_COUNT | new_access = 0) &
    (new_access = 0 | accesses() < ACCESS_LIMIT)
  ==>
  var
    woken: array [Seq] of boolean;
    wake_wait: array [Seq] of Wait;
    next_stage: array [StageIndex] of Stage;
    write_line: boolean;
    written_line: Line;
    new_claim: Claim;
    reader: Stage;
    owner: Tag;
    live: boolean;
    enter: boolean;
    chosen: boolean;
    pick: Seq;
    credit_back: 0..2;
    credit_taken: boolean;
    update_taken: boolean;
    access_taken: boolean;
  begin
    -- S6 WRITE-BACK AND RETIRE
    write_line := false;
    undefine written_line;
    for s: Seq do
      woken[s] := false;
      wake_wait[s] := 0;
    endfor;
    if is_update(6) then
      written_line := stage[6].line;
      write_line := true;
      assert value[written_line].count = stage[6].seen_count &
             value[written_line].epoch = stage[6].seen_epoch
        "line written between the read and the write-back of an update";
      assert stage[6].seen_count = stage[6].order
        "update applied out of sequence order on its line";
      if !owed[stage[6].seq] then
        error "retire of a number that is not outstanding";
      endif;
      for s: Seq do
        if queue[s].valid & queue[s].pred = stage[6].seq &
           queue[s].line = written_line then
          if queue[s].ready then
            error "wake for an entry that is already ready";
          endif;
          woken[s] := true;
        endif;
      endfor;
    elsif is_access(6) & stage[6].kind = Load then
      written_line := 0;
      write_line := true;
    elsif is_access(6) then
      assert value[0].count = stage[6].seen_count &
             value[0].epoch = stage[6].seen_epoch
        "drain returns a value that a write ahead of it had not yet made";
    endif;

    -- S2 TAG CHECK
    undefine new_claim;
    new_claim.valid := false;
    credit_back := 0;
    enter := false;
    undefine next_stage[3];
    next_stage[3].valid := false;
    reader := stage[2];
    if reader.valid then
      if reader.kind = Fresh then
        undefine owner;
        owner.valid := reader.tag_valid;
        if reader.tag_valid then
          owner.seq := reader.tag_seq;
        endif;
        if MUTANT != MUTANT_NO_BYPASS & claim.valid & claim.line = reader.line then
          owner.valid := true;
          owner.seq := claim.seq;
        elsif reader.tag_unknown then
          error "tag used from a read during its write";
        endif;
        live := owner.valid & owner_pending(owner.seq, reader.line, reader.seq);

        new_claim.valid := true;
        new_claim.line := reader.line;
        new_claim.seq := reader.seq;

        if live then
          assert !exists s: Seq do
            queue[s].valid & queue[s].pred = owner.seq & queue[s].line = reader.line
          endexists "two queue entries wait on one owner";
          enter := true;
        else
          credit_back := credit_back + 1;
        endif;
      endif;
      if !enter then
        if reader.kind != Load & reader.seen_unknown then
          error "line value used from a read during its write-back";
        endif;
        next_stage[3] := reader;
        undefine next_stage[3].tag_valid;
        undefine next_stage[3].tag_seq;
        undefine next_stage[3].tag_unknown;
        undefine next_stage[3].seen_unknown;
      endif;
    endif;

    -- S0 SELECT
    chosen := false;
    undefine pick;
    for s: Seq do
      if queue[s].valid & (queue[s].ready | woken[s]) &
         !access_in_window(queue[s].line) &
         !exists other: Seq do
           queue[s].older[other] & (queue[other].ready | woken[other]) &
           !access_in_window(queue[other].line)
         endexists then
        chosen := true;
        pick := s;
      endif;
    endfor;

    credit_taken := false;
    update_taken := false;
    access_taken := false;
    undefine next_stage[1];
    next_stage[1].valid := false;
    if chosen then
      if !woken[pick] then
        assert queue[pick].wait + 1 <= WAKE_LIMIT
          "woken tag read later than its limit after the owner retired";
      endif;
      next_stage[1].valid := true;
      next_stage[1].kind := Replay;
      next_stage[1].seq := pick;
      next_stage[1].line := queue[pick].line;
      next_stage[1].order := queue[pick].order;
      credit_back := credit_back + 1;
    elsif access_in.valid & !update_in_window(0) &
          (access_in.load | !load_in_window()) then
      next_stage[1].valid := true;
      next_stage[1].kind := access_in.load ? Load : Drain;
      next_stage[1].line := 0;
      access_taken := true;
    elsif update_in.valid & credits > 0 & !access_in_window(update_in.line) then
      next_stage[1].valid := true;
      next_stage[1].kind := Fresh;
      next_stage[1].seq := update_in.seq;
      next_stage[1].line := update_in.line;
      next_stage[1].order := update_in.order;
      credit_taken := true;
      update_taken := true;
    endif;

    -- An empty pipeline that selects nothing never changes again, so work
    -- left in the buffers or the queue at that point is a deadlock.
    if !chosen & !access_taken & !update_taken & !drained() &
       forall index: StageIndex do !stage[index].valid endforall then
      error "lane stuck with work left";
    endif;

    -- S1 READ
    -- A macro read sees the writes of earlier cycles only. The row written
    -- in the same cycle reads as unknown.
    next_stage[2] := stage[1];
    if stage[1].valid then
      if stage[1].kind = Fresh then
        next_stage[2].tag_valid := tag[stage[1].line].valid;
        if tag[stage[1].line].valid then
          next_stage[2].tag_seq := tag[stage[1].line].seq;
        endif;
        next_stage[2].tag_unknown :=
          new_claim.valid & new_claim.line = stage[1].line;
      endif;
      next_stage[2].seen_count := value[stage[1].line].count;
      next_stage[2].seen_epoch := value[stage[1].line].epoch;
      next_stage[2].seen_unknown := write_line & written_line = stage[1].line;
    endif;

    -- COMMIT
    if is_update(6) then
      owed[stage[6].seq] := false;
      value[written_line].count := (value[written_line].count + 1) % VALUE_MOD;
    elsif write_line then
      value[written_line].epoch := !value[written_line].epoch;
    endif;

    for s: Seq do
      if queue[s].valid & !(chosen & pick = s) then
        if woken[s] then
          queue[s].ready := true;
          queue[s].wait := 0;
        endif;
        if queue[s].ready & queue[s].wait < WAKE_LIMIT + 1 then
          queue[s].wait := queue[s].wait + 1;
        endif;
      endif;
    endfor;
    if chosen then
      clear_entry(pick);
      for s: Seq do
        if queue[s].valid then
          queue[s].older[pick] := false;
        endif;
      endfor;
    endif;

    -- a stale update enters ready when its owner retires now or retired
    -- in the last cycle
    if enter then
      queue[reader.seq].valid := true;
      queue[reader.seq].pred := owner.seq;
      queue[reader.seq].line := reader.line;
      queue[reader.seq].order := reader.order;
      for s: Seq do
        queue[reader.seq].older[s] := queue[s].valid & s != reader.seq;
      endfor;
      queue[reader.seq].ready := false;
      if MUTANT != MUTANT_NO_ENTER_READY then
        if holds(6, owner.seq, reader.line) then
          queue[reader.seq].ready := true;
          queue[reader.seq].wait := 1;
        elsif holds(7, owner.seq, reader.line) then
          queue[reader.seq].ready := true;
          queue[reader.seq].wait := 2;
        endif;
      endif;
    endif;

    if new_claim.valid then
      tag[new_claim.line].valid := true;
      tag[new_claim.line].seq := new_claim.seq;
    endif;
    claim := new_claim;

    credits := credits + credit_back - (credit_taken ? 1 : 0);
    assert queue_used() + credits <= QUEUE_DEPTH "queue entries beyond the credits";

    stage[7] := stage[6];
    undefine stage[7].order;
    undefine stage[7].seen_count;
    undefine stage[7].seen_epoch;
    stage[6] := stage[5];
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := next_stage[3];
    stage[2] := next_stage[2];
    stage[1] := next_stage[1];
    if !stage[7].valid then
      clear_stage(7);
    endif;

    -- INPUTS
    if update_taken then
      undefine update_in;
      update_in.valid := false;
    endif;
    if access_taken then
      undefine access_in;
      access_in.valid := false;
    endif;
    if new_line != LINE_COUNT & !update_in.valid & outstanding() < WINDOW then
      update_in.valid := true;
      update_in.seq := next_seq;
      update_in.line := new_line;
      update_in.order := numbered[new_line];
      owed[next_seq] := true;
      numbered[new_line] := (numbered[new_line] + 1) % VALUE_MOD;
      next_seq := (next_seq + 1) % SEQ_COUNT;
    endif;
    if new_access != 0 & !access_in.valid then
      access_in.valid := true;
      access_in.load := new_access = 1;
    endif;

    -- A line with no update left restarts its count, which keeps the
    -- state space small and changes nothing that the checks compare.
    for l: Line do
      if !(update_in.valid & update_in.line = l) &
         !exists s: Seq do queue[s].valid & queue[s].line = l endexists &
         !exists index: StageIndex do
           is_update(index) & stage[index].line = l
         endexists then
        assert numbered[l] = value[l].count "line count differs from its updates";
        numbered[l] := 0;
        value[l].count := 0;
      endif;
    endfor;
  end;
endruleset;

-- PROPERTIES
invariant "one applying owner per line"
  forall a: StageIndex do
    forall b: StageIndex do
      (a != b & a >= 2 & b >= 2 & a <= 6 & b <= 6 &
       is_update(a) & is_update(b) &
       (stage[a].kind = Replay | a >= 3) & (stage[b].kind = Replay | b >= 3))
      -> stage[a].line != stage[b].line
    endforall
  endforall;

invariant "no update applies during an access to its line"
  (exists index: StageIndex do is_access(index) endexists)
  -> !exists index: StageIndex do
       is_update(index) & index >= 2 & index <= 6 & stage[index].line = 0 &
       (stage[index].kind = Replay | index >= 3)
     endexists;
