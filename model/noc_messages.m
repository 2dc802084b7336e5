const
  -- seeded fault for make model-faults, 0 is the design
  FAULT: 0;
  SCENARIOS: 6;
  PORTS: 2;
  CHANNELS: 2;
  LINES: 4;
  IDS: 2;
  BURSTS: 3;
  READ_SLOTS: 2;
  WRITE_TAGS: 2;
  WRITE_SLOTS: 1;
  QUEUE_CREDITS: 1;
  W_FIFO: 2;
  VALUES: 7;

type
  scenario_t: 0..SCENARIOS-1;
  port_t: 0..PORTS-1;
  chan_t: 0..CHANNELS-1;
  line_t: 0..LINES-1;
  id_t: 0..IDS-1;
  burst_t: 0..BURSTS-1;
  count_t: 0..BURSTS;
  sub_t: 0..1;
  slot_t: 0..READ_SLOTS-1;
  tag_t: 0..WRITE_TAGS-1;
  wslot_t: 0..WRITE_SLOTS-1;
  value_t: 0..VALUES-1;
  credit_t: 0..QUEUE_CREDITS;
  fill_t: 0..W_FIFO;

  stage_t: enum {
    UNUSED,
    WAITING,
    ALLOCATED,
    QUEUED,
    AW_REGISTER,
    CONTROLLER,
    RETURNED,
    RELEASED
  };

  beat_t: enum { NO_BEAT, AT_MASTER, AT_PORT, AT_EGRESS, CONSUMED };

  plan_r: record
    present: boolean;
    write: boolean;
    id: id_t;
    line: line_t;
    subs: 1..2;
    held: boolean;
    release: burst_t;
  end;

  sub_r: record
    stage: stage_t;
    beat: beat_t;
    slot: slot_t;
    tag: tag_t;
    wslot: wslot_t;
    has_pred: boolean;
    pred: slot_t;
    value: value_t;
    clean: boolean;
    older_values: array [value_t] of boolean;
  end;

  burst_r: record
    done: boolean;
    has_bpred: boolean;
    bpred: burst_t;
    sub: array [sub_t] of sub_r;
  end;

  ref_r: record
    valid: boolean;
    burst: burst_t;
    sub: sub_t;
  end;

  store_r: record
    valid: boolean;
    burst: burst_t;
    sub: sub_t;
    value: value_t;
  end;

  aw_r: record
    valid: boolean;
    port: port_t;
    burst: burst_t;
    sub: sub_t;
  end;

var
  -- masters
  plan: array [port_t] of array [burst_t] of plan_r;
  issued: array [port_t] of count_t;
  burst: array [port_t] of array [burst_t] of burst_r;

  -- port units and their reorder units
  slot_owner: array [port_t] of array [slot_t] of ref_r;
  tag_owner: array [port_t] of array [tag_t] of ref_r;
  read_tail_valid: array [port_t] of array [id_t] of boolean;
  read_tail: array [port_t] of array [id_t] of slot_t;
  read_credit: array [port_t] of array [chan_t] of credit_t;
  write_credit: array [port_t] of array [chan_t] of credit_t;
  wslot_free: array [port_t] of array [chan_t] of array [wslot_t] of boolean;
  w_fill: array [port_t] of fill_t;
  chosen: array [port_t] of ref_r;

  -- egresses
  read_entry: array [chan_t] of array [port_t] of ref_r;
  write_entry: array [chan_t] of array [port_t] of ref_r;
  aw_register: array [chan_t] of aw_r;
  wstore: array [chan_t] of array [port_t] of array [wslot_t] of store_r;

  -- memory and what a read may return
  memory: array [line_t] of value_t;
  candidates: array [line_t] of array [value_t] of boolean;
  writes_outstanding: array [line_t] of 0..4;

-- scenarios

-- Line l belongs to channel l mod 2, and a burst covers one line or two consecutive lines. A scenario fixes what
-- the masters issue, and leaves timing, arbitration and controller return order free.
procedure set_plan(p: port_t; b: burst_t; write: boolean; i: id_t; l: line_t; n: 1..2; held: boolean;
                   release: burst_t);
begin
  plan[p][b].present := true;
  plan[p][b].write := write;
  plan[p][b].id := i;
  plan[p][b].line := l;
  plan[p][b].subs := n;
  plan[p][b].held := held;
  if held then
    plan[p][b].release := release;
  end;
end;

procedure load_scenario(sc: scenario_t);
begin
  switch sc
  case 0:
    -- W held until a later read returns, a second write behind it on the same channel, the other port writing there
    set_plan(0, 0, true, 0, 0, 1, true, 2);
    set_plan(0, 1, true, 1, 2, 1, false, 0);
    set_plan(0, 2, false, 0, 0, 1, false, 0);
    set_plan(1, 0, true, 0, 2, 1, false, 0);
    set_plan(1, 1, true, 1, 0, 1, false, 0);
  case 1:
    -- R order per ID across channels, read after read on one line, the other port writing and reading that line
    set_plan(0, 0, false, 0, 0, 1, false, 0);
    set_plan(0, 1, false, 0, 0, 2, false, 0);
    set_plan(0, 2, false, 1, 1, 1, false, 0);
    set_plan(1, 0, true, 0, 0, 1, false, 0);
    set_plan(1, 1, false, 0, 0, 2, false, 0);
  case 2:
    -- write after write on one line from one port, reads of that line from both ports
    set_plan(0, 0, true, 0, 0, 1, false, 0);
    set_plan(0, 1, true, 1, 0, 1, false, 0);
    set_plan(0, 2, false, 1, 0, 1, false, 0);
    set_plan(1, 0, false, 0, 0, 1, false, 0);
    set_plan(1, 1, true, 0, 0, 1, false, 0);
  case 3:
    -- B order per ID across channels, and writes of both ports to one line
    set_plan(0, 0, true, 0, 1, 1, false, 0);
    set_plan(0, 1, true, 0, 2, 1, false, 0);
    set_plan(0, 2, false, 0, 2, 1, false, 0);
    set_plan(1, 0, true, 1, 1, 1, false, 0);
  case 4:
    -- more sub-requests than read slots and write tags
    set_plan(0, 0, false, 0, 1, 2, false, 0);
    set_plan(0, 1, false, 1, 0, 1, false, 0);
    set_plan(0, 2, true, 0, 1, 2, false, 0);
    set_plan(1, 0, true, 1, 2, 2, false, 0);
  case 5:
    -- both ports hold W until their own read returns, on the same channels
    set_plan(0, 0, true, 0, 0, 2, true, 1);
    set_plan(0, 1, false, 0, 2, 1, false, 0);
    set_plan(1, 0, true, 0, 2, 2, true, 1);
    set_plan(1, 1, false, 1, 0, 1, false, 0);
  end;
end;

-- common procedures

function chan(l: line_t): chan_t;
begin
  return l % 2;
end;

function has_sub(p: port_t; b: burst_t; s: sub_t): boolean;
begin
  return b < issued[p] & !burst[p][b].done & s < plan[p][b].subs;
end;

function line_of(p: port_t; b: burst_t; s: sub_t): line_t;
begin
  return plan[p][b].line + s;
end;

function older(b1: burst_t; s1: sub_t; b2: burst_t; s2: sub_t): boolean;
begin
  return b1 < b2 | (b1 = b2 & s1 < s2);
end;

function unperformed(st: stage_t): boolean;
begin
  return st = WAITING | st = ALLOCATED | st = QUEUED | st = AW_REGISTER | st = CONTROLLER;
end;

function in_flight(st: stage_t): boolean;
begin
  return st = ALLOCATED | st = QUEUED | st = AW_REGISTER | st = CONTROLLER;
end;

function finished(p: port_t; b: burst_t): boolean;
begin
  return b < issued[p] & burst[p][b].done;
end;

-- oldest sub-request of one direction in a stage, in acceptance order
function find_stage(p: port_t; write: boolean; st: stage_t; var fb: burst_t; var fs: sub_t): boolean;
begin
  for b: burst_t do
    for s: sub_t do
      if has_sub(p, b, s) & plan[p][b].write = write & burst[p][b].sub[s].stage = st then
        fb := b;
        fs := s;
        return true;
      end;
    end;
  end;
  return false;
end;

-- oldest write beat in one place
function find_beat(p: port_t; bt: beat_t; var fb: burst_t; var fs: sub_t): boolean;
begin
  for b: burst_t do
    for s: sub_t do
      if has_sub(p, b, s) & plan[p][b].write & burst[p][b].sub[s].beat = bt then
        fb := b;
        fs := s;
        return true;
      end;
    end;
  end;
  return false;
end;

-- an older read of the same ID on the same line whose data is not back
function read_hazard(p: port_t; b: burst_t; s: sub_t): boolean;
begin
  for b2: burst_t do
    for s2: sub_t do
      if has_sub(p, b2, s2) & older(b2, s2, b, s) & !plan[p][b2].write
         & plan[p][b2].id = plan[p][b].id & line_of(p, b2, s2) = line_of(p, b, s)
         & in_flight(burst[p][b2].sub[s2].stage) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- an older write of the same port on the same line whose downstream B is not back
function write_hazard(p: port_t; b: burst_t; s: sub_t): boolean;
begin
  for b2: burst_t do
    for s2: sub_t do
      if has_sub(p, b2, s2) & older(b2, s2, b, s) & plan[p][b2].write
         & line_of(p, b2, s2) = line_of(p, b, s)
         & in_flight(burst[p][b2].sub[s2].stage) then
        return true;
      end;
    end;
  end;
  return false;
end;

function allocated_exists(p: port_t; write: boolean): boolean;
begin
  return exists b: burst_t do exists s: sub_t do
    has_sub(p, b, s) & plan[p][b].write = write & burst[p][b].sub[s].stage = ALLOCATED
  end end;
end;

function read_allocation_ok(p: port_t): boolean;
var b: burst_t;
var s: sub_t;
begin
  if allocated_exists(p, false) | !find_stage(p, false, WAITING, b, s) then
    return false;
  end;
  if FAULT != 2 & read_hazard(p, b, s) then
    return false;
  end;
  return exists k: slot_t do !slot_owner[p][k].valid end;
end;

function write_allocation_ok(p: port_t): boolean;
var b: burst_t;
var s: sub_t;
begin
  if allocated_exists(p, true) | !find_stage(p, true, WAITING, b, s) then
    return false;
  end;
  if FAULT != 3 & write_hazard(p, b, s) then
    return false;
  end;
  return exists k: tag_t do !tag_owner[p][k].valid end;
end;

function credits_ok(p: port_t; b: burst_t; s: sub_t): boolean;
var c: chan_t;
begin
  c := chan(line_of(p, b, s));
  if plan[p][b].write then
    return write_credit[p][c] > 0 & exists w: wslot_t do wslot_free[p][c][w] end;
  else
    return read_credit[p][c] > 0;
  end;
end;

function master_beat_ok(p: port_t): boolean;
var b: burst_t;
var s: sub_t;
begin
  if w_fill[p] = W_FIFO | !find_beat(p, AT_MASTER, b, s) then
    return false;
  end;
  return !plan[p][b].held | finished(p, plan[p][b].release);
end;

function port_beat_ok(p: port_t): boolean;
var b: burst_t;
var s: sub_t;
begin
  if !find_beat(p, AT_PORT, b, s) then
    return false;
  end;
  return !isundefined(burst[p][b].sub[s].wslot);
end;

function controller_write_ok(c: chan_t): boolean;
var p: port_t;
var b: burst_t;
var s: sub_t;
begin
  if !aw_register[c].valid then
    return false;
  end;
  p := aw_register[c].port;
  b := aw_register[c].burst;
  s := aw_register[c].sub;
  return wstore[c][p][burst[p][b].sub[s].wslot].valid;
end;

function all_done(): boolean;
begin
  return forall p: port_t do forall b: burst_t do
    !plan[p][b].present | finished(p, b)
  end end;
end;

procedure clear_ref(var r: ref_r);
begin
  r.valid := false;
  undefine r.burst;
  undefine r.sub;
end;

procedure set_ref(var r: ref_r; b: burst_t; s: sub_t);
begin
  r.valid := true;
  r.burst := b;
  r.sub := s;
end;

procedure clear_store(var d: store_r);
begin
  d.valid := false;
  undefine d.burst;
  undefine d.sub;
  undefine d.value;
end;

procedure retire_sub(var x: sub_r);
begin
  undefine x;
  x.stage := RELEASED;
end;

procedure retire_burst(p: port_t; b: burst_t);
begin
  undefine burst[p][b];
  burst[p][b].done := true;
end;

-- start

ruleset sc: scenario_t do
  startstate "reset"
  begin
    for p: port_t do
      for b: burst_t do
        undefine plan[p][b];
        plan[p][b].present := false;
        undefine burst[p][b];
      end;
    end;
    load_scenario(sc);
    for p: port_t do
      issued[p] := 0;
      for k: slot_t do
        clear_ref(slot_owner[p][k]);
      end;
      for k: tag_t do
        clear_ref(tag_owner[p][k]);
      end;
      for i: id_t do
        read_tail_valid[p][i] := false;
        undefine read_tail[p][i];
      end;
      for c: chan_t do
        read_credit[p][c] := QUEUE_CREDITS;
        write_credit[p][c] := QUEUE_CREDITS;
        for w: wslot_t do
          wslot_free[p][c][w] := true;
        end;
      end;
      w_fill[p] := 0;
      clear_ref(chosen[p]);
    end;
    for c: chan_t do
      for p: port_t do
        clear_ref(read_entry[c][p]);
        clear_ref(write_entry[c][p]);
        for w: wslot_t do
          clear_store(wstore[c][p][w]);
        end;
      end;
      aw_register[c].valid := false;
      undefine aw_register[c].port;
      undefine aw_register[c].burst;
      undefine aw_register[c].sub;
    end;
    for l: line_t do
      memory[l] := 0;
      for v: value_t do
        candidates[l][v] := (v = 0);
      end;
      writes_outstanding[l] := 0;
    end;
  end;
end;

-- masters

ruleset p: port_t do
  rule "master issues its next burst"
    issued[p] < BURSTS & plan[p][issued[p]].present
  ==>
  var b: burst_t;
  var l: line_t;
  begin
    b := issued[p];
    issued[p] := issued[p] + 1;
    burst[p][b].done := false;
    burst[p][b].has_bpred := false;
    for s: sub_t do
      if s < plan[p][b].subs then
        l := line_of(p, b, s);
        alias x: burst[p][b].sub[s] do
          x.stage := WAITING;
          if plan[p][b].write then
            x.beat := AT_MASTER;
            x.value := p * BURSTS + b + 1;
            for v: value_t do
              x.older_values[v] := candidates[l][v];
            end;
            writes_outstanding[l] := writes_outstanding[l] + 1;
          else
            x.beat := NO_BEAT;
            x.clean := (writes_outstanding[l] = 0);
          end;
        end;
      else
        burst[p][b].sub[s].stage := UNUSED;
      end;
    end;

    if plan[p][b].write then
      -- live reads of these lines can no longer be checked
      for q: port_t do
        for b2: burst_t do
          for s2: sub_t do
            if has_sub(q, b2, s2) & !plan[q][b2].write & burst[q][b2].sub[s2].stage != RELEASED then
              for s: sub_t do
                if s < plan[p][b].subs & line_of(q, b2, s2) = line_of(p, b, s) then
                  burst[q][b2].sub[s2].clean := false;
                end;
              end;
            end;
          end;
        end;
      end;

      for b2: burst_t do
        if b2 < b & !finished(p, b2) & plan[p][b2].write & plan[p][b2].id = plan[p][b].id then
          burst[p][b].has_bpred := true;
          burst[p][b].bpred := b2;
        end;
      end;
    end;
  end;

  -- W follows AW order, and a held burst keeps its data until its release read has returned
  rule "master sends a write beat"
    master_beat_ok(p)
  ==>
  var b: burst_t;
  var s: sub_t;
  begin
    if find_beat(p, AT_MASTER, b, s) then
      burst[p][b].sub[s].beat := AT_PORT;
      w_fill[p] := w_fill[p] + 1;
    end;
  end;
end;

-- port units

ruleset p: port_t do
  rule "port allocates a read slot"
    read_allocation_ok(p)
  ==>
  var b: burst_t;
  var s: sub_t;
  var i: id_t;
  var found: boolean;
  begin
    if find_stage(p, false, WAITING, b, s) then
      i := plan[p][b].id;
      found := false;
      for k: slot_t do
        if !found & !slot_owner[p][k].valid then
          found := true;
          set_ref(slot_owner[p][k], b, s);
          alias x: burst[p][b].sub[s] do
            x.stage := ALLOCATED;
            x.slot := k;
            x.has_pred := read_tail_valid[p][i];
            if x.has_pred then
              x.pred := read_tail[p][i];
            end;
          end;
          read_tail_valid[p][i] := true;
          read_tail[p][i] := k;
        end;
      end;
    end;
  end;

  rule "port allocates a write tag"
    write_allocation_ok(p)
  ==>
  var b: burst_t;
  var s: sub_t;
  var found: boolean;
  begin
    if find_stage(p, true, WAITING, b, s) then
      found := false;
      for k: tag_t do
        if !found & !tag_owner[p][k].valid then
          found := true;
          set_ref(tag_owner[p][k], b, s);
          burst[p][b].sub[s].stage := ALLOCATED;
          burst[p][b].sub[s].tag := k;
        end;
      end;
    end;
  end;
end;

-- header lanes never stall because every header holds a queue entry, so a header lands in the queue as it leaves
procedure send_header(p: port_t; b: burst_t; s: sub_t);
var c: chan_t;
var found: boolean;
begin
  c := chan(line_of(p, b, s));
  alias x: burst[p][b].sub[s] do
    if plan[p][b].write then
      write_credit[p][c] := write_credit[p][c] - 1;
      found := false;
      for w: wslot_t do
        if !found & wslot_free[p][c][w] then
          found := true;
          wslot_free[p][c][w] := false;
          x.wslot := w;
        end;
      end;
      assert !write_entry[c][p].valid "write header without a free queue entry";
      set_ref(write_entry[c][p], b, s);
    else
      read_credit[p][c] := read_credit[p][c] - 1;
      assert !read_entry[c][p].valid "read header without a free queue entry";
      set_ref(read_entry[c][p], b, s);
    end;
    x.stage := QUEUED;
  end;
end;

ruleset p: port_t; b: burst_t; s: sub_t do
  rule "port sends a header"
    FAULT != 1
    & has_sub(p, b, s) & burst[p][b].sub[s].stage = ALLOCATED & credits_ok(p, b, s)
  ==>
  begin
    send_header(p, b, s);
  end;

  rule "port chooses a header before its credits"
    FAULT = 1
    & has_sub(p, b, s) & burst[p][b].sub[s].stage = ALLOCATED & !chosen[p].valid
  ==>
  begin
    set_ref(chosen[p], b, s);
  end;

  rule "port sends the chosen header"
    FAULT = 1
    & chosen[p].valid & chosen[p].burst = b & chosen[p].sub = s & credits_ok(p, b, s)
  ==>
  begin
    send_header(p, b, s);
    clear_ref(chosen[p]);
  end;
end;

-- a beat leaves the port once its sub-request has a write slot, and lands in that slot
ruleset p: port_t do
  rule "port sends a write beat"
    port_beat_ok(p)
  ==>
  var b: burst_t;
  var s: sub_t;
  var c: chan_t;
  var w: wslot_t;
  begin
    if find_beat(p, AT_PORT, b, s) then
      c := chan(line_of(p, b, s));
      alias x: burst[p][b].sub[s] do
        w := x.wslot;
        assert !wstore[c][p][w].valid "write beat into a busy write slot";
        wstore[c][p][w].valid := true;
        wstore[c][p][w].burst := b;
        wstore[c][p][w].sub := s;
        wstore[c][p][w].value := x.value;
        x.beat := AT_EGRESS;
        w_fill[p] := w_fill[p] - 1;
      end;
    end;
  end;
end;

-- egresses

ruleset c: chan_t; p: port_t do
  rule "egress grants a read"
    read_entry[c][p].valid
  ==>
  begin
    burst[p][read_entry[c][p].burst].sub[read_entry[c][p].sub].stage := CONTROLLER;
    clear_ref(read_entry[c][p]);
    assert read_credit[p][c] < QUEUE_CREDITS "read entry credit returned twice";
    read_credit[p][c] := read_credit[p][c] + 1;
  end;

  rule "egress grants a write"
    write_entry[c][p].valid & !aw_register[c].valid
  ==>
  var b: burst_t;
  var s: sub_t;
  begin
    b := write_entry[c][p].burst;
    s := write_entry[c][p].sub;
    burst[p][b].sub[s].stage := AW_REGISTER;
    aw_register[c].valid := true;
    aw_register[c].port := p;
    aw_register[c].burst := b;
    aw_register[c].sub := s;
    clear_ref(write_entry[c][p]);
    assert write_credit[p][c] < QUEUE_CREDITS "write entry credit returned twice";
    write_credit[p][c] := write_credit[p][c] + 1;
    if FAULT = 4 then
      wslot_free[p][c][burst[p][b].sub[s].wslot] := true;
    end;
  end;
end;

-- controllers take AW only together with its W, and answer in any order

ruleset c: chan_t do
  rule "controller takes AW with W"
    controller_write_ok(c)
  ==>
  var p: port_t;
  var b: burst_t;
  var s: sub_t;
  var w: wslot_t;
  begin
    p := aw_register[c].port;
    b := aw_register[c].burst;
    s := aw_register[c].sub;
    w := burst[p][b].sub[s].wslot;
    assert wstore[c][p][w].burst = b & wstore[c][p][w].sub = s "W beat of another write";
    assert wstore[c][p][w].value = burst[p][b].sub[s].value "W data corrupted";
    alias x: burst[p][b].sub[s] do
      x.stage := CONTROLLER;
      x.beat := CONSUMED;
      undefine x.wslot;
    end;
    clear_store(wstore[c][p][w]);
    if FAULT != 4 then
      assert !wslot_free[p][c][w] "write slot returned twice";
      wslot_free[p][c][w] := true;
    end;
    aw_register[c].valid := false;
    undefine aw_register[c].port;
    undefine aw_register[c].burst;
    undefine aw_register[c].sub;
  end;
end;

-- response lanes are point to point and end in reserved storage, so a response lands in the reorder unit at once
ruleset p: port_t; b: burst_t; s: sub_t do
  rule "controller returns read data"
    has_sub(p, b, s) & !plan[p][b].write & burst[p][b].sub[s].stage = CONTROLLER
  ==>
  var l: line_t;
  begin
    l := line_of(p, b, s);
    for b2: burst_t do
      for s2: sub_t do
        if has_sub(p, b2, s2) & older(b2, s2, b, s) & !plan[p][b2].write
           & plan[p][b2].id = plan[p][b].id & line_of(p, b2, s2) = l then
          assert !unperformed(burst[p][b2].sub[s2].stage) "read passed an older read of the same ID and line";
        end;
      end;
    end;
    alias x: burst[p][b].sub[s] do
      assert slot_owner[p][x.slot].valid & slot_owner[p][x.slot].burst = b & slot_owner[p][x.slot].sub = s
        "read data for a slot that another read holds";
      x.value := memory[l];
      x.stage := RETURNED;
    end;
  end;

  rule "controller returns a write response"
    has_sub(p, b, s) & plan[p][b].write & burst[p][b].sub[s].stage = CONTROLLER
  ==>
  var l: line_t;
  begin
    l := line_of(p, b, s);
    for b2: burst_t do
      for s2: sub_t do
        if has_sub(p, b2, s2) & older(b2, s2, b, s) & plan[p][b2].write & line_of(p, b2, s2) = l then
          assert !unperformed(burst[p][b2].sub[s2].stage) "write passed an older write of the same port and line";
        end;
      end;
    end;
    alias x: burst[p][b].sub[s] do
      assert tag_owner[p][x.tag].valid & tag_owner[p][x.tag].burst = b & tag_owner[p][x.tag].sub = s
        "write response for a tag that another write holds";
      if FAULT != 5 then
        memory[l] := x.value;
      end;
      x.stage := RETURNED;
    end;
  end;
end;

-- reorder units

-- a slot goes out once its data is in and the slot before it of the same ID has gone
ruleset p: port_t; k: slot_t do
  rule "reorder releases read data"
    slot_owner[p][k].valid
    & burst[p][slot_owner[p][k].burst].sub[slot_owner[p][k].sub].stage = RETURNED
    & (FAULT = 6 | !burst[p][slot_owner[p][k].burst].sub[slot_owner[p][k].sub].has_pred)
  ==>
  var b: burst_t;
  var s: sub_t;
  var i: id_t;
  var l: line_t;
  var complete: boolean;
  begin
    b := slot_owner[p][k].burst;
    s := slot_owner[p][k].sub;
    i := plan[p][b].id;
    l := line_of(p, b, s);

    -- R order per ID
    for b2: burst_t do
      for s2: sub_t do
        if has_sub(p, b2, s2) & older(b2, s2, b, s) & !plan[p][b2].write & plan[p][b2].id = i then
          assert burst[p][b2].sub[s2].stage = RELEASED "R out of AR order for one ID";
        end;
      end;
    end;

    -- data
    if burst[p][b].sub[s].clean then
      assert candidates[l][burst[p][b].sub[s].value] "read returned a value that no completed write left";
    end;

    for k2: slot_t do
      if slot_owner[p][k2].valid then
        alias y: burst[p][slot_owner[p][k2].burst].sub[slot_owner[p][k2].sub] do
          if y.has_pred then
            if y.pred = k then
              y.has_pred := false;
              undefine y.pred;
            end;
          end;
        end;
      end;
    end;
    if read_tail_valid[p][i] & read_tail[p][i] = k then
      read_tail_valid[p][i] := false;
      undefine read_tail[p][i];
    end;
    clear_ref(slot_owner[p][k]);
    retire_sub(burst[p][b].sub[s]);

    complete := true;
    for s2: sub_t do
      if has_sub(p, b, s2) & burst[p][b].sub[s2].stage != RELEASED then
        complete := false;
      end;
    end;
    if complete then
      retire_burst(p, b);
    end;
  end;
end;

-- one B per burst once every sub-request has its response, in AW order per ID
ruleset p: port_t; b: burst_t do
  rule "reorder releases a write response"
    b < issued[p] & !burst[p][b].done & plan[p][b].write & (FAULT = 7 | !burst[p][b].has_bpred)
    & forall s: sub_t do !has_sub(p, b, s) | burst[p][b].sub[s].stage = RETURNED end
  ==>
  var l: line_t;
  begin
    for b2: burst_t do
      if b2 < b & b2 < issued[p] & !burst[p][b2].done & plan[p][b2].write then
        assert plan[p][b2].id != plan[p][b].id "B out of AW order for one ID";
      end;
    end;

    -- the writes seen complete when this one started are older than it
    for s: sub_t do
      if has_sub(p, b, s) then
        l := line_of(p, b, s);
        alias x: burst[p][b].sub[s] do
          for v: value_t do
            if x.older_values[v] then
              candidates[l][v] := false;
            end;
          end;
          candidates[l][x.value] := true;
          writes_outstanding[l] := writes_outstanding[l] - 1;
          clear_ref(tag_owner[p][x.tag]);
        end;
      end;
    end;

    for b2: burst_t do
      if b2 != b & b2 < issued[p] & !burst[p][b2].done then
        if plan[p][b2].write then
          if burst[p][b2].has_bpred then
            if burst[p][b2].bpred = b then
              burst[p][b2].has_bpred := false;
              undefine burst[p][b2].bpred;
            end;
          end;
        end;
      end;
    end;
    retire_burst(p, b);
  end;
end;

rule "all transactions complete"
  all_done()
==>
begin
end;

liveness "every transaction can complete" all_done();
