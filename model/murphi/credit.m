-- Credit pipeline of the bundle former, cycle by cycle

-- Scale: four queues in two lanes (queue q is lane q / 2, half q % 2), debit
-- queues of two slots in lane 0 and one in lane 1, pick groups of two queues
-- (one group a lane), bundle sizes 1 and 2. Balances count 64-byte units and
-- saturate at BALANCE_MAX. Every rule is one clock edge of the whole unit.
-- A run has at most GRANT_BUDGET grants and CHANGE_BUDGET size changes.

-- Each flaw removes one rule of the design, and the model must then fail:
-- flaw 1 fails "balance differs from the sum of its grants and debits"
-- flaw 2 fails "queue picked while a debit of it is owed"
-- flaw 3 fails "a queue with a debit owed is pending or in the pick register"
-- flaw 4 fails "an eligible queue covers one bundle"
-- flaw 5 fails "deadlock"
-- flaw 6 fails "debit queue overflow"
-- flaw 7 fails "at most one pick in flight per queue"
-- Flaw 1 drops forwarding from the pass 3 cycles ahead, 2 the pick register
-- mask at level 2, 3 moves the pending clear from the write to the issue of
-- the debit pass, 4 keeps eligible bits on a size change, 5 drops the sweep,
-- 6 leaves the pick register out of the lane's room, and 7 leaves a debit in
-- its slot after a grant's pass took it.

const
  QUEUES: 4;
  LANES: 2;
  SLOTS: 2;
  BALANCE_MAX: 2;
  GRANT_MAX: 1;
  MERGE_MAX: 2;
  SIZE_MAX: 2;
  LEDGER_MAX: 8;
  GRANT_BUDGET: 4;
  CHANGE_BUDGET: 1;
  FLAW: 0;

type
  queue_t: 0..QUEUES - 1;
  lane_t: 0..LANES - 1;
  half_t: 0..1;
  slot_t: 0..SLOTS - 1;
  balance_t: 0..BALANCE_MAX;
  amount_t: 0..GRANT_MAX * MERGE_MAX;
  size_t: 1..SIZE_MAX;
  debit_t: 0..SIZE_MAX;
  delta_t: -SIZE_MAX..GRANT_MAX * MERGE_MAX;
  count_t: 1..MERGE_MAX;
  source_t: 0..3;
  ledger_t: 0..LEDGER_MAX;

  grant_reg_t: record
    valid: boolean;
    queue: queue_t;
    amount: 1..GRANT_MAX;
  end;

  merge_reg_t: record
    valid: boolean;
    queue: queue_t;
    amount: amount_t;
    count: count_t;
  end;

  -- one pass in stages I, R, B (expected is the checker's own value)
  pass_t: record
    valid: boolean;
    half: half_t;
    delta: delta_t;
    debit: debit_t;
    data: balance_t;
    source: source_t;
    expected: balance_t;
  end;

  result_t: record
    valid: boolean;
    half: half_t;
    balance: balance_t;
    debit: boolean;
    saturated: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    half: half_t;
    size: size_t;
  end;

  lane_state_t: record
    slot: array [slot_t] of slot_entry_t;
    next_slot: slot_t;
    sweep_active: boolean;
    sweep_half: half_t;
    stage_i: pass_t;
    stage_r: pass_t;
    stage_b: pass_t;
    stage_w: result_t;
    stage_w2: result_t;
    stage_w3: result_t;
    word: array [half_t] of balance_t;
  end;

  pick_reg_t: record
    valid: boolean;
    queue: queue_t;
    size: size_t;
  end;

var
  grant_reg: grant_reg_t;
  merge_reg: merge_reg_t;
  lane: array [lane_t] of lane_state_t;
  eligible: array [queue_t] of boolean;
  pending: array [queue_t] of boolean;
  size_reg: size_t;

  level1_valid: boolean;
  level1_group: lane_t;
  group_pointer: lane_t;
  queue_pointer: array [lane_t] of half_t;
  pick_reg: pick_reg_t;

  -- checker state
  issued: array [queue_t] of balance_t;
  ledger: array [queue_t] of ledger_t;
  saturated: array [queue_t] of boolean;
  grants_left: 0..GRANT_BUDGET;
  changes_left: 0..CHANGE_BUDGET;

function lane_of(q: queue_t): lane_t;
begin
  return q / 2;
end;

function half_of(q: queue_t): half_t;
begin
  return q % 2;
end;

function queue_of(l: lane_t; h: half_t): queue_t;
begin
  return l * 2 + h;
end;

-- lane 0 has two debit slots, lane 1 one, so that lane 1's two queues contend
function lane_slots(l: lane_t): 1..SLOTS;
begin
  if l = 0 then
    return SLOTS;
  end;
  return 1;
end;

function slots_used(l: lane_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if lane[l].slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- room for one more pick, counting the one in the pick register
function lane_room(l: lane_t): boolean;
var n: 0..SLOTS + 1;
begin
  n := slots_used(l);
  if pick_reg.valid & FLAW != 6 then
    if lane_of(pick_reg.queue) = l then
      n := n + 1;
    end;
  end;
  return n < lane_slots(l);
end;

function candidate(q: queue_t): boolean;
begin
  return eligible[q] & !pending[q] & lane_room(lane_of(q));
end;

-- debits owed by queue q: pick register, debit queue, passes in flight
function owed(q: queue_t): 0..8;
var n: 0..8;
var l: lane_t;
var h: half_t;
begin
  n := 0;
  l := lane_of(q);
  h := half_of(q);
  if pick_reg.valid then
    if pick_reg.queue = q then
      n := n + 1;
    end;
  end;
  for s: slot_t do
    if lane[l].slot[s].valid then
      if lane[l].slot[s].half = h then
        n := n + 1;
      end;
    end;
  end;
  if lane[l].stage_i.valid then
    if lane[l].stage_i.half = h & lane[l].stage_i.debit > 0 then
      n := n + 1;
    end;
  end;
  if lane[l].stage_r.valid then
    if lane[l].stage_r.half = h & lane[l].stage_r.debit > 0 then
      n := n + 1;
    end;
  end;
  if lane[l].stage_b.valid then
    if lane[l].stage_b.half = h & lane[l].stage_b.debit > 0 then
      n := n + 1;
    end;
  end;
  if lane[l].stage_w.valid then
    if lane[l].stage_w.half = h & lane[l].stage_w.debit then
      n := n + 1;
    end;
  end;
  return n;
end;

-- nothing of queue q is in flight
function quiet(q: queue_t): boolean;
var l: lane_t;
var h: half_t;
begin
  l := lane_of(q);
  h := half_of(q);
  if grant_reg.valid then
    if grant_reg.queue = q then
      return false;
    end;
  end;
  if merge_reg.valid then
    if merge_reg.queue = q then
      return false;
    end;
  end;
  if owed(q) > 0 then
    return false;
  end;
  if lane[l].stage_i.valid then
    if lane[l].stage_i.half = h then
      return false;
    end;
  end;
  if lane[l].stage_r.valid then
    if lane[l].stage_r.half = h then
      return false;
    end;
  end;
  if lane[l].stage_b.valid then
    if lane[l].stage_b.half = h then
      return false;
    end;
  end;
  if lane[l].stage_w.valid then
    if lane[l].stage_w.half = h then
      return false;
    end;
  end;
  return true;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

-- start a pass in stage I and give it the checker's expected result
procedure start_pass(var p: pass_t; q: queue_t; amount: amount_t; debit: debit_t);
var sum: -SIZE_MAX..BALANCE_MAX + GRANT_MAX * MERGE_MAX;
begin
  undefine p;
  p.valid := true;
  p.half := half_of(q);
  p.delta := amount - debit;
  p.debit := debit;
  sum := issued[q] + amount - debit;
  assert sum >= 0 "debit issued against credit that the queue does not have";
  if sum > BALANCE_MAX then
    issued[q] := BALANCE_MAX;
  else
    issued[q] := sum;
  end;
  p.expected := issued[q];
end;

procedure cycle(grant_valid: boolean; grant_queue: queue_t; grant_amount: amount_t;
                cfg_size: size_t; pick_allowed: boolean);
var
  next_lane: array [lane_t] of lane_state_t;
  next_grant: grant_reg_t;
  next_merge: merge_reg_t;
  next_eligible: array [queue_t] of boolean;
  next_pending: array [queue_t] of boolean;
  next_level1_valid: boolean;
  next_level1_group: lane_t;
  next_group_pointer: lane_t;
  next_queue_pointer: array [lane_t] of half_t;
  next_pick: pick_reg_t;
  change: boolean;
  absorb: boolean;
  merge_issue: boolean;
  found: boolean;
  g: lane_t;
  h: half_t;
  q: queue_t;
  s: slot_t;
  p: pass_t;
  w: result_t;
  old: balance_t;
  sum: -SIZE_MAX..BALANCE_MAX + GRANT_MAX * MERGE_MAX;
begin
  next_lane := lane;
  next_eligible := eligible;
  next_pending := pending;
  next_group_pointer := group_pointer;
  next_queue_pointer := queue_pointer;
  change := cfg_size != size_reg;

  -- level 1: group pick by round robin after the group pointer
  next_level1_valid := false;
  undefine next_level1_group;
  if pick_allowed then
    for k: 1..LANES do
      g := (group_pointer + k) % LANES;
      if !next_level1_valid then
        for hh: half_t do
          if candidate(queue_of(g, hh)) then
            next_level1_valid := true;
            next_level1_group := g;
          end;
        end;
      end;
    end;
    if next_level1_valid then
      next_group_pointer := next_level1_group;
    end;
  end;

  -- level 2: queue pick inside the group, masking the pick register
  undefine next_pick;
  next_pick.valid := false;
  if level1_valid then
    found := false;
    for k: 1..2 do
      h := (queue_pointer[level1_group] + k) % 2;
      q := queue_of(level1_group, h);
      if !found & candidate(q) then
        if !(pick_reg.valid & pick_reg.queue = q) | FLAW = 2 then
          found := true;
          next_pick.valid := true;
          next_pick.queue := q;
          next_pick.size := size_reg;
          next_queue_pointer[level1_group] := h;
        end;
      end;
    end;
    if found then
      q := next_pick.queue;
      assert owed(q) = 0 "queue picked while a debit of it is owed";
      assert !saturated[q] -> ledger[q] >= size_reg "pick without granted credit";
      if !saturated[q] then
        ledger[q] := ledger[q] - size_reg;
      end;
    end;
  end;

  -- pick register: enter the debit queue of its lane, mark pending
  if pick_reg.valid then
    g := lane_of(pick_reg.queue);
    found := false;
    for k: slot_t do
      if !found & k < lane_slots(g) & !lane[g].slot[k].valid then
        found := true;
        next_lane[g].slot[k].valid := true;
        next_lane[g].slot[k].half := half_of(pick_reg.queue);
        next_lane[g].slot[k].size := pick_reg.size;
      end;
    end;
    assert found "debit queue overflow";
  end;

  -- grant register
  undefine next_grant;
  next_grant.valid := grant_valid;
  if grant_valid then
    next_grant.queue := grant_queue;
    next_grant.amount := grant_amount;
    if !saturated[grant_queue] then
      if ledger[grant_queue] + grant_amount > LEDGER_MAX then
        saturated[grant_queue] := true;
        undefine ledger[grant_queue];
      else
        ledger[grant_queue] := ledger[grant_queue] + grant_amount;
      end;
    end;
  end;

  -- merge register: absorb the next grant to the same queue
  absorb := false;
  if merge_reg.valid & grant_reg.valid then
    if merge_reg.queue = grant_reg.queue & merge_reg.count < MERGE_MAX then
      absorb := true;
    end;
  end;
  merge_issue := merge_reg.valid & !absorb;
  undefine next_merge;
  if absorb then
    next_merge := merge_reg;
    next_merge.amount := merge_reg.amount + grant_reg.amount;
    next_merge.count := merge_reg.count + 1;
  else
    next_merge.valid := grant_reg.valid;
    if grant_reg.valid then
      next_merge.queue := grant_reg.queue;
      next_merge.amount := grant_reg.amount;
      next_merge.count := 1;
    end;
  end;

  for l: lane_t do
    -- issue: grant pass, else a debit, else a sweep pass
    clear_pass(p);
    if merge_issue & lane_of(merge_reg.queue) = l then
      q := merge_reg.queue;
      found := false;
      for k: slot_t do
        if !found & lane[l].slot[k].valid then
          if lane[l].slot[k].half = half_of(q) then
            found := true;
            if FLAW != 7 then
              next_lane[l].slot[k].valid := false;
              undefine next_lane[l].slot[k].half;
              undefine next_lane[l].slot[k].size;
            end;
            if FLAW = 3 then
              next_pending[q] := false;
            end;
            start_pass(p, q, merge_reg.amount, lane[l].slot[k].size);
          end;
        end;
      end;
      if !found then
        start_pass(p, q, merge_reg.amount, 0);
      end;
    else
      found := false;
      for k: 0..SLOTS - 1 do
        s := (lane[l].next_slot + k) % lane_slots(l);
        if !found & lane[l].slot[s].valid then
          found := true;
          next_lane[l].slot[s].valid := false;
          undefine next_lane[l].slot[s].half;
          undefine next_lane[l].slot[s].size;
          next_lane[l].next_slot := (s + 1) % lane_slots(l);
          if FLAW = 3 then
            next_pending[queue_of(l, lane[l].slot[s].half)] := false;
          end;
          start_pass(p, queue_of(l, lane[l].slot[s].half), 0, lane[l].slot[s].size);
        end;
      end;
      if !found & lane[l].sweep_active then
        start_pass(p, queue_of(l, lane[l].sweep_half), 0, 0);
        if lane[l].sweep_half = 1 then
          next_lane[l].sweep_active := false;
          undefine next_lane[l].sweep_half;
        else
          next_lane[l].sweep_half := lane[l].sweep_half + 1;
        end;
      end;
    end;
    next_lane[l].stage_i := p;

    -- stage I to R: the array read returns the old word on a same-cycle write
    p := lane[l].stage_i;
    if p.valid then
      p.data := lane[l].word[p.half];
    end;
    next_lane[l].stage_r := p;

    -- stage R to B: forwarding select from the three passes ahead, newest first
    p := lane[l].stage_r;
    if p.valid then
      p.source := 0;
      if lane[l].stage_w2.valid & FLAW != 1 then
        if lane[l].stage_w2.half = p.half then
          p.source := 3;
        end;
      end;
      if lane[l].stage_w.valid then
        if lane[l].stage_w.half = p.half then
          p.source := 2;
        end;
      end;
      if lane[l].stage_b.valid then
        if lane[l].stage_b.half = p.half then
          p.source := 1;
        end;
      end;
    end;
    next_lane[l].stage_b := p;

    -- stage B to W: forward, add, saturate
    p := lane[l].stage_b;
    clear_result(w);
    if p.valid then
      switch p.source
        case 0: old := p.data;
        case 1: old := lane[l].stage_w.balance;
        case 2: old := lane[l].stage_w2.balance;
        case 3: old := lane[l].stage_w3.balance;
      end;
      sum := old + p.delta;
      assert sum >= 0 "debit takes a balance below zero";
      w.valid := true;
      w.half := p.half;
      w.debit := p.debit > 0;
      w.saturated := sum > BALANCE_MAX;
      if sum > BALANCE_MAX then
        w.balance := BALANCE_MAX;
      else
        w.balance := sum;
      end;
      assert w.balance = p.expected "balance differs from the sum of its grants and debits";
    end;
    next_lane[l].stage_w := w;

    -- stage W: write the half, update eligible and pending
    w := lane[l].stage_w;
    if w.valid then
      q := queue_of(l, w.half);
      next_lane[l].word[w.half] := w.balance;
      next_eligible[q] := w.balance >= size_reg;
      if w.debit & FLAW != 3 then
        next_pending[q] := false;
      end;
      if w.saturated then
        saturated[q] := true;
        undefine ledger[q];
      end;
    end;
    next_lane[l].stage_w2 := lane[l].stage_w;
    next_lane[l].stage_w3 := lane[l].stage_w2;
    if !next_lane[l].stage_w3.valid then
      clear_result(next_lane[l].stage_w3);
    end;
  end;

  -- pending is set by the pick register after any clear
  if pick_reg.valid then
    next_pending[pick_reg.queue] := true;
  end;

  -- bundle size change: clear every eligible bit, restart the sweep
  if grant_valid then
    grants_left := grants_left - 1;
  end;
  if change then
    changes_left := changes_left - 1;
    if FLAW != 4 then
      for k: queue_t do
        next_eligible[k] := false;
      end;
    end;
    if FLAW != 5 then
      for l: lane_t do
        next_lane[l].sweep_active := true;
        next_lane[l].sweep_half := 0;
      end;
    end;
  end;

  grant_reg := next_grant;
  merge_reg := next_merge;
  lane := next_lane;
  eligible := next_eligible;
  pending := next_pending;
  size_reg := cfg_size;
  level1_valid := next_level1_valid;
  if next_level1_valid then
    level1_group := next_level1_group;
  else
    undefine level1_group;
  end;
  group_pointer := next_group_pointer;
  queue_pointer := next_queue_pointer;
  pick_reg := next_pick;
end;

procedure initialize(start_size: size_t);
begin
  undefine grant_reg;
  grant_reg.valid := false;
  undefine merge_reg;
  merge_reg.valid := false;
  for l: lane_t do
    for s: slot_t do
      undefine lane[l].slot[s];
      lane[l].slot[s].valid := false;
    end;
    lane[l].next_slot := 0;
    lane[l].sweep_active := false;
    undefine lane[l].sweep_half;
    clear_pass(lane[l].stage_i);
    clear_pass(lane[l].stage_r);
    clear_pass(lane[l].stage_b);
    clear_result(lane[l].stage_w);
    clear_result(lane[l].stage_w2);
    clear_result(lane[l].stage_w3);
    for h: half_t do
      lane[l].word[h] := 0;
    end;
  end;
  for q: queue_t do
    eligible[q] := false;
    pending[q] := false;
    issued[q] := 0;
    ledger[q] := 0;
    saturated[q] := false;
  end;
  size_reg := start_size;
  level1_valid := false;
  undefine level1_group;
  group_pointer := 0;
  for l: lane_t do
    queue_pointer[l] := 1;
  end;
  undefine pick_reg;
  pick_reg.valid := false;
  grants_left := GRANT_BUDGET;
  changes_left := CHANGE_BUDGET;
end;

-- nothing left to do: every stage, debit queue and sweep is empty, and no
-- balance covers a bundle
function idle(): boolean;
begin
  if grant_reg.valid | merge_reg.valid | level1_valid | pick_reg.valid then
    return false;
  end;
  for l: lane_t do
    if lane[l].sweep_active then
      return false;
    end;
    if lane[l].stage_i.valid | lane[l].stage_r.valid | lane[l].stage_b.valid then
      return false;
    end;
    if lane[l].stage_w.valid | lane[l].stage_w2.valid | lane[l].stage_w3.valid then
      return false;
    end;
    if slots_used(l) > 0 then
      return false;
    end;
  end;
  for q: queue_t do
    if pending[q] | candidate(q) then
      return false;
    end;
    if lane[lane_of(q)].word[half_of(q)] >= size_reg then
      return false;
    end;
  end;
  return true;
end;

ruleset start_size: size_t do
  startstate
  begin
    initialize(start_size);
  end;
end;

-- one clock edge: any grant or none, any bundle size, bundle former ready or not
ruleset gq: queue_t; ga: 1..GRANT_MAX; cfg: size_t; allowed: boolean do
  rule "grant" grants_left > 0 & (cfg = size_reg | changes_left > 0) ==>
  begin
    cycle(true, gq, ga, cfg, allowed);
  end;
end;

ruleset cfg: size_t; allowed: boolean do
  rule "no grant" cfg = size_reg | changes_left > 0 ==>
  begin
    cycle(false, 0, 0, cfg, allowed);
  end;
end;

-- Start again once the budgets are spent and the unit is idle. A state with
-- work left from which no other state follows is reported as a deadlock.
ruleset start_size: size_t do
  rule "restart" grants_left = 0 & changes_left = 0 & idle() ==>
  begin
    initialize(start_size);
  end;
end;

invariant "at most one pick in flight per queue"
  forall q: queue_t do owed(q) <= 1 end;

invariant "a queue with a debit owed is pending or in the pick register"
  forall q: queue_t do
    owed(q) = 1 -> (pending[q] | (pick_reg.valid & pick_reg.queue = q))
  end;

invariant "credit is conserved"
  forall q: queue_t do
    (quiet(q) & !saturated[q]) -> lane[lane_of(q)].word[half_of(q)] = ledger[q]
  end;

invariant "an eligible queue covers one bundle"
  forall q: queue_t do
    (eligible[q] & !pending[q]) -> issued[q] >= size_reg
  end;
