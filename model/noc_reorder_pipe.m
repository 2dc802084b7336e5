const
  -- seeded fault for make model-faults, 0 is the design
  FAULT: 0;
  SLOTS: 3;
  IDS: 2;
  BEATS: 2;
  LANES: 2;

type
  slot_t: 0..SLOTS-1;
  pick_t: 0..SLOTS;
  id_t: scalarset(IDS);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  lane_t: 0..LANES-1;

  slot_r: record
    busy: boolean;
    id: id_t;
    last_beat: beat_t;
    lane: lane_t;
    head: boolean;
    pred: slot_t;
    tail: boolean;
    sent: count_t;
    written: count_t;
    older: array [slot_t] of boolean;
  end;

  beat_r: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

var
  -- tables
  slot: array [slot_t] of slot_r;
  stored: array [slot_t] of array [beat_t] of boolean;
  offer_valid: boolean;
  offer: slot_t;

  -- response lanes and merge
  lane_valid: array [lane_t] of boolean;
  lane_slot: array [lane_t] of slot_t;
  turn: lane_t;

  -- SRAM write and read registers
  write_register: beat_r;
  read_register: beat_r;

  -- release in progress
  current_valid: boolean;
  current: slot_t;
  current_beat: beat_t;

function lowest_free(): pick_t;
begin
  for s: slot_t do
    if !slot[s].busy then
      return s;
    end;
  end;
  return SLOTS;
end;

-- lane taken by the merge this cycle, or LANES for none
function merge_pick(): 0..LANES;
begin
  if lane_valid[0] & lane_valid[1] then
    return turn;
  elsif lane_valid[0] then
    return 0;
  elsif lane_valid[1] then
    return 1;
  else
    return LANES;
  end;
end;

function presentable(l: lane_t; p: pick_t): boolean;
begin
  if p = SLOTS then
    return true;
  end;
  return (!lane_valid[l] | merge_pick() = l)
         & slot[p].busy & slot[p].lane = l & slot[p].sent <= slot[p].last_beat;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

startstate "reset"
begin
  for s: slot_t do
    clear_slot(s);
    undefine stored[s];
  end;
  offer_valid := true;
  offer := 0;
  for l: lane_t do
    lane_valid[l] := false;
    undefine lane_slot[l];
  end;
  turn := 0;
  write_register.valid := false;
  undefine write_register.slot;
  undefine write_register.beat;
  read_register.valid := false;
  undefine read_register.slot;
  undefine read_register.beat;
  current_valid := false;
  undefine current;
  undefine current_beat;
end;

-- one rule is one noc_clk cycle, and its parameters are what the port and the two response lanes present in it
ruleset alloc_valid: boolean; alloc_id: id_t; alloc_last: beat_t; alloc_lane: lane_t;
        present0: pick_t; present1: pick_t do
  rule "cycle"
    (alloc_valid | (alloc_last = 0 & alloc_lane = 0))
    & presentable(0, present0) & presentable(1, present1)
  ==>
  var merged: 0..LANES;
  var merged_slot: slot_t;
  var issue: boolean;
  var issue_slot: slot_t;
  var issue_beat: beat_t;
  var starts: boolean;
  var frees: boolean;
  var freed: slot_t;
  var allocates: boolean;
  var taken: slot_t;
  var found: boolean;
  var link: slot_t;
  var linked: boolean;
  var next_offer: pick_t;
  var stale_offer: pick_t;
  begin
    stale_offer := lowest_free();

    -- SRAM read at this edge, from the read register
    if read_register.valid then
      alias r: read_register do
        assert !isundefined(stored[r.slot][r.beat]) "read of a slot that was never allocated";
        assert stored[r.slot][r.beat] "read of a beat before its write";
        if write_register.valid then
          assert !(write_register.slot = r.slot & write_register.beat = r.beat)
            "read and write of one address at one edge";
        end;
      end;
    end;

    -- SRAM write at this edge, from the write register
    if write_register.valid then
      assert slot[write_register.slot].busy "write into a free slot";
      stored[write_register.slot][write_register.beat] := true;
    end;

    -- merge: one beat per cycle, the other lane waits
    merged := merge_pick();
    issue := false;
    frees := false;
    undefine issue_slot;
    undefine issue_beat;
    undefine freed;

    -- release, from the status as it stood before this edge
    if current_valid then
      if slot[current].written > current_beat + (FAULT = 4 ? 1 : 0) then
        issue := true;
        issue_slot := current;
        issue_beat := current_beat;
        if current_beat = slot[current].last_beat then
          frees := true;
          freed := current;
        end;
      end;
    else
      found := false;
      for s: slot_t do
        if !found & slot[s].busy & (FAULT = 5 | slot[s].head) & slot[s].written >= 1 then
          found := true;
          issue := true;
          issue_slot := s;
          issue_beat := 0;
          for t: slot_t do
            assert !(slot[s].older[t] & slot[t].busy) "release out of order for one ID";
          end;
          if slot[s].last_beat = 0 then
            frees := true;
            freed := s;
          end;
        end;
      end;
    end;

    -- status bypass from the merge, which a correct design must not have
    if FAULT = 2 & !issue & merged != LANES & !current_valid then
      merged_slot := lane_slot[merged];
      if slot[merged_slot].head & slot[merged_slot].written = 0 then
        issue := true;
        issue_slot := merged_slot;
        issue_beat := 0;
        if slot[merged_slot].last_beat = 0 then
          frees := true;
          freed := merged_slot;
        end;
      end;
    end;

    starts := issue & !current_valid;

    -- write register and beats written
    if merged != LANES then
      merged_slot := lane_slot[merged];
      alias m: slot[merged_slot] do
        assert m.busy "beat for a free slot";
        assert m.written <= m.last_beat "more beats than the slot holds";
        write_register.valid := true;
        write_register.slot := merged_slot;
        write_register.beat := m.written;
        m.written := m.written + 1;
      end;
      lane_valid[merged] := false;
      undefine lane_slot[merged];
      if lane_valid[1 - merged] then
        turn := 1 - merged;
      end;
    else
      write_register.valid := false;
      undefine write_register.slot;
      undefine write_register.beat;
    end;

    -- read register
    if issue then
      read_register.valid := true;
      read_register.slot := issue_slot;
      read_register.beat := issue_beat;
    else
      read_register.valid := false;
      undefine read_register.slot;
      undefine read_register.beat;
    end;

    -- release in progress
    if frees then
      current_valid := false;
      undefine current;
      undefine current_beat;
    elsif starts then
      current_valid := true;
      current := issue_slot;
      current_beat := 1;
    elsif issue then
      current_beat := current_beat + 1;
    end;

    -- allocation from the offer register
    allocates := alloc_valid & offer_valid;
    if allocates then
      taken := offer;
      assert !slot[taken].busy "slot allocated twice";
      linked := false;
      for t: slot_t do
        if slot[t].busy & slot[t].tail & slot[t].id = alloc_id & (FAULT = 3 | !(frees & t = freed)) then
          linked := true;
          link := t;
        end;
      end;
      undefine slot[taken];
      alias a: slot[taken] do
        a.busy := true;
        a.id := alloc_id;
        a.last_beat := alloc_last;
        a.lane := alloc_lane;
        a.head := !linked;
        if linked then
          a.pred := link;
        end;
        a.tail := true;
        a.sent := 0;
        a.written := 0;
        for b: beat_t do
          stored[taken][b] := false;
        end;
        for t: slot_t do
          a.older[t] := slot[t].busy & t != taken & slot[t].id = alloc_id & !(frees & t = freed);
        end;
      end;
      if linked then
        slot[link].tail := false;
      end;
    end;

    -- free, and the successor of the freed slot becomes the head of its ID
    if frees then
      for t: slot_t do
        if slot[t].busy & t != freed & !(allocates & t = taken) then
          if !slot[t].head then
            if slot[t].pred = freed then
              slot[t].head := true;
              undefine slot[t].pred;
            end;
          end;
          slot[t].older[freed] := false;
        end;
      end;
      clear_slot(freed);
    end;

    -- new beats on the lanes
    if present0 != SLOTS then
      lane_valid[0] := true;
      lane_slot[0] := present0;
      slot[present0].sent := slot[present0].sent + 1;
    end;
    if present1 != SLOTS then
      lane_valid[1] := true;
      lane_slot[1] := present1;
      slot[present1].sent := slot[present1].sent + 1;
    end;

    -- the array contents of a free slot matter only to a read still in flight
    for t: slot_t do
      if !slot[t].busy & !(read_register.valid & read_register.slot = t) then
        undefine stored[t];
      end;
    end;

    -- offer register for the next cycle, from the free vector after this edge
    if FAULT = 1 then
      next_offer := stale_offer;
    else
      next_offer := lowest_free();
    end;
    offer_valid := next_offer != SLOTS;
    if offer_valid then
      offer := next_offer;
    else
      undefine offer;
    end;
  end;
end;

liveness "every slot can be freed" forall s: slot_t do !slot[s].busy end;

invariant "a slot is offered while one is free" offer_valid = exists s: slot_t do !slot[s].busy end;
invariant "the offer is a free slot" offer_valid -> !slot[offer].busy;
invariant "a predecessor is a busy slot of the same ID"
  forall s: slot_t do
    (slot[s].busy & !slot[s].head) -> (slot[slot[s].pred].busy & slot[slot[s].pred].id = slot[s].id)
  end;
invariant "one youngest slot for each ID"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].busy & slot[t].busy & slot[s].tail & slot[t].tail) -> slot[s].id != slot[t].id
  end end;

cover "a freed slot is offered while its last read is at the SRAM"
  offer_valid & read_register.valid & offer = read_register.slot;
cover "both lanes wait at the merge" lane_valid[0] & lane_valid[1];
cover "a slot waits for its predecessor" exists s: slot_t do slot[s].busy & !slot[s].head & slot[s].written > 0 end;
