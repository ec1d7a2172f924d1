const
  QUEUES: 2;
  BLOCKS: 3;
  SLOTS: 2;
  SHOTS: 3;
  PIECES: 2;
  SUBFIELDS: 4;
  STROBES: 2;

  -- block contract on every accepted shot: 0 none, 1 the pending fill shots
  -- of each queue in whole blocks fit in BLOCKS, 2 as 1 with SLOTS - 1 more
  -- fill shots counted for each queue that has any, for the slots of its head
  -- block that an earlier drain has read, 3 as 2 in BLOCKS - 1
  CONTRACT: 3;

  -- 0 files nothing while the free list is empty, 1 files a fill shot that
  -- needs no new block even then
  WRITE_RULE: 0;

  -- 1 makes a crossing character wait in front of its first fill shot while
  -- fewer than RESERVE blocks are free
  ECO: 0;
  RESERVE: 2;

  -- a crossing character is accepted only when the fill shots pending from
  -- earlier shots fit in BLOCKS - RESERVE blocks: 0 no such rule, 1 and 2
  -- counted as in CONTRACT
  ECO_CONTRACT: 0;

  -- end of a drain: 0 the queue's tail once the strobe's count is zero and it
  -- is at the front of the list, 1 the tail when its own count reaches zero,
  -- 2 as 1, but nothing when that tail is the end of an earlier strobe
  END_RULE: 2;

  -- edges from the last strobe to the end of the workload, at most
  WATCHDOG: 16;

  PATTERNS: 9;
  NO_SHOT: PATTERNS;
  NEXT_HOME: PATTERNS + 1;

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
  pattern_t: 0 .. PATTERNS - 1;
  offer_t: 0 .. PATTERNS + 1;
  direction_t: 0 .. 2;
  rule_t: 1 .. 3;
  need_t: 0 .. QUEUES * (SHOTS * PIECES + 2 * SLOTS);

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

var
  -- data preparation
  stream_home: subfield_count_t;
  accepted: shot_count_t;
  shot: array [shot_t] of shot_record_t;

  -- I, C, O and P registers, the registered stall copy
  i_valid: boolean;
  i_shot: shot_t;
  c_valid: boolean;
  c_shot: shot_t;
  o_valid: boolean;
  o_shot: shot_t;
  p_valid: boolean;
  p_shot: shot_t;
  stall: boolean;

  -- issue unit
  mask: array [piece_t] of boolean;
  first: boolean;
  head_block: array [queue_t] of block_t;
  head_slot: array [queue_t] of slot_t;
  tail_block: array [queue_t] of block_t;
  tail_slot: array [queue_t] of slot_t;
  empty: array [queue_t] of boolean;
  link: array [block_t] of block_t;
  free: array [block_t] of boolean;
  stall_status: boolean;

  -- queue write registers and the queue memory
  write_valid: boolean;
  write_block: block_t;
  write_slot: slot_t;
  write_entry: entry_t;
  memory: array [block_t] of array [slot_t] of entry_t;

  -- merger
  in_flight: shot_count_t;
  strobe_count: strobe_count_t;
  strobe_list: array [strobe_t] of strobe_record_t;

  -- sequencer
  next_strobe: subfield_count_t;
  quiet_edges: 0 .. WATCHDOG;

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
      if target >= SUBFIELDS | target < next_strobe then
        return false;
      end;
      if target >= QUEUES & next_strobe <= target - QUEUES then
        return false;
      end;
    end;
  end;
  return true;
end;

-- blocks that the pending fill shots need, with or without the offered shot
function pending_blocks(pattern: pattern_t; with_offer: boolean; counting: rule_t): need_t;
var
  pending: array [queue_t] of 0 .. SHOTS * PIECES;
  blocks: need_t;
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
  if with_offer then
    for p: piece_t do
      if p < piece_count(pattern) then
        pending[slot_of(stream_home + direction(pattern, p))] := pending[slot_of(stream_home + direction(pattern, p))] + 1;
      end;
    end;
  end;
  blocks := 0;
  for q: queue_t do
    if counting >= 2 & pending[q] > 0 then
      blocks := blocks + (pending[q] + 2 * SLOTS - 2) / SLOTS;
    else
      blocks := blocks + (pending[q] + SLOTS - 1) / SLOTS;
    end;
  end;
  return blocks;
end;

function offer_allowed(offer: offer_t): boolean;
begin
  if offer = NO_SHOT then
    return true;
  end;
  if offer = NEXT_HOME then
    return stream_home < SUBFIELDS;
  end;
  if accepted = SHOTS | stream_home = SUBFIELDS | stall then
    return false;
  end;
  if !pattern_allowed(offer) then
    return false;
  end;
  if CONTRACT = 3 & pending_blocks(offer, true, CONTRACT) > BLOCKS - 1 then
    return false;
  end;
  if CONTRACT != 0 & pending_blocks(offer, true, CONTRACT) > BLOCKS then
    return false;
  end;
  if ECO_CONTRACT != 0 & piece_count(offer) > 0 & pending_blocks(offer, false, ECO_CONTRACT) > BLOCKS - RESERVE then
    return false;
  end;
  return true;
end;

function free_blocks(): block_count_t;
var
  count: block_count_t;
begin
  count := 0;
  for b: block_t do
    if free[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

function mask_count(): piece_count_t;
var
  count: piece_count_t;
begin
  count := 0;
  for p: piece_t do
    if mask[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- no fill shot of the character in P has been filed yet
function mask_full(): boolean;
begin
  return p_valid & shot[p_shot].pieces > 0 & mask_count() = shot[p_shot].pieces;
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

-- a drain ends: every fill shot of its queue from shots accepted up to its
-- strobe has been drained, none is left as a piece or a pending write
procedure end_drain();
var
  q: queue_t;
begin
  q := strobe_list[0].slot;
  for n: shot_t do
    for p: piece_t do
      if n < strobe_list[0].accepted & p < shot[n].pieces then
        if slot_of(shot[n].target[p]) = q then
          assert shot[n].fill[p] = DRAINED "a drain ends while a fill shot of an earlier shot is still a piece or a pending write";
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

function environment_done(): boolean;
begin
  return stream_home = SUBFIELDS & next_strobe = SUBFIELDS;
end;

function workload_done(): boolean;
begin
  return stream_home = SUBFIELDS & next_strobe = SUBFIELDS & strobe_count = 0
    & !i_valid & !c_valid & !o_valid & !p_valid & !write_valid
    & forall q: queue_t do empty[q] end;
end;

startstate "reset"
begin
  stream_home := 0;
  accepted := 0;
  undefine shot;
  i_valid := false;
  c_valid := false;
  o_valid := false;
  p_valid := false;
  undefine i_shot;
  undefine c_shot;
  undefine o_shot;
  undefine p_shot;
  stall := false;
  for p: piece_t do
    mask[p] := false;
  end;
  first := false;
  undefine head_block;
  undefine head_slot;
  undefine tail_block;
  undefine tail_slot;
  for q: queue_t do
    empty[q] := true;
  end;
  undefine link;
  for b: block_t do
    free[b] := true;
  end;
  stall_status := false;
  write_valid := false;
  undefine write_block;
  undefine write_slot;
  undefine write_entry;
  undefine memory;
  in_flight := 0;
  strobe_count := 0;
  undefine strobe_list;
  next_strobe := 0;
  quiet_edges := 0;
end;

-- One firing is one rising edge of clk. The merger's read and the issue
-- unit's pick are decided on the registers before the edge, and the updates
-- follow in the order in which the hardware resolves them within the cycle.
-- hold is the room term or a stall of the other pass, pause an output buffer
-- that takes no fill shot, which only happens while the room term is set.
ruleset offer: offer_t; strobe: boolean; hold: boolean; pause: boolean do
  rule "clock edge"
    offer_allowed(offer) & (!strobe | (next_strobe < SUBFIELDS & strobe_count < STROBES))
    & !(pause & !hold) & !(hold & environment_done())
  ==>
  var
    accept: boolean;
    read: boolean;
    read_queue: queue_t;
    read_block: block_t;
    read_slot: slot_t;
    read_empties: boolean;
    entry: entry_t;
    drain_done: boolean;
    write: boolean;
    pick: piece_t;
    write_queue: queue_t;
    new_block: block_t;
    new_slot: slot_t;
    allocate: boolean;
    found: boolean;
    leaving: boolean;
    count: piece_count_t;
    idle: boolean;
    stall_before: boolean;
  begin
    accept := offer < PATTERNS;

    -- nothing moves at this edge unless one of these holds
    idle := environment_done() & !workload_done();
    idle := idle & !accept & offer != NEXT_HOME & !strobe & !write_valid & !(p_valid & first)
            & !(!stall & (i_valid | c_valid | o_valid | p_valid));
    stall_before := stall;

    -- merger: one read of an entry whose write completed at an earlier edge
    read := false;
    drain_done := false;
    if strobe_count > 0 then
      read_queue := strobe_list[0].slot;
      if strobe_list[0].end_known & strobe_list[0].end_empty then
        drain_done := true;
      elsif !pause & !empty[read_queue]
            & !(write_valid & write_block = head_block[read_queue] & write_slot = head_slot[read_queue]) then
        read := true;
        read_block := head_block[read_queue];
        read_slot := head_slot[read_queue];
        entry := memory[read_block][read_slot];
        read_empties := read_block = tail_block[read_queue] & read_slot = tail_slot[read_queue];
        assert !(write_valid & write_block = read_block & write_slot = read_slot)
          "a fill shot is read at the edge of its write";
        drain_done := strobe_list[0].end_known & strobe_list[0].end_block = read_block
                      & strobe_list[0].end_slot = read_slot;

        -- drain rule
        assert shot[entry.shot].fill[entry.piece] = FILED "a fill shot is drained twice";
        assert entry.shot < strobe_list[0].accepted "a fill shot of a shot accepted after the strobe is drained";
        assert shot[entry.shot].target[entry.piece] = strobe_list[0].subfield "a fill shot is drained into another subfield";
        for n: shot_t do
          for p: piece_t do
            if (n < entry.shot | (n = entry.shot & p < entry.piece)) & n < accepted & p < shot[n].pieces then
              if slot_of(shot[n].target[p]) = read_queue then
                assert shot[n].fill[p] = DRAINED "a fill shot overtakes an earlier one of its queue";
              end;
            end;
          end;
        end;
        for n: shot_t do
          for p: piece_t do
            if n < accepted & p < shot[n].pieces then
              if shot[n].target[p] < strobe_list[0].subfield then
                assert shot[n].fill[p] = DRAINED "drains leave out of strobe order";
              end;
            end;
          end;
        end;
      end;
    end;

    -- issue unit: pick the lowest mask bit and file it
    found := false;
    for p: piece_t do
      if mask[p] & !found then
        pick := p;
        found := true;
      end;
    end;
    allocate := false;
    if found then
      assert p_valid "a mask bit without a character in P";
      write_queue := slot_of(shot[p_shot].target[pick]);

      -- a read that empties the queue at this edge starts it anew
      allocate := empty[write_queue] | (read & read_queue = write_queue & read_empties)
                  | tail_slot[write_queue] = SLOTS - 1;
    end;
    write := found & (exists b: block_t do free[b] end | (WRITE_RULE = 1 & !allocate));
    if ECO = 1 & mask_full() & free_blocks() < RESERVE then
      write := false;
    end;
    if write then
      if allocate then
        found := false;
        for b: block_t do
          if free[b] & !found then
            new_block := b;
            found := true;
          end;
        end;
        new_slot := 0;
      else
        new_block := tail_block[write_queue];
        new_slot := tail_slot[write_queue] + 1;
      end;
      cover "a drain reads the last entry of a queue at the edge of an append to it"
        read & read_queue = write_queue & read_empties;
      cover "a fill shot is filed after a free-list stall"
        CONTRACT = 3 | (ECO = 1 & ECO_CONTRACT = 2) | stall_status;
    end;

    -- the character in P leaves at its first F edge or with its last fill shot
    count := mask_count();
    leaving := p_valid & ((first & count = 0) | (write & count = 1));

    -- queue memory: the pending write completes
    if write_valid then
      memory[write_block][write_slot] := write_entry;
    end;

    -- merger: head advance, block free
    if read then
      shot[entry.shot].fill[entry.piece] := DRAINED;
      undefine memory[read_block][read_slot];
      if read_empties then
        empty[read_queue] := true;
        undefine head_block[read_queue];
        undefine head_slot[read_queue];
        undefine tail_block[read_queue];
        undefine tail_slot[read_queue];
        free[read_block] := true;
        undefine link[read_block];
      elsif read_slot = SLOTS - 1 then
        head_block[read_queue] := link[read_block];
        head_slot[read_queue] := 0;
        free[read_block] := true;
        undefine link[read_block];
      else
        head_slot[read_queue] := read_slot + 1;
      end;
    end;

    -- issue unit: tail, link, allocation, write registers
    if write then
      assert shot[p_shot].fill[pick] = UNFILED "a piece is filed twice";
      shot[p_shot].fill[pick] := FILED;
      if allocate then
        assert free[new_block] "an allocated block is not free";
        free[new_block] := false;
        if empty[write_queue] then
          head_block[write_queue] := new_block;
          head_slot[write_queue] := 0;
        else
          link[tail_block[write_queue]] := new_block;
        end;
      end;
      tail_block[write_queue] := new_block;
      tail_slot[write_queue] := new_slot;
      empty[write_queue] := false;
      write_valid := true;
      write_block := new_block;
      write_slot := new_slot;
      write_entry.shot := p_shot;
      write_entry.piece := pick;
      mask[pick] := false;
    else
      write_valid := false;
      undefine write_block;
      undefine write_slot;
      undefine write_entry;
    end;

    -- merger: strobe list
    if drain_done then
      end_drain();
    end;
    if leaving then
      assert in_flight > 0 "a shot leaves that was not counted";
      in_flight := in_flight - 1;
      for k: strobe_t do
        if k < strobe_count & strobe_list[k].before > 0 then
          strobe_list[k].before := strobe_list[k].before - 1;
          if strobe_list[k].before = 0 & END_RULE != 0 then
            record_end(k);
          end;
        end;
      end;
    end;
    if accept then
      in_flight := in_flight + 1;
    end;
    if END_RULE = 0 & strobe_count > 0 then
      if strobe_list[0].before = 0 & !strobe_list[0].end_known then
        record_end(0);
      end;
    end;
    if strobe then
      strobe_list[strobe_count].slot := slot_of(next_strobe);
      strobe_list[strobe_count].subfield := next_strobe;
      strobe_list[strobe_count].before := in_flight;
      strobe_list[strobe_count].accepted := accepted;
      if accept then
        strobe_list[strobe_count].accepted := accepted + 1;
      end;
      cover "a strobe for a fill shot of the shot in I"
        i_valid & exists p: piece_t do p < shot[i_shot].pieces & shot[i_shot].target[p] = next_strobe end;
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

    -- I, C, O and P advance unless the stall copy is set
    if stall then
      first := false;
    else
      assert mask_count() = 0 "P advances over a piece that was never filed";
      p_valid := o_valid;
      first := o_valid;
      if o_valid then
        p_shot := o_shot;
        for p: piece_t do
          mask[p] := p < shot[o_shot].pieces;
        end;
      else
        undefine p_shot;
      end;
      o_valid := c_valid;
      if c_valid then
        o_shot := c_shot;
      else
        undefine o_shot;
      end;
      c_valid := i_valid;
      if i_valid then
        c_shot := i_shot;
      else
        undefine c_shot;
      end;
      i_valid := accept;
      if accept then
        i_shot := accepted;
      else
        undefine i_shot;
      end;
    end;
    if !p_valid then
      first := false;
    end;

    -- data preparation
    if accept then
      shot[accepted].home := stream_home;
      shot[accepted].pieces := piece_count(offer);
      for p: piece_t do
        if p < piece_count(offer) then
          shot[accepted].target[p] := stream_home + direction(offer, p);
          shot[accepted].fill[p] := UNFILED;
        end;
      end;
      accepted := accepted + 1;
    end;
    if offer = NEXT_HOME then
      stream_home := stream_home + 1;
    end;

    -- stall terms on the state after the edge
    stall := mask_count() >= 2
             | (mask_count() > 0 & !exists b: block_t do free[b] end)
             | (ECO = 1 & mask_full() & free_blocks() < RESERVE)
             | hold;
    if mask_count() > 0 & !exists b: block_t do free[b] end then
      stall_status := true;
    end;

    -- progress once the data preparation and the sequencer have finished
    assert !(idle & !read & !drain_done & !write & !leaving & stall = stall_before)
      "the pipeline stops before the workload completes";
    if environment_done() & !workload_done() then
      assert quiet_edges + 1 < WATCHDOG "the workload does not complete after the last strobe";
      quiet_edges := quiet_edges + 1;
    end;
  end;
end;

-- properties

invariant "a block is free or in exactly one queue"
  forall b: block_t do
    (free[b] & !exists q: queue_t do in_chain(q, b) end)
    | (!free[b] & exists q: queue_t do in_chain(q, b)
                  & forall r: queue_t do r = q | !in_chain(r, b) end end)
  end;

invariant "the tail block is linked from the head"
  forall q: queue_t do empty[q] | in_chain(q, tail_block[q]) end;

invariant "a pending write lies in its queue"
  write_valid -> exists q: queue_t do in_chain(q, write_block) end;

invariant "a free-list stall is recorded"
  (p_valid & mask_count() > 0 & !exists b: block_t do free[b] end) -> stall_status;

invariant "every fill shot is filed once and drained by the end"
  workload_done() ->
    forall n: shot_t do forall p: piece_t do
      (n < accepted & p < shot[n].pieces) -> shot[n].fill[p] = DRAINED
    end end;

invariant "every block is free by the end"
  workload_done() -> forall b: block_t do free[b] end;

invariant "within the contract the free list never runs empty"
  CONTRACT = 3 -> exists b: block_t do free[b] end;

invariant "no free-list stall under the waiting rule and its contract"
  (ECO = 1 & ECO_CONTRACT = 2) -> !stall_status;

cover "free-list stall"
  CONTRACT = 3 | (ECO = 1 & ECO_CONTRACT = 2) | (stall_status & p_valid & mask_count() > 0);
