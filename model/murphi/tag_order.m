-- Tag order through the channel partitions

const
  NSLOT: 4;
  NCHAN: 2;
  NBANK: 2;
  -- Two beats stand in for the four of a read.
  NBEAT: 2;
  TAG_DEPTH: 2;
  CMD_DEPTH: 2;
  RET_DEPTH: 4;
  CTRL_DEPTH: 2;
  RESETS: 1;

-- Known-bad rules, each of which run.sh expects to fail:
-- flaw 1 fails "beat with an empty tag FIFO"
-- flaw 2 fails "deadlock"
-- flaw 3 fails "beat with an empty tag FIFO"
-- flaw 4 fails "beat with an empty tag FIFO"
-- flaw 5 fails "command FIFO read of an empty entry"
-- flaw 6 fails "beat out of order"
-- flaw 7 fails "return FIFO read of an empty entry"
  FLAW: 0;

type
  slot_t: 0..NSLOT-1;
  chan_t: scalarset(NCHAN);
  bank_t: scalarset(NBANK);
  beat_t: 0..NBEAT-1;
  cmd_ptr_t: 0..2*CMD_DEPTH-1;
  ret_ptr_t: 0..2*RET_DEPTH-1;
  beats_t: 0..NBEAT*CTRL_DEPTH;

  -- The live bit is a ghost, cleared when the slot is dropped or cleared by
  -- brst_n, so that a stale beat differs from one of the slot's new read.
  command_t: record
    slot: slot_t;
    live: boolean;
  end;

  beat_msg_t: record
    slot: slot_t;
    beat: beat_t;
    live: boolean;
  end;

  slot_state_t: enum { FREE, WAITING, DONE, DROPPED };
  bclk_state_t: enum { B_UP, B_WAIT_ACK, B_DOWN };
  cclk_state_t: enum { C_UP, C_BRST, C_DOWN };

  chan_rec_t: record
    -- bclk side
    bank_queue: array [bank_t] of slot_t;
    tags: array [0..TAG_DEPTH-1] of slot_t;
    tag_count: 0..TAG_DEPTH;
    beat_count: beat_t;
    bstate: bclk_state_t;
    crst_seen: boolean;
    crst_event: boolean;
    cmd_wptr: cmd_ptr_t;
    ret_rptr: ret_ptr_t;

    -- FIFO storage
    cmd_fifo: array [0..CMD_DEPTH-1] of command_t;
    ret_fifo: array [0..RET_DEPTH-1] of beat_msg_t;

    -- cclk side and controller
    cmd_rptr: cmd_ptr_t;
    ret_wptr: ret_ptr_t;
    port: command_t;
    ctrl: array [0..CTRL_DEPTH-1] of command_t;
    ctrl_count: 0..CTRL_DEPTH;
    ctrl_beat: beat_t;
    outstanding: beats_t;
    discard: beats_t;
    cstate: cclk_state_t;
    reset_done: boolean;
    crst_asserted: boolean;
  end;

var
  chan: array [chan_t] of chan_rec_t;
  slot_state: array [slot_t] of slot_state_t;
  slot_beats: array [slot_t] of 0..NBEAT;
  rob_head: slot_t;
  rob_tail: slot_t;
  resets_left: 0..RESETS;

-- FIFO levels as each side computes them

function cmd_level(c: chan_t): cmd_ptr_t;
begin
  return (chan[c].cmd_wptr + 2*CMD_DEPTH - chan[c].cmd_rptr) % (2*CMD_DEPTH);
end;

function ret_level(c: chan_t): ret_ptr_t;
begin
  return (chan[c].ret_wptr + 2*RET_DEPTH - chan[c].ret_rptr) % (2*RET_DEPTH);
end;

-- Ghost bookkeeping

procedure orphan_slot(s: slot_t);
begin
  for c: chan_t do
    for i := 0 to CMD_DEPTH-1 do
      if !isundefined(chan[c].cmd_fifo[i].slot) then
        if chan[c].cmd_fifo[i].slot = s then
          chan[c].cmd_fifo[i].live := false;
        end;
      end;
    end;
    for i := 0 to RET_DEPTH-1 do
      if !isundefined(chan[c].ret_fifo[i].slot) then
        if chan[c].ret_fifo[i].slot = s then
          chan[c].ret_fifo[i].live := false;
        end;
      end;
    end;
    for i := 0 to CTRL_DEPTH-1 do
      if !isundefined(chan[c].ctrl[i].slot) then
        if chan[c].ctrl[i].slot = s then
          chan[c].ctrl[i].live := false;
        end;
      end;
    end;
    if !isundefined(chan[c].port.slot) then
      if chan[c].port.slot = s then
        chan[c].port.live := false;
      end;
    end;
  end;
end;

procedure orphan_all();
begin
  for s: slot_t do
    orphan_slot(s);
  end;
end;

-- FIFO realignment

-- Put the read pointers back to 0 while both sides are up. Every behaviour
-- of the correct design is the same under a rotation of both pointers and
-- the storage, because neither side touches a FIFO between its own reset
-- and the other's. The flaw variants keep the rotation, since some of them
-- let one side reset alone.
procedure realign(c: chan_t);
var
  cmd_copy: array [0..CMD_DEPTH-1] of command_t;
  ret_copy: array [0..RET_DEPTH-1] of beat_msg_t;
  shift: ret_ptr_t;
begin
  alias ch: chan[c] do
    if FLAW = 0 &
       ch.bstate = B_UP & !ch.crst_seen & !ch.crst_event &
       ch.cstate = C_UP & !ch.crst_asserted then

      -- rotate the command FIFO
      shift := ch.cmd_rptr;
      if shift != 0 then
        undefine cmd_copy;
        for i := 0 to CMD_DEPTH-1 do
          if !isundefined(ch.cmd_fifo[(i + shift) % CMD_DEPTH].slot) then
            cmd_copy[i] := ch.cmd_fifo[(i + shift) % CMD_DEPTH];
          end;
        end;
        for i := 0 to CMD_DEPTH-1 do
          if isundefined(cmd_copy[i].slot) then
            undefine ch.cmd_fifo[i];
          else
            ch.cmd_fifo[i] := cmd_copy[i];
          end;
        end;
        ch.cmd_wptr := (ch.cmd_wptr + 2*CMD_DEPTH - shift) % (2*CMD_DEPTH);
        ch.cmd_rptr := 0;
      end;

      -- rotate the return FIFO
      shift := ch.ret_rptr;
      if shift != 0 then
        undefine ret_copy;
        for i := 0 to RET_DEPTH-1 do
          if !isundefined(ch.ret_fifo[(i + shift) % RET_DEPTH].slot) then
            ret_copy[i] := ch.ret_fifo[(i + shift) % RET_DEPTH];
          end;
        end;
        for i := 0 to RET_DEPTH-1 do
          if isundefined(ret_copy[i].slot) then
            undefine ch.ret_fifo[i];
          else
            ch.ret_fifo[i] := ret_copy[i];
          end;
        end;
        ch.ret_wptr := (ch.ret_wptr + 2*RET_DEPTH - shift) % (2*RET_DEPTH);
        ch.ret_rptr := 0;
      end;
    end;
  end;
end;

-- ROB write and drop

procedure rob_drop(s: slot_t);
begin
  assert slot_state[s] = WAITING "drop of a slot that is not waiting";
  slot_state[s] := DROPPED;
  slot_beats[s] := 0;
  orphan_slot(s);
end;

procedure rob_write(t: slot_t; b: beat_t; m: beat_msg_t);
begin
  assert slot_state[t] = WAITING "beat for a slot that is not waiting";
  assert m.live "stale beat labelled with a live tag";
  assert m.slot = t "beat of another read";
  assert m.beat = b & slot_beats[t] = b "beat out of order";
  slot_beats[t] := slot_beats[t] + 1;
  if slot_beats[t] = NBEAT then
    slot_state[t] := DONE;
  end;
end;

-- Channel reset, cclk side

procedure cclk_clear(c: chan_t);
begin
  alias ch: chan[c] do
    undefine ch.port;
    if FLAW != 4 then
      undefine ch.ctrl;
      ch.ctrl_count := 0;
      ch.ctrl_beat := 0;
    end;
    ch.outstanding := 0;
    ch.discard := 0;
    ch.cmd_rptr := 0;
    ch.ret_wptr := 0;
    ch.reset_done := false;
    ch.cstate := C_DOWN;
  end;
end;

startstate "reset"
begin
  for c: chan_t do
    alias ch: chan[c] do
      undefine ch.bank_queue;
      undefine ch.tags;
      ch.tag_count := 0;
      ch.beat_count := 0;
      ch.bstate := B_UP;
      ch.crst_seen := false;
      ch.crst_event := false;
      ch.cmd_wptr := 0;
      ch.ret_rptr := 0;
      undefine ch.cmd_fifo;
      undefine ch.ret_fifo;
      ch.cmd_rptr := 0;
      ch.ret_wptr := 0;
      undefine ch.port;
      undefine ch.ctrl;
      ch.ctrl_count := 0;
      ch.ctrl_beat := 0;
      ch.outstanding := 0;
      ch.discard := 0;
      ch.cstate := C_UP;
      ch.reset_done := false;
      ch.crst_asserted := false;
    end;
  end;
  for s: slot_t do
    slot_state[s] := FREE;
    slot_beats[s] := 0;
  end;
  rob_head := 0;
  rob_tail := 0;
  resets_left := RESETS;
end;

-- Issue and dispatch

ruleset c: chan_t; k: bank_t do
  rule "issue read"
    slot_state[rob_tail] = FREE &
    chan[c].bstate != B_WAIT_ACK &
    (chan[c].bstate = B_DOWN | chan[c].crst_seen | isundefined(chan[c].bank_queue[k]))
  ==>
  begin
    slot_state[rob_tail] := WAITING;
    if chan[c].bstate = B_DOWN | chan[c].crst_seen then
      rob_drop(rob_tail);
    else
      chan[c].bank_queue[k] := rob_tail;
    end;
    rob_tail := (rob_tail + 1) % NSLOT;
  end;

  rule "schedule bank"
    chan[c].bstate = B_UP &
    !chan[c].crst_seen &
    !isundefined(chan[c].bank_queue[k]) &
    chan[c].tag_count < TAG_DEPTH &
    cmd_level(c) < CMD_DEPTH
  ==>
  begin
    alias ch: chan[c] do
      ch.tags[ch.tag_count] := ch.bank_queue[k];
      ch.tag_count := ch.tag_count + 1;
      ch.cmd_fifo[ch.cmd_wptr % CMD_DEPTH].slot := ch.bank_queue[k];
      ch.cmd_fifo[ch.cmd_wptr % CMD_DEPTH].live := true;
      ch.cmd_wptr := (ch.cmd_wptr + 1) % (2*CMD_DEPTH);
      undefine ch.bank_queue[k];
    end;
    realign(c);
  end;
end;

-- cclk side and controller

ruleset c: chan_t do
  rule "present command"
    chan[c].cstate = C_UP &
    !chan[c].crst_asserted &
    isundefined(chan[c].port.slot) &
    chan[c].cmd_rptr != chan[c].cmd_wptr
  ==>
  begin
    alias ch: chan[c] do
      assert !isundefined(ch.cmd_fifo[ch.cmd_rptr % CMD_DEPTH].slot) "command FIFO read of an empty entry";
      ch.port := ch.cmd_fifo[ch.cmd_rptr % CMD_DEPTH];
      undefine ch.cmd_fifo[ch.cmd_rptr % CMD_DEPTH];
      ch.cmd_rptr := (ch.cmd_rptr + 1) % (2*CMD_DEPTH);
    end;
    realign(c);
  end;

  rule "controller accepts"
    !isundefined(chan[c].port.slot) &
    chan[c].ctrl_count < CTRL_DEPTH &
    !chan[c].crst_asserted
  ==>
  begin
    alias ch: chan[c] do
      ch.ctrl[ch.ctrl_count] := ch.port;
      ch.ctrl_count := ch.ctrl_count + 1;
      ch.outstanding := ch.outstanding + NBEAT;
      undefine ch.port;
    end;
  end;

  rule "controller returns beat"
    chan[c].ctrl_count > 0 &
    !chan[c].crst_asserted
  ==>
  var
    msg: beat_msg_t;
  begin
    alias ch: chan[c] do
      msg.slot := ch.ctrl[0].slot;
      msg.beat := ch.ctrl_beat;
      msg.live := ch.ctrl[0].live;

      -- advance the controller
      if ch.ctrl_beat = NBEAT-1 then
        for i := 1 to CTRL_DEPTH do
          if i = CTRL_DEPTH then
            undefine ch.ctrl[i-1];
          elsif isundefined(ch.ctrl[i].slot) then
            undefine ch.ctrl[i-1];
          else
            ch.ctrl[i-1] := ch.ctrl[i];
          end;
        end;
        ch.ctrl_count := ch.ctrl_count - 1;
        ch.ctrl_beat := 0;
      else
        ch.ctrl_beat := ch.ctrl_beat + 1;
      end;
      if ch.outstanding > 0 then
        ch.outstanding := ch.outstanding - 1;
      end;

      -- write, discard or ignore the beat
      if ch.cstate = C_UP & ch.discard > 0 then
        ch.discard := ch.discard - 1;
      elsif ch.cstate = C_UP then
        assert ret_level(c) < RET_DEPTH "return FIFO overflow";
        ch.ret_fifo[ch.ret_wptr % RET_DEPTH] := msg;
        ch.ret_wptr := (ch.ret_wptr + 1) % (2*RET_DEPTH);
      end;
    end;
    realign(c);
  end;

  -- A presented command has finished its handshake, so the pointers can go.
  rule "cclk takes brst"
    chan[c].cstate = C_BRST &
    isundefined(chan[c].port.slot)
  ==>
  begin
    alias ch: chan[c] do
      ch.cmd_rptr := 0;
      ch.ret_wptr := 0;
      if FLAW = 6 then
        ch.discard := ch.ctrl_count * NBEAT;
      else
        ch.discard := ch.outstanding;
      end;
      ch.reset_done := true;
      ch.cstate := C_UP;
    end;
    realign(c);
  end;

  rule "cclk leaves channel reset"
    chan[c].cstate = C_DOWN &
    !chan[c].crst_asserted &
    (FLAW = 5 | (chan[c].bstate = B_UP & !chan[c].crst_seen & !chan[c].crst_event))
  ==>
  begin
    chan[c].cstate := C_UP;
    realign(c);
  end;
end;

-- bclk side return and channel state

ruleset c: chan_t do
  rule "label beat"
    chan[c].bstate = B_UP &
    !chan[c].crst_seen &
    chan[c].ret_rptr != chan[c].ret_wptr
  ==>
  var
    msg: beat_msg_t;
  begin
    alias ch: chan[c] do
      assert !isundefined(ch.ret_fifo[ch.ret_rptr % RET_DEPTH].slot) "return FIFO read of an empty entry";
      assert ch.tag_count > 0 "beat with an empty tag FIFO";
      msg := ch.ret_fifo[ch.ret_rptr % RET_DEPTH];
      undefine ch.ret_fifo[ch.ret_rptr % RET_DEPTH];
      ch.ret_rptr := (ch.ret_rptr + 1) % (2*RET_DEPTH);
      rob_write(ch.tags[0], ch.beat_count, msg);

      -- pop the tag after its last beat
      if ch.beat_count = NBEAT-1 then
        for i := 0 to TAG_DEPTH-2 do
          if isundefined(ch.tags[i+1]) then
            undefine ch.tags[i];
          else
            ch.tags[i] := ch.tags[i+1];
          end;
        end;
        undefine ch.tags[TAG_DEPTH-1];
        ch.tag_count := ch.tag_count - 1;
        ch.beat_count := 0;
      else
        ch.beat_count := ch.beat_count + 1;
      end;
    end;
    realign(c);
  end;

  rule "bclk sees crst"
    chan[c].crst_event
  ==>
  begin
    chan[c].crst_event := false;
    chan[c].crst_seen := true;
  end;

  rule "take channel down"
    chan[c].crst_seen
  ==>
  begin
    alias ch: chan[c] do
      if FLAW = 2 then
        if ch.tag_count > 0 then
          rob_drop(ch.tags[0]);
          for i := 0 to TAG_DEPTH-2 do
            if isundefined(ch.tags[i+1]) then
              undefine ch.tags[i];
            else
              ch.tags[i] := ch.tags[i+1];
            end;
          end;
          undefine ch.tags[TAG_DEPTH-1];
          ch.tag_count := ch.tag_count - 1;
        end;
      else
        for i := 0 to TAG_DEPTH-1 do
          if i < ch.tag_count then
            rob_drop(ch.tags[i]);
          end;
        end;
        undefine ch.tags;
        ch.tag_count := 0;
      end;
      for k: bank_t do
        if !isundefined(ch.bank_queue[k]) then
          rob_drop(ch.bank_queue[k]);
        end;
      end;
      undefine ch.bank_queue;
      ch.beat_count := 0;
      ch.cmd_wptr := 0;
      ch.ret_rptr := 0;
      undefine ch.cmd_fifo;
      undefine ch.ret_fifo;
      ch.crst_seen := false;
      ch.reset_done := false;
      ch.bstate := B_DOWN;
    end;
  end;

  rule "channel comes up"
    chan[c].bstate = B_DOWN &
    !chan[c].crst_asserted &
    !chan[c].crst_seen &
    !chan[c].crst_event
  ==>
  begin
    chan[c].bstate := B_UP;
    realign(c);
  end;

  rule "bclk sees brst acknowledge"
    chan[c].bstate = B_WAIT_ACK &
    chan[c].reset_done
  ==>
  begin
    -- Both sides now point at entry 0, so no entry can be read again.
    if FLAW = 0 then
      undefine chan[c].cmd_fifo;
      undefine chan[c].ret_fifo;
    end;
    chan[c].bstate := B_UP;
    chan[c].reset_done := false;
    realign(c);
  end;
end;

-- ROB read-out

rule "read out granule"
  slot_state[rob_head] = DONE
==>
begin
  assert slot_beats[rob_head] = NBEAT "granule without every beat";
  slot_state[rob_head] := FREE;
  slot_beats[rob_head] := 0;
  rob_head := (rob_head + 1) % NSLOT;
end;

rule "skip dropped slot"
  slot_state[rob_head] = DROPPED
==>
begin
  slot_state[rob_head] := FREE;
  rob_head := (rob_head + 1) % NSLOT;
end;

-- Resets

ruleset c: chan_t do
  rule "assert crst"
    resets_left > 0 &
    !chan[c].crst_asserted
  ==>
  begin
    resets_left := resets_left - 1;
    chan[c].crst_asserted := true;
    cclk_clear(c);
    if FLAW = 0 then
      undefine chan[c].cmd_fifo;
      undefine chan[c].ret_fifo;
    end;
    if FLAW = 7 then
      chan[c].crst_event := true;
    else
      chan[c].crst_seen := true;
    end;
  end;

  rule "release crst"
    chan[c].crst_asserted
  ==>
  begin
    chan[c].crst_asserted := false;
  end;
end;

-- With FLAW 1 the controller may take the withdrawn command (taken).
ruleset taken: boolean do
  rule "assert brst"
    resets_left > 0 &
    (FLAW = 1 | !taken)
  ==>
  begin
    resets_left := resets_left - 1;
    orphan_all();
    for s: slot_t do
      slot_state[s] := FREE;
      slot_beats[s] := 0;
    end;
    rob_head := 0;
    rob_tail := 0;

    for c: chan_t do
      alias ch: chan[c] do
        -- clear the bclk side
        undefine ch.bank_queue;
        undefine ch.tags;
        ch.tag_count := 0;
        ch.beat_count := 0;
        ch.cmd_wptr := 0;
        ch.ret_rptr := 0;
        ch.crst_seen := ch.crst_asserted;
        ch.crst_event := false;
        if FLAW = 3 then
          ch.bstate := B_UP;
        else
          ch.bstate := B_WAIT_ACK;
        end;

        -- Nothing reads the old entries again before both sides reset
        -- their pointers, unless a flaw lets it.
        if FLAW = 0 then
          undefine ch.cmd_fifo;
          undefine ch.ret_fifo;
        end;

        -- start the cclk side's reset
        ch.reset_done := false;
        if ch.crst_asserted then
          ch.cstate := C_DOWN;
        elsif FLAW = 1 then
          if taken & !isundefined(ch.port.slot) & ch.ctrl_count < CTRL_DEPTH then
            ch.ctrl[ch.ctrl_count] := ch.port;
            ch.ctrl_count := ch.ctrl_count + 1;
          end;
          undefine ch.port;
          ch.cmd_rptr := 0;
          ch.ret_wptr := 0;
          undefine ch.cmd_fifo;
          undefine ch.ret_fifo;
          ch.discard := ch.outstanding;
          ch.reset_done := true;
          ch.cstate := C_UP;
        else
          ch.cstate := C_BRST;
        end;
      end;
    end;
  end;
end;

-- Ownership

function ownership_holds(): boolean;
var
  tag_copies: array [slot_t] of 0..NCHAN*(NBANK+TAG_DEPTH);
  live_commands: array [slot_t] of 0..NCHAN*(CMD_DEPTH+CTRL_DEPTH+1);
begin
  for s: slot_t do
    tag_copies[s] := 0;
    live_commands[s] := 0;
  end;

  -- count tags and live commands
  for c: chan_t do
    alias ch: chan[c] do
      for k: bank_t do
        if !isundefined(ch.bank_queue[k]) then
          tag_copies[ch.bank_queue[k]] := tag_copies[ch.bank_queue[k]] + 1;
        end;
      end;
      for i := 0 to TAG_DEPTH-1 do
        if i < ch.tag_count then
          tag_copies[ch.tags[i]] := tag_copies[ch.tags[i]] + 1;
        end;
      end;
      for i := 0 to CMD_DEPTH-1 do
        if !isundefined(ch.cmd_fifo[i].slot) then
          if ch.cmd_fifo[i].live then
            live_commands[ch.cmd_fifo[i].slot] := live_commands[ch.cmd_fifo[i].slot] + 1;
          end;
        end;
      end;
      if !isundefined(ch.port.slot) then
        if ch.port.live then
          live_commands[ch.port.slot] := live_commands[ch.port.slot] + 1;
        end;
      end;
      for i := 0 to CTRL_DEPTH-1 do
        if !isundefined(ch.ctrl[i].slot) then
          if ch.ctrl[i].live then
            live_commands[ch.ctrl[i].slot] := live_commands[ch.ctrl[i].slot] + 1;
          end;
        end;
      end;
    end;
  end;

  -- a slot owns at most one tag and one command, and only while waiting
  for s: slot_t do
    if tag_copies[s] > 1 | live_commands[s] > 1 then
      return false;
    end;
    if tag_copies[s] + live_commands[s] > 0 & slot_state[s] != WAITING then
      return false;
    end;
  end;
  return true;
end;

function beats_left(c: chan_t): beats_t;
begin
  if chan[c].ctrl_count = 0 then
    return 0;
  end;
  return chan[c].ctrl_count * NBEAT - chan[c].ctrl_beat;
end;

invariant "one tag and one read in flight per slot"
  ownership_holds();

invariant "outstanding count matches the controller"
  FLAW != 0 |
  forall c: chan_t do
    chan[c].outstanding = beats_left(c)
  end;

-- Every read completes, and every channel comes back, once resets stop.
liveness "reads complete and channels come up"
  resets_left = 0 &
  (forall s: slot_t do slot_state[s] = FREE end) &
  (forall c: chan_t do chan[c].bstate = B_UP & chan[c].cstate = C_UP end);
