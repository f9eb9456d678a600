const
  WAYS: 2;
  BUCKETS: 2;
  KEYS: 3;
  QUEUE_SIZE: 2;

  -- write-back register forwarded to the operation issued two edges later
  BYPASS: true;

type
  Way: 0..WAYS-1;
  BucketIndex: 0..BUCKETS-1;
  Key: 0..KEYS-1;
  Side: 0..1;
  QueueCount: 0..QUEUE_SIZE;
  Reserved: 0..2;
  OwedCount: 0..2;
  OwedSlot: 0..1;

  Progress: enum { NONE, LIVE, DONE };
  Kind: enum { OPEN, CLOSE };
  Code: enum { NO_ALERT, TABLE_FULL, MISSING, DUPLICATE, ILLEGAL, AGED };
  Phase: enum { EVEN, ODD };

  Entry: record
    valid: boolean;
    key: Key;
    side: array [Side] of Progress;
    aged: boolean;
  end;

  Bucket: array [Way] of Entry;
  Table: array [BucketIndex] of Bucket;

  Alert: record
    code: Code;
    key: Key;
  end;

  Operation: record
    valid: boolean;
    visit: boolean;
    bucket: BucketIndex;
    key: Key;
    side: Side;
    kind: Kind;
    old: array [Way] of boolean;
    expect: Bucket;
    expect_alert: Alert;
  end;

  Stage: record
    op: Operation;
    data: Bucket;
    hit: array [Way] of boolean;
    again: boolean;
  end;

  -- issue choices: events first, then visits by old mask, then nothing
  Choice: 0..KEYS*4+4;

var
  phase: Phase;
  sram: Table;
  reference: Table;
  read_stage: Operation;
  compare_stage: Stage;
  write_stage: Stage;
  queue_count: QueueCount;
  reserved: Reserved;
  scan_bucket: BucketIndex;
  owed: array [OwedSlot] of BucketIndex;
  owed_count: OwedCount;
  owing: array [BucketIndex] of OwedCount;

-- functions

-- every key hashes to bucket 0, and bucket 1 sees only visits
function BucketOf(key: Key): BucketIndex;
begin
  return 0;
end;

function Disagree(e: Entry): boolean;
begin
  return e.side[0] != e.side[1];
end;

function Closed(e: Entry): boolean;
begin
  return e.side[0] = DONE | e.side[1] = DONE;
end;

procedure Vacate(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearOperation(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.op.valid := false;
end;

function Matches(data: Bucket; key: Key): array [Way] of boolean;
var hit: array [Way] of boolean;
begin
  for w: Way do
    hit[w] := data[w].valid & data[w].key = key;
  endfor;
  return hit;
end;

function Alone(data: Bucket; bucket: BucketIndex): boolean;
begin
  for w: Way do
    if data[w].valid & BucketOf(data[w].key) != bucket then
      return false;
    endif;
    for v: Way do
      if v < w & data[v].valid & data[w].valid & data[v].key = data[w].key then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- checker, shared by the pipeline and the reference

procedure Apply(var data: Bucket; op: Operation; hit: array [Way] of boolean; var alert: Alert; var again: boolean);
var found: boolean; way: Way; free: boolean; chosen: boolean; picked: array [Way] of boolean; own: Progress;
begin
  alert.code := NO_ALERT;
  alert.key := 0;
  again := false;

  -- scanner visit
  if op.visit then
    chosen := false;
    for w: Way do
      picked[w] := false;
      if !chosen & data[w].valid then
        if op.old[w] & Disagree(data[w]) & !data[w].aged then
          chosen := true;
          picked[w] := true;
          alert.code := AGED;
          alert.key := data[w].key;
        endif;
      endif;
    endfor;
    for w: Way do
      if data[w].valid then
        if op.old[w] & Closed(data[w]) & (!Disagree(data[w]) | data[w].aged | picked[w]) then
          Vacate(data[w]);
        elsif picked[w] then
          data[w].aged := true;
        endif;
      endif;
    endfor;
    for w: Way do
      if data[w].valid then
        if op.old[w] & Disagree(data[w]) & !data[w].aged then
          again := true;
        endif;
      endif;
    endfor;

    -- Bucket 1 holds no entry but stands for the buckets whose entries are not modelled, so its visit reports a
    -- remaining candidate by the free old bit of way 0.
    if op.bucket = 1 then
      again := op.old[0];
    endif;
    return;
  endif;

  -- event
  found := false;
  for w: Way do
    if hit[w] then
      assert !found "two ways hit one key";
      found := true;
      way := w;
    endif;
  endfor;

  if !found then
    if op.kind = CLOSE then
      alert.code := MISSING;
      alert.key := op.key;
      return;
    endif;
    free := false;
    for w: Way do
      if !free & !data[w].valid then
        free := true;
        way := w;
      endif;
    endfor;
    if !free then
      alert.code := TABLE_FULL;
      alert.key := op.key;
      return;
    endif;
    data[way].valid := true;
    data[way].key := op.key;
    data[way].side[op.side] := LIVE;
    data[way].side[1 - op.side] := NONE;
    data[way].aged := false;
    return;
  endif;

  own := data[way].side[op.side];
  switch op.kind
  case OPEN:
    switch own
    case NONE: data[way].side[op.side] := LIVE;
    case LIVE: alert.code := DUPLICATE;
    case DONE: alert.code := ILLEGAL;
    endswitch;
  case CLOSE:
    switch own
    case NONE: alert.code := MISSING; data[way].side[op.side] := DONE;
    case LIVE: data[way].side[op.side] := DONE;
    case DONE: alert.code := DUPLICATE;
    endswitch;
  endswitch;
  if alert.code != NO_ALERT then
    alert.key := op.key;
  endif;
  if !Disagree(data[way]) then
    data[way].aged := false;
  endif;
end;

-- issue choices

function Chosen(choice: Choice): Operation;
var op: Operation;
begin
  undefine op;
  op.valid := choice < KEYS * 4 + 4;
  if !op.valid then
    return op;
  endif;
  op.visit := choice >= KEYS * 4;
  if op.visit then
    if owed_count > 0 then
      op.bucket := owed[0];
    else
      op.bucket := scan_bucket;
    endif;
    for w: Way do
      op.old[w] := ((choice - KEYS * 4) / (w + 1)) % 2 = 1;
    endfor;
  else
    op.key := choice / 4;
    op.bucket := BucketOf(op.key);
    op.side := choice % 2;
    if (choice / 2) % 2 = 0 then
      op.kind := OPEN;
    else
      op.kind := CLOSE;
    endif;
  endif;
  return op;
end;

-- alert queue, held as a count because alerts are matched against the reference at the push

procedure Push();
begin
  assert queue_count < QUEUE_SIZE "alert pushed into a full queue";
  queue_count := queue_count + 1;
end;

-- owed revisits, oldest first
-- A count per bucket (owing) is kept beside the list, so that every revisit is checked against the reports that
-- owed one.

procedure Owe(bucket: BucketIndex);
begin
  assert owed_count < 2 "more than two revisits owed";
  owed[owed_count] := bucket;
  owed_count := owed_count + 1;
  owing[bucket] := owing[bucket] + 1;
end;

procedure Repay(bucket: BucketIndex);
begin
  assert owing[bucket] > 0 "revisit of a bucket that owes none";
  owing[bucket] := owing[bucket] - 1;
  if owed_count = 2 then
    owed[0] := owed[1];
  endif;
  undefine owed[owed_count - 1];
  owed_count := owed_count - 1;
end;

-- one clock edge
-- An operation reads its bucket at the even issue edge, compares tags at the
-- odd edge after it, has its checker result registered at the next even edge
-- and is written back at the odd edge after that. It is applied to the
-- reference at issue, so later stages are checked against the issue order.

ruleset choice: Choice; ready: boolean do
  rule "clock edge"
    (choice = KEYS * 4 + 4 | phase = EVEN)
    & (choice < KEYS * 4 + 4 -> queue_count + reserved < QUEUE_SIZE)
  ==>
  var op: Operation; data: Bucket; alert: Alert; again: boolean; hit: array [Way] of boolean;
      pushed: boolean; waiting: QueueCount;
  begin
    pushed := false;

    if phase = EVEN then
      -- A visit reports from the write-back register, one edge after its checker result, so the first visit of the
      -- next bucket can issue before the report and two visits are then in flight.
      if write_stage.op.valid & write_stage.op.visit & write_stage.again then
        Owe(write_stage.op.bucket);
      endif;

      -- checker result into the write-back register
      ClearStage(write_stage);
      if compare_stage.op.valid then
        data := compare_stage.data;
        Apply(data, compare_stage.op, compare_stage.hit, alert, again);
        assert data = compare_stage.op.expect "checker result differs from the reference";
        assert alert = compare_stage.op.expect_alert "alert differs from the reference";
        write_stage.op := compare_stage.op;
        write_stage.data := data;
        write_stage.again := again;

        -- Fields that neither the write-back nor the bypass reads are cleared, so that states differ only in what
        -- later edges use.
        undefine write_stage.op.key;
        undefine write_stage.op.side;
        undefine write_stage.op.kind;
        undefine write_stage.op.old;
        undefine write_stage.op.expect_alert;

        pushed := alert.code != NO_ALERT;
        reserved := reserved - 1;
      endif;
      ClearStage(compare_stage);

      -- issue, applied to the reference at once
      op := Chosen(choice);
      if op.valid then
        data := reference[op.bucket];
        if !op.visit then
          hit := Matches(data, op.key);
        endif;
        Apply(data, op, hit, alert, again);
        reference[op.bucket] := data;
        op.expect := data;
        op.expect_alert := alert;
        reserved := reserved + 1;
        if op.visit then
          if owed_count > 0 then
            Repay(op.bucket);
          else
            scan_bucket := (scan_bucket + 1) % BUCKETS;
          endif;
        endif;
      endif;
      read_stage := op;
      phase := ODD;
    else
      -- tag compare on the bucket read at the last edge, or on the write-back register
      ClearStage(compare_stage);
      if read_stage.valid then
        compare_stage.op := read_stage;
        if BYPASS & write_stage.op.valid & write_stage.op.bucket = read_stage.bucket then
          compare_stage.data := write_stage.data;
        else
          compare_stage.data := sram[read_stage.bucket];
        endif;
        if !read_stage.visit then
          compare_stage.hit := Matches(compare_stage.data, read_stage.key);
        endif;
      endif;
      ClearOperation(read_stage);

      -- write-back
      if write_stage.op.valid then
        sram[write_stage.op.bucket] := write_stage.data;
        assert sram[write_stage.op.bucket] = write_stage.op.expect "SRAM differs from the reference after write-back";
        assert Alone(sram[write_stage.op.bucket], write_stage.op.bucket) "key owned twice or in a foreign bucket";
      endif;
      phase := EVEN;
    endif;

    -- alert port, the pushed alert leaves at the next edge at the earliest
    waiting := queue_count;
    if pushed then
      Push();
    endif;
    if ready & waiting > 0 then
      queue_count := queue_count - 1;
    endif;
  end;
endruleset;

startstate
begin
  phase := EVEN;
  for b: BucketIndex do
    for w: Way do
      Vacate(sram[b][w]);
      Vacate(reference[b][w]);
    endfor;
  endfor;
  ClearOperation(read_stage);
  ClearStage(compare_stage);
  ClearStage(write_stage);
  queue_count := 0;
  reserved := 0;
  scan_bucket := 0;
  undefine owed;
  owed_count := 0;
  for b: BucketIndex do
    owing[b] := 0;
  endfor;
end;

-- properties

invariant "reference owns every key once"
  forall b: BucketIndex do Alone(reference[b], b) endforall;

invariant "idle pipeline matches the reference"
  (!read_stage.valid & !compare_stage.op.valid & !write_stage.op.valid) -> sram = reference;

invariant "reservations cover the operations in flight"
  reserved = (read_stage.valid ? 1 : 0) + (compare_stage.op.valid ? 1 : 0);

liveness "pipeline drains and the alert queue empties"
  !read_stage.valid & !compare_stage.op.valid & !write_stage.op.valid & queue_count = 0;

liveness "the scanner can issue the next bucket's first visit"
  phase = EVEN & owed_count = 0 & queue_count + reserved < QUEUE_SIZE;
