const
  QUEUES: 2;
  BLOCKS: 2;
  SLOTS: 2;
  SHOTS: 3;
  PIECES: 2;
  SUBFIELDS: 5;
  STROBES: 3;
  DEPTH: 1;
  FRONT: 1;

  -- block contract on every accepted shot: 0 none, 1 the pending fill shots
  -- of each queue in whole blocks fit in BLOCKS, 2 as 1 with SLOTS - 1 more
  -- fill shots counted for each queue that has any, for the slots of its head
  -- block that an earlier drain has read
  CONTRACT: 2;

  -- 0 files nothing while the free list is empty, 1 files a fill shot that
  -- needs no new block even then
  WRITE_RULE: 1;

  -- end of a drain: 0 the queue's tail once the strobe's count is zero and it
  -- is at the front of the list, 1 the tail when its own count reaches zero,
  -- 2 as 1, but nothing when that tail is the end of an earlier strobe
  END_RULE: 2;

  PATTERNS: 9;

type
  queue_t: 0 .. QUEUES - 1;
  block_t: 0 .. BLOCKS - 1;
  block_count_t: 0 .. BLOCKS;
  slot_t: 0 .. SLOTS - 1;
  shot_t: 0 .. SHOTS - 1;
  shot_count_t: 0 .. SHOTS;
  piece_t: 0 .. PIECES - 1;
  piece_count_t: 0 .. PIECES;
  subfield_t: 0 .. SUBFIELDS - 1;
  subfield_count_t: 0 .. SUBFIELDS;
  strobe_t: 0 .. STROBES - 1;
  strobe_count_t: 0 .. STROBES;
  depth_t: 0 .. DEPTH - 1;
  depth_count_t: 0 .. DEPTH;
  pattern_t: 0 .. PATTERNS - 1;
  direction_t: 0 .. 2;

  fill_state_t: enum { UNFILED, FILED, DRAINED };

  shot_record_t: record
    home: subfield_t;
    pieces: piece_count_t;
    target: array [piece_t] of subfield_t;
    fill: array [piece_t] of fill_state_t;
  end;

  entry_t: record
    shot: shot_t;
    piece: piece_t;
  end;

  strobe_record_t: record
    slot: queue_t;
    subfield: subfield_t;
    before: shot_count_t;
    accepted: shot_count_t;
    end_known: boolean;
    end_empty: boolean;
    end_block: block_t;
    end_slot: slot_t;
  end;

  word_kind_t: enum { CHARACTER, FILL };

  word_t: record
    kind: word_kind_t;
    shot: shot_t;
    piece: piece_t;
    subfield: subfield_t;
  end;

var
  -- data preparation
  stream_home: subfield_count_t;
  accepted: shot_count_t;
  shot: array [shot_t] of shot_record_t;

  -- issue unit
  entered: shot_count_t;
  issue_busy: boolean;
  issue_shot: shot_t;
  issue_next: piece_count_t;
  stall_status: boolean;
  stalled: boolean;
  head_block: array [queue_t] of block_t;
  head_slot: array [queue_t] of slot_t;
  tail_block: array [queue_t] of block_t;
  tail_slot: array [queue_t] of slot_t;
  empty: array [queue_t] of boolean;
  link: array [block_t] of block_t;
  free: array [block_t] of boolean;
  write_valid: boolean;
  write_block: block_t;
  write_slot: slot_t;
  write_entry: entry_t;
  memory: array [block_t] of array [slot_t] of entry_t;

  -- merger
  in_flight: shot_count_t;
  strobe_count: strobe_count_t;
  strobe_list: array [strobe_t] of strobe_record_t;
  input_count: depth_count_t;
  input_shot: array [depth_t] of shot_t;
  output_count: depth_count_t;
  output_word: array [depth_t] of word_t;
  free_count: block_count_t;
  free_message: array [block_t] of block_t;

  -- sequencer
  next_strobe: subfield_count_t;
  received: shot_count_t;
  last_drain: subfield_t;

function slot_of(subfield: subfield_t): queue_t;
begin
  return subfield % QUEUES;
end;

-- a pattern holds one base-3 digit per piece: 0 no piece, 1 a fill shot for
-- the next subfield of the schedule, 2 for the one after it
function direction(pattern: pattern_t; piece: piece_t): direction_t;
var
  value: 0 .. PATTERNS;
begin
  value := pattern;
  for i: piece_t do
    if i < piece then
      value := value / 3;
    end;
  end;
  return value % 3;
end;

function piece_count(pattern: pattern_t): piece_count_t;
var
  count: piece_count_t;
  open: boolean;
begin
  count := 0;
  open := true;
  for p: piece_t do
    if direction(pattern, p) = 0 then
      open := false;
    elsif open then
      count := count + 1;
    end;
  end;
  return count;
end;

-- no piece follows an empty digit, and every target is a pending subfield
function pattern_allowed(pattern: pattern_t): boolean;
var
  count: piece_count_t;
  target: 0 .. SUBFIELDS + 2;
begin
  count := piece_count(pattern);
  for p: piece_t do
    if p >= count & direction(pattern, p) != 0 then
      return false;
    end;
    if p < count then
      target := stream_home + direction(pattern, p);
      if target >= SUBFIELDS then
        return false;
      end;
      if target >= QUEUES & next_strobe <= target - QUEUES then
        return false;
      end;
      if target < next_strobe then
        return false;
      end;
    end;
  end;
  return true;
end;

-- fill shots not yet drained, with those of the offered shot
function within_contract(pattern: pattern_t): boolean;
var
  pending: array [queue_t] of 0 .. SHOTS * PIECES;
  blocks: 0 .. QUEUES * (SHOTS * PIECES + 2 * SLOTS);
begin
  for q: queue_t do
    pending[q] := 0;
  end;
  for n: shot_t do
    if n < accepted then
      for p: piece_t do
        if p < shot[n].pieces & shot[n].fill[p] != DRAINED then
          pending[slot_of(shot[n].target[p])] := pending[slot_of(shot[n].target[p])] + 1;
        end;
      end;
    end;
  end;
  for p: piece_t do
    if p < piece_count(pattern) then
      pending[slot_of(stream_home + direction(pattern, p))] := pending[slot_of(stream_home + direction(pattern, p))] + 1;
    end;
  end;
  blocks := 0;
  for q: queue_t do
    if CONTRACT = 2 & pending[q] > 0 then
      blocks := blocks + (pending[q] + 2 * SLOTS - 2) / SLOTS;
    else
      blocks := blocks + (pending[q] + SLOTS - 1) / SLOTS;
    end;
  end;
  return blocks <= BLOCKS;
end;

procedure record_end(k: strobe_t);
var
  q: queue_t;
begin
  q := strobe_list[k].slot;
  strobe_list[k].end_known := true;
  strobe_list[k].end_empty := empty[q];
  if !empty[q] then
    strobe_list[k].end_block := tail_block[q];
    strobe_list[k].end_slot := tail_slot[q];
    if END_RULE = 2 then
      for j: strobe_t do
        if j < k & strobe_list[j].slot = q & strobe_list[j].end_known & !strobe_list[j].end_empty
           & strobe_list[j].end_block = tail_block[q] & strobe_list[j].end_slot = tail_slot[q] then
          strobe_list[k].end_empty := true;
        end;
      end;
      if strobe_list[k].end_empty then
        undefine strobe_list[k].end_block;
        undefine strobe_list[k].end_slot;
      end;
    end;
  end;
end;

procedure shot_leaves();
begin
  assert in_flight > 0 "a shot leaves that was not counted";
  in_flight := in_flight - 1;
  for k: strobe_t do
    if k < strobe_count & strobe_list[k].before > 0 then
      strobe_list[k].before := strobe_list[k].before - 1;
      if strobe_list[k].before = 0 & (END_RULE != 0 | k = 0) then
        record_end(k);
      end;
    end;
  end;
  issue_busy := false;
  undefine issue_shot;
  undefine issue_next;
end;

procedure free_block(b: block_t);
begin
  assert free_count < BLOCKS "free message overflow";
  free_message[free_count] := b;
  free_count := free_count + 1;
end;

-- a drain ends: every fill shot of its queue from shots accepted up to its
-- strobe has been drained
procedure end_drain();
var
  q: queue_t;
begin
  q := strobe_list[0].slot;
  for n: shot_t do
    for p: piece_t do
      if n < strobe_list[0].accepted & p < shot[n].pieces then
        if slot_of(shot[n].target[p]) = q then
          assert shot[n].fill[p] = DRAINED "drain ended before a fill shot of an earlier shot";
        end;
      end;
    end;
  end;
  for k: strobe_t do
    if k + 1 < strobe_count then
      strobe_list[k] := strobe_list[k + 1];
    end;
  end;
  strobe_count := strobe_count - 1;
  undefine strobe_list[strobe_count];
  if strobe_count > 0 & strobe_list[0].before = 0 & !strobe_list[0].end_known then
    record_end(0);
  end;
end;

function in_chain(q: queue_t; b: block_t): boolean;
var
  current: block_t;
  steps: block_count_t;
begin
  if empty[q] then
    return false;
  end;
  current := head_block[q];
  steps := 0;
  while steps < BLOCKS do
    if current = b then
      return true;
    end;
    if current = tail_block[q] then
      return false;
    end;
    current := link[current];
    steps := steps + 1;
  end;
  return false;
end;

function workload_done(): boolean;
begin
  return stream_home = SUBFIELDS & next_strobe = SUBFIELDS & strobe_count = 0 & entered = accepted
    & !issue_busy & input_count = 0 & output_count = 0 & free_count = 0 & !write_valid
    & received = accepted & forall q: queue_t do empty[q] end;
end;

startstate "reset"
begin
  stream_home := 0;
  accepted := 0;
  for n: shot_t do
    undefine shot[n];
  end;
  entered := 0;
  issue_busy := false;
  undefine issue_shot;
  undefine issue_next;
  stall_status := false;
  stalled := false;
  for q: queue_t do
    undefine head_block[q];
    undefine head_slot[q];
    undefine tail_block[q];
    undefine tail_slot[q];
    empty[q] := true;
  end;
  for b: block_t do
    undefine link[b];
    free[b] := true;
    undefine free_message[b];
    for s: slot_t do
      undefine memory[b][s];
    end;
  end;
  write_valid := false;
  undefine write_block;
  undefine write_slot;
  undefine write_entry;
  in_flight := 0;
  strobe_count := 0;
  undefine strobe_list;
  input_count := 0;
  undefine input_shot;
  output_count := 0;
  undefine output_word;
  free_count := 0;
  next_strobe := 0;
  received := 0;
  undefine last_drain;
end;

-- Each rule is one step of one unit, so every interleaving of the units is
-- explored. A step that reads and writes the queue tables does so atomically,
-- because the tables are flops that both units use in one cycle.

-- data preparation

rule "data preparation moves to the next home subfield"
  stream_home < SUBFIELDS
==>
begin
  stream_home := stream_home + 1;
end;

ruleset pattern: pattern_t do
  rule "shot accepted"
    accepted < SHOTS & stream_home < SUBFIELDS & accepted - entered < FRONT
    & pattern_allowed(pattern) & (CONTRACT = 0 | within_contract(pattern))
  ==>
  var
    count: piece_count_t;
  begin
    count := piece_count(pattern);
    shot[accepted].home := stream_home;
    shot[accepted].pieces := count;
    for p: piece_t do
      if p < count then
        shot[accepted].target[p] := stream_home + direction(pattern, p);
        shot[accepted].fill[p] := UNFILED;
      else
        undefine shot[accepted].target[p];
        undefine shot[accepted].fill[p];
      end;
    end;
    accepted := accepted + 1;
    in_flight := in_flight + 1;
  end;
end;

-- issue unit

rule "issue unit takes a shot and sends its character"
  !issue_busy & entered < accepted & input_count < DEPTH
==>
begin
  issue_busy := true;
  issue_shot := entered;
  issue_next := 0;
  input_shot[input_count] := entered;
  input_count := input_count + 1;
  entered := entered + 1;
  if shot[issue_shot].pieces = 0 then
    shot_leaves();
  end;
end;

rule "issue unit files a fill shot"
  issue_busy & !write_valid
  & (exists b: block_t do free[b] end
     | (WRITE_RULE = 1
        & !(empty[slot_of(shot[issue_shot].target[issue_next])]
            | tail_slot[slot_of(shot[issue_shot].target[issue_next])] = SLOTS - 1)))
==>
var
  q: queue_t;
  b: block_t;
  s: slot_t;
  found: boolean;
begin
  q := slot_of(shot[issue_shot].target[issue_next]);
  if empty[q] | tail_slot[q] = SLOTS - 1 then
    found := false;
    for c: block_t do
      if free[c] & !found then
        b := c;
        found := true;
      end;
    end;
    free[b] := false;
    s := 0;
    if empty[q] then
      head_block[q] := b;
      head_slot[q] := 0;
    else
      link[tail_block[q]] := b;
    end;
  else
    b := tail_block[q];
    s := tail_slot[q] + 1;
  end;
  tail_block[q] := b;
  tail_slot[q] := s;
  empty[q] := false;
  write_valid := true;
  write_block := b;
  write_slot := s;
  write_entry.shot := issue_shot;
  write_entry.piece := issue_next;
  shot[issue_shot].fill[issue_next] := FILED;
  cover "a free-list stall ends" stalled;
  stalled := false;
  if issue_next + 1 = shot[issue_shot].pieces then
    shot_leaves();
  else
    issue_next := issue_next + 1;
  end;
end;

rule "issue unit waits for a block"
  issue_busy & !stalled & !(exists b: block_t do free[b] end)
  & (WRITE_RULE = 0
     | empty[slot_of(shot[issue_shot].target[issue_next])]
     | tail_slot[slot_of(shot[issue_shot].target[issue_next])] = SLOTS - 1)
==>
begin
  stall_status := true;
  stalled := true;
end;

rule "queue write completes"
  write_valid
==>
begin
  memory[write_block][write_slot] := write_entry;
  write_valid := false;
  undefine write_block;
  undefine write_slot;
  undefine write_entry;
end;

rule "issue unit returns a block to the free list"
  free_count > 0
==>
var
  b: block_t;
begin
  b := free_message[0];
  assert !free[b] "a free block is freed again";
  assert forall q: queue_t do !in_chain(q, b) end "a block is freed while a queue links it";
  free[b] := true;
  undefine link[b];
  for i: block_t do
    if i + 1 < free_count then
      free_message[i] := free_message[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_message[free_count];
end;

-- merger

rule "merger passes a character"
  input_count > 0 & output_count < DEPTH
==>
begin
  output_word[output_count].kind := CHARACTER;
  output_word[output_count].shot := input_shot[0];
  undefine output_word[output_count].piece;
  undefine output_word[output_count].subfield;
  output_count := output_count + 1;
  for i: depth_t do
    if i + 1 < input_count then
      input_shot[i] := input_shot[i + 1];
    end;
  end;
  input_count := input_count - 1;
  undefine input_shot[input_count];
end;

rule "merger records the end of the active drain"
  END_RULE = 0 & strobe_count > 0 & strobe_list[0].before = 0 & !strobe_list[0].end_known
==>
begin
  record_end(0);
end;

rule "merger ends a drain with nothing to read"
  strobe_count > 0 & strobe_list[0].end_known & strobe_list[0].end_empty
==>
begin
  end_drain();
end;

rule "merger drains a fill shot"
  strobe_count > 0 & output_count < DEPTH & !empty[strobe_list[0].slot]
  & !(strobe_list[0].end_known & strobe_list[0].end_empty)
  & !(write_valid & write_block = head_block[strobe_list[0].slot]
      & write_slot = head_slot[strobe_list[0].slot])
==>
var
  q: queue_t;
  b: block_t;
  s: slot_t;
  entry: entry_t;
  last: boolean;
begin
  q := strobe_list[0].slot;
  b := head_block[q];
  s := head_slot[q];
  entry := memory[b][s];

  -- drain rule
  assert shot[entry.shot].fill[entry.piece] = FILED "a fill shot is drained twice";
  assert entry.shot < strobe_list[0].accepted "a fill shot of a shot accepted after the strobe is drained";
  assert shot[entry.shot].target[entry.piece] = strobe_list[0].subfield "a fill shot is drained into another subfield";
  for n: shot_t do
    for p: piece_t do
      if (n < entry.shot | (n = entry.shot & p < entry.piece)) & n < accepted & p < shot[n].pieces then
        if slot_of(shot[n].target[p]) = q then
          assert shot[n].fill[p] = DRAINED "a fill shot overtakes an earlier one of its queue";
        end;
      end;
    end;
  end;
  shot[entry.shot].fill[entry.piece] := DRAINED;

  output_word[output_count].kind := FILL;
  output_word[output_count].shot := entry.shot;
  output_word[output_count].piece := entry.piece;
  output_word[output_count].subfield := strobe_list[0].subfield;
  output_count := output_count + 1;
  undefine memory[b][s];

  last := strobe_list[0].end_known & strobe_list[0].end_block = b & strobe_list[0].end_slot = s;

  -- advance the head, free a finished block
  if b = tail_block[q] & s = tail_slot[q] then
    empty[q] := true;
    undefine head_block[q];
    undefine head_slot[q];
    undefine tail_block[q];
    undefine tail_slot[q];
    free_block(b);
  elsif s = SLOTS - 1 then
    head_block[q] := link[b];
    head_slot[q] := 0;
    free_block(b);
  else
    head_slot[q] := s + 1;
  end;

  if last then
    cover "a drain ends inside a block that holds later fill shots" !empty[q] & head_slot[q] != 0;
    end_drain();
  end;
end;

-- sequencer

rule "sequencer reaches a subfield"
  next_strobe < SUBFIELDS & stream_home >= next_strobe & strobe_count < STROBES
  & forall n: shot_t do (n < accepted & shot[n].home < next_strobe) -> n < received end
==>
begin
  strobe_list[strobe_count].slot := slot_of(next_strobe);
  strobe_list[strobe_count].subfield := next_strobe;
  strobe_list[strobe_count].before := in_flight;
  strobe_list[strobe_count].accepted := accepted;
  strobe_list[strobe_count].end_known := false;
  strobe_list[strobe_count].end_empty := false;
  undefine strobe_list[strobe_count].end_block;
  undefine strobe_list[strobe_count].end_slot;
  strobe_count := strobe_count + 1;
  if in_flight = 0 & (END_RULE != 0 | strobe_count = 1) then
    record_end(strobe_count - 1);
  end;
  next_strobe := next_strobe + 1;
end;

rule "sequencer takes a word"
  output_count > 0
==>
var
  word: word_t;
begin
  word := output_word[0];
  if word.kind = CHARACTER then
    assert word.shot = received "a character arrives out of order";
    received := received + 1;
  else
    assert word.subfield < next_strobe "a fill shot arrives for a subfield not yet reached";
    if !isundefined(last_drain) then
      assert word.subfield >= last_drain "drains leave out of strobe order";
    end;
    last_drain := word.subfield;
  end;
  for i: depth_t do
    if i + 1 < output_count then
      output_word[i] := output_word[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output_word[output_count];
end;

rule "workload complete"
  workload_done()
==>
begin
end;

-- properties

invariant "a block is free, being freed or in exactly one queue"
  forall b: block_t do
    (free[b] & !exists q: queue_t do in_chain(q, b) end
             & !exists i: block_t do i < free_count & free_message[i] = b end)
    | (!free[b] & exists i: block_t do i < free_count & free_message[i] = b end
                & !exists q: queue_t do in_chain(q, b) end)
    | (!free[b] & !exists i: block_t do i < free_count & free_message[i] = b end
                & exists q: queue_t do in_chain(q, b)
                  & forall r: queue_t do r = q | !in_chain(r, b) end end)
  end;

invariant "the tail block is linked from the head"
  forall q: queue_t do empty[q] | in_chain(q, tail_block[q]) end;

invariant "every fill shot is drained by the end"
  workload_done() ->
    forall n: shot_t do forall p: piece_t do
      (n < accepted & p < shot[n].pieces) -> shot[n].fill[p] = DRAINED
    end end;

invariant "every block is free by the end"
  workload_done() -> forall b: block_t do free[b] end;

liveness "the workload completes"
  workload_done();

cover "free-list stall"
  stall_status;

cover "strobe list full"
  strobe_count = STROBES;
