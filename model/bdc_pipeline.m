-- ============================================================================
-- bdc_pipeline.m
-- L2 port and S1 to S5 pipeline, one fclk cycle per rule
-- ============================================================================

-- A slot is the pipeline position of one L2 accept opportunity. The request
-- accepted in cycle t is decided by S1 in the same cycle, reads the bank from
-- S2 in cycle t+1 and pushes its command record's first beat from S4 in
-- cycle t+3; a WRITE's second beat takes the command bus in cycle t+4, the
-- push time of slot t+1. The split engine injects into the S2 register, that
-- is, into the slot whose S1 decision is made in the same cycle.

-- ---------------------------------------------------------------- sizes
const
  ENTRIES       : 2;
  CREDITS       : 2;
  CMD_DEPTH     : 2;
  RET_DEPTH     : 2;
  QUEUE_DEPTH   : 2;

  -- a starving record or split engine claims a bubble after 16 cycles, and no
  -- claim follows another within three cycles
  BUBBLE_WAIT   : 16;
  CLAIM_GAP     : 3;

  -- progress bounds, in cycles (Woodstock-BDC Protocol Models, section 3.2)
  RECORD_BOUND  : 22;
  SLOT_BOUND    : 18;
  SPLIT_BOUND   : 90;
  ENTRY_BOUND   : 6;

  -- the channel takes a complete head record within this many cycles once
  -- its return FIFO has room (the scheduler's stall is not a request stream)
  CHANNEL_STALL : 2;

  -- the last command entry goes to S1 when S1 and the split engine both
  -- want it in one cycle
  S1_PRIORITY         : true;
  -- format, pending and VALID change with the bank write, not on arrival
  UPDATE_AT_BANK      : true;
  -- a split engine that waits for a slot claims bubbles like a record
  SPLIT_CLAIMS_BUBBLE : true;
  -- the L2 port closes for the cycle after an accepted write
  PORT_WRITE_BUBBLE   : true;
  -- a claim that meets an accepted write holds the port closed one more cycle
  CLAIM_HOLD          : true;
  -- the split engine does not inject into the slot behind a WRITE push
  ENGINE_WAITS_BEHIND_WRITE : true;

type
  entry_t       : 0..ENTRIES-1;
  value_t       : 0..1;
  credit_t      : 0..CREDITS;
  cmd_count_t   : 0..CMD_DEPTH;
  ret_count_t   : 0..RET_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  gap_t         : 0..CLAIM_GAP;
  record_wait_t : 0..RECORD_BOUND;
  slot_wait_t   : 0..SLOT_BOUND;
  entry_wait_t  : 0..ENTRY_BOUND;
  split_age_t   : 0..SPLIT_BOUND;
  stall_t       : 0..CHANNEL_STALL;

  dir_state_t  : enum { VALID, FILLING, SPLITTING, BYPASS };
  -- OTHER_READ and OTHER_WRITE are hits and ACKed writes of the block's other
  -- channels: they use the slot, the bank and the shared command bus, but not
  -- this channel's entries or credits
  stage_kind_t : enum { NONE, READ, WRITE, WRITEBACK, SPLIT_END, OTHER_READ, OTHER_WRITE };
  cmd_kind_t   : enum { CMD_WRITE, CMD_WRITEBACK, CMD_SPLIT_END };
  ret_kind_t   : enum { RET_FILL_LINE, RET_UPDATE, RET_SPLIT, RET_SPLIT_DONE };
  request_t    : enum { REQ_NONE, REQ_READ, REQ_WRITE, REQ_OTHER_READ, REQ_OTHER_ACK, REQ_OTHER_RETRY };
  beat_t       : enum { BEAT_NONE, BEAT_OURS, BEAT_OTHER };

  -- one line per group, in bank 0: every hit meets every bank write
  entry_rec_t : record
    state   : dir_state_t;
    format  : value_t;
    pending : boolean;
    slot    : value_t;
    latest  : value_t;
  end;

  stage_t : record
    kind   : stage_kind_t;
    entry  : entry_t;
    value  : value_t;
    wide   : boolean;
    format : value_t;
    slot   : value_t;
  end;

  -- complete is false while a WRITE's second beat is owed
  cmd_t : record
    kind     : cmd_kind_t;
    entry    : entry_t;
    value    : value_t;
    wide     : boolean;
    complete : boolean;
  end;

  ret_t : record
    kind  : ret_kind_t;
    entry : entry_t;
    value : value_t;
    count : queue_count_t;
  end;

var
  dir       : array [entry_t] of entry_rec_t;
  credits   : credit_t;
  s2        : stage_t;
  s3        : stage_t;
  s4        : stage_t;
  cmd       : array [0..CMD_DEPTH-1] of cmd_t;
  cmd_count : cmd_count_t;
  ret       : array [0..RET_DEPTH-1] of ret_t;
  ret_count : ret_count_t;

  -- L2 port: registered ready, claim hold, cycles left before a new claim,
  -- and the current run of cycles with ready low
  ready       : boolean;
  claim_held  : boolean;
  claim_gap   : gap_t;
  low_run     : 0..2;
  low_behind_write : boolean;

  -- command bus: the second beat due in this cycle
  beat_due : beat_t;

  -- bank write arbiter
  record_wait : record_wait_t;

  -- split engine
  engine_active   : boolean;
  engine_entry    : entry_t;
  engine_wb_done  : boolean;
  engine_reserved : boolean;
  engine_wait     : slot_wait_t;
  entry_wait      : entry_wait_t;

  -- channel
  split_active : boolean;
  split_entry  : entry_t;
  queued       : array [entry_t] of queue_count_t;
  channel_wait : stall_t;
  split_age    : array [entry_t] of split_age_t;

-- ---------------------------------------------------------------- helpers
function pushes(k : stage_kind_t) : boolean;
begin
  return k = WRITE | k = WRITEBACK | k = SPLIT_END | k = OTHER_WRITE;
end;

function ours(k : stage_kind_t) : boolean;
begin
  return k = WRITE | k = WRITEBACK | k = SPLIT_END;
end;

function two_beats(k : stage_kind_t) : boolean;
begin
  return k = WRITE | k = OTHER_WRITE;
end;

function reads_bank(k : stage_kind_t) : boolean;
begin
  return k = READ | k = WRITE | k = WRITEBACK | k = OTHER_READ | k = OTHER_WRITE;
end;

-- entries reserved and not yet pushed: this channel's records in S2 to S4
-- and the split engine's reservation
function reserved() : 0..4;
var
  n : 0..4;
begin
  n := 0;
  if ours(s2.kind) then n := n + 1; end;
  if ours(s3.kind) then n := n + 1; end;
  if ours(s4.kind) then n := n + 1; end;
  if engine_reserved then n := n + 1; end;
  return n;
end;

function bank_record() : boolean;
begin
  return ret_count > 0 & (ret[0].kind = RET_UPDATE | ret[0].kind = RET_FILL_LINE);
end;

function in_split(e : entry_t) : boolean;
begin
  return (split_active & split_entry = e) | dir[e].state = SPLITTING;
end;

procedure ret_pop();
begin
  ret[0] := ret[1];
  undefine ret[1];
  ret_count := ret_count - 1;
end;

procedure cmd_pop();
begin
  cmd[0] := cmd[1];
  undefine cmd[1];
  cmd_count := cmd_count - 1;
end;

procedure ret_push(r : ret_t);
begin
  assert ret_count < RET_DEPTH "return FIFO overflow";
  ret[ret_count] := r;
  ret_count := ret_count + 1;
end;

procedure cmd_push(c : cmd_t);
begin
  assert cmd_count < CMD_DEPTH "reserved command finds the command FIFO full";
  cmd[cmd_count] := c;
  cmd_count := cmd_count + 1;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.kind := NONE;
end;

-- ---------------------------------------------------------------- start
ruleset fill_first : boolean do
startstate "entry 0 VALID, entry 1 VALID or filling"
  for e : entry_t do
    dir[e].state   := VALID;
    dir[e].format  := 0;
    dir[e].pending := false;
    dir[e].slot    := 0;
    dir[e].latest  := 0;
  end;
  credits := CREDITS;
  empty_stage(s2);
  empty_stage(s3);
  empty_stage(s4);
  undefine cmd;
  cmd_count := 0;
  undefine ret;
  ret_count := 0;
  ready := true;
  claim_held := false;
  claim_gap := 0;
  low_run := 0;
  low_behind_write := false;
  beat_due := BEAT_NONE;
  record_wait := 0;
  engine_active := false;
  undefine engine_entry;
  undefine engine_wb_done;
  engine_reserved := false;
  engine_wait := 0;
  entry_wait := 0;
  split_active := false;
  undefine split_entry;
  channel_wait := 0;
  for e : entry_t do
    queued[e] := 0;
    split_age[e] := 0;
  end;

  -- a fill of entry 1 whose last FILL_LINE is in the return FIFO
  if fill_first then
    dir[1].state := FILLING;
    dir[1].latest := 1;
    ret[0].kind  := RET_FILL_LINE;
    ret[0].entry := 1;
    ret[0].value := 1;
    undefine ret[0].count;
    ret_count := 1;
  end;
end;
end;

-- ---------------------------------------------------------------- one fclk cycle
-- request is what the L2 offers in this cycle, taken while ready is high;
-- channel_step lets the channel take its head record. The guard leaves out
-- parameters that give the same step as another: unused fields, a request
-- that the closed port does not take, a step of an empty channel.
ruleset request : request_t; target : entry_t; value : value_t; wide : boolean;
        channel_step : boolean do
rule "cycle"
  !(request != REQ_WRITE & (value = 1 | wide)) & !(wide & value = 0)
  & !(request != REQ_READ & request != REQ_WRITE & target = 1)
  & (ready | request = REQ_NONE) & !(channel_step & cmd_count = 0)
==>
var
  next_s2        : stage_t;
  accept         : boolean;
  accepted_write : boolean;
  s1_claims      : boolean;
  available      : 0..CMD_DEPTH;
  bank_busy      : boolean;
  claim          : boolean;
  slot_free      : boolean;
  can_step       : boolean;
  next_ready     : boolean;
  r              : ret_t;
  c              : cmd_t;
begin
  -- bubble claim from the registered starving states
  claim := (record_wait >= BUBBLE_WAIT
            | (SPLIT_CLAIMS_BUBBLE & engine_wait >= BUBBLE_WAIT))
           & claim_gap = 0;

  -- free command entries seen at S1
  if CMD_DEPTH - cmd_count >= reserved() then
    available := CMD_DEPTH - cmd_count - reserved();
  else
    error "more commands reserved than free entries";
  end;

  -- L2 port and S1 status decision from registered tables
  empty_stage(next_s2);
  s1_claims := false;
  accept := ready & request != REQ_NONE;
  accepted_write := accept & (request = REQ_WRITE | request = REQ_OTHER_ACK
                              | request = REQ_OTHER_RETRY);
  if accept then
    switch request
    case REQ_READ:
      alias d : dir[target] do
      if d.state = VALID & !d.pending then
        next_s2.kind   := READ;
        next_s2.entry  := target;
        next_s2.format := d.format;
        next_s2.value  := d.latest;
      end;
      end;
    case REQ_WRITE:
      alias d : dir[target] do
      if d.state = VALID & !d.pending & credits > 0 & available > 0 then
        next_s2.kind  := WRITE;
        next_s2.entry := target;
        next_s2.value := value;
        next_s2.wide  := wide;
        s1_claims := true;
      end;
      end;
    case REQ_OTHER_READ:
      next_s2.kind := OTHER_READ;
    case REQ_OTHER_ACK:
      next_s2.kind := OTHER_WRITE;
    else
    end;
  end;

  -- the bank is read by the slot in S2
  bank_busy := reads_bank(s2.kind);

  -- record takes effect on arrival, in the broken variant only
  if !UPDATE_AT_BANK & bank_record() then
    alias d : dir[ret[0].entry] do
    if ret[0].kind = RET_UPDATE & d.pending then
      d.format  := ret[0].value;
      d.pending := false;
      credits := credits + 1;
    elsif ret[0].kind = RET_FILL_LINE & d.state = FILLING then
      d.format := ret[0].value;
      d.state  := VALID;
    end;
    end;
  end;

  -- split engine: a held reservation is used in a free slot, otherwise it
  -- asks for an entry left after S1's claim in this cycle
  if engine_active then
    if engine_reserved then
      slot_free := next_s2.kind = NONE
                   & !(ENGINE_WAITS_BEHIND_WRITE & two_beats(s2.kind));
      if slot_free then
        next_s2.entry := engine_entry;
        if engine_wb_done then
          next_s2.kind := SPLIT_END;
          engine_active := false;
          undefine engine_entry;
          undefine engine_wb_done;
        else
          next_s2.kind := WRITEBACK;
          engine_wb_done := true;
        end;
        engine_reserved := false;
        engine_wait := 0;
      else
        assert engine_wait < SLOT_BOUND "split engine waits for a slot beyond its bound";
        engine_wait := engine_wait + 1;
      end;
    elsif available - ((S1_PRIORITY & s1_claims) ? 1 : 0) > 0 then
      engine_reserved := true;
      entry_wait := 0;
    else
      assert entry_wait < ENTRY_BOUND "split engine waits for a command entry beyond its bound";
      entry_wait := entry_wait + 1;
    end;
  end;

  -- bank write arbiter
  if bank_record() then
    if !bank_busy then
      r := ret[0];
      ret_pop();
      record_wait := 0;
      alias d : dir[r.entry] do
      if r.kind = RET_UPDATE then
        assert d.state = VALID & (d.pending | !UPDATE_AT_BANK) "UPDATE not expected";
        d.slot := r.value;
        if UPDATE_AT_BANK then
          d.format  := r.value;
          d.pending := false;
          credits := credits + 1;
        end;
      else
        assert d.state = FILLING | !UPDATE_AT_BANK "FILL_LINE not expected";
        d.slot := r.value;
        if UPDATE_AT_BANK then
          d.format := r.value;
          d.state  := VALID;
        end;
      end;
      end;
    else
      assert record_wait < RECORD_BOUND "bank write waits beyond its bound";
      record_wait := record_wait + 1;
    end;

  -- records without a bank
  elsif ret_count > 0 then
    r := ret[0];
    ret_pop();
    if r.kind = RET_SPLIT then
      assert dir[r.entry].state = VALID & dir[r.entry].pending & !engine_active "SPLIT not expected";
      dir[r.entry].state := SPLITTING;
      engine_active   := true;
      engine_entry    := r.entry;
      engine_wb_done  := false;
      engine_reserved := false;
      engine_wait     := 0;
    else
      assert dir[r.entry].state = SPLITTING & !engine_active "SPLIT_DONE not expected";
      assert r.count = 1 "SPLIT_DONE count differs from the pending lines";
      dir[r.entry].state   := BYPASS;
      dir[r.entry].pending := false;
      credits := credits + r.count;
    end;
  end;

  -- channel takes its head record once the record is complete
  can_step := cmd_count > 0 & ret_count < RET_DEPTH;
  if can_step then
    can_step := cmd[0].complete;
  end;
  if can_step & (channel_step | channel_wait = CHANNEL_STALL) then
    channel_wait := 0;
    c := cmd[0];
    undefine r;
    r.entry := c.entry;
    switch c.kind
    case CMD_WRITE:
      if queued[c.entry] > 0 | (split_active & split_entry = c.entry) | c.wide then
        assert queued[0] + queued[1] < QUEUE_DEPTH "split-ordering queue overflow";
        queued[c.entry] := queued[c.entry] + 1;
      else
        r.kind  := RET_UPDATE;
        r.value := c.value;
        ret_push(r);
      end;
    case CMD_WRITEBACK:
    case CMD_SPLIT_END:
      r.kind  := RET_SPLIT_DONE;
      r.count := queued[c.entry];
      ret_push(r);
      queued[c.entry] := 0;
      split_active := false;
      undefine split_entry;
    end;
    cmd_pop();
  elsif can_step then
    if channel_wait < CHANNEL_STALL then
      channel_wait := channel_wait + 1;
    end;
  else
    channel_wait := 0;
  end;

  -- channel sends SPLIT for a queued group when no split runs
  if !split_active & ret_count < RET_DEPTH then
    for q : entry_t do
      if !split_active & queued[q] > 0 then
        split_active := true;
        split_entry  := q;
        undefine r;
        r.kind  := RET_SPLIT;
        r.entry := q;
        ret_push(r);
      end;
    end;
  end;

  -- command bus: a WRITE's second beat, then the first beat from S4
  if beat_due != BEAT_NONE then
    assert !pushes(s4.kind) "command bus carries two beats in one cycle";
    if beat_due = BEAT_OURS then
      cmd[cmd_count - 1].complete := true;
    end;
  end;
  beat_due := BEAT_NONE;

  -- S4 decode and push
  switch s4.kind
  case READ:
    if s4.format = 0 then
      assert s4.value = 0 "HIT returns a stale line";
    else
      assert s4.slot = s4.value "HIT returns a stale line";
    end;
  case WRITE, WRITEBACK, SPLIT_END:
    undefine c;
    c.entry := s4.entry;
    if s4.kind = WRITE then
      c.kind     := CMD_WRITE;
      c.value    := s4.value;
      c.wide     := s4.wide;
      c.complete := false;
      beat_due   := BEAT_OURS;
    elsif s4.kind = WRITEBACK then
      c.kind     := CMD_WRITEBACK;
      c.complete := true;
    else
      c.kind     := CMD_SPLIT_END;
      c.complete := true;
    end;
    cmd_push(c);
  case OTHER_WRITE:
    beat_due := BEAT_OTHER;
  else
  end;

  -- S1 effects at the end of the cycle
  if next_s2.kind = WRITE then
    dir[next_s2.entry].pending := true;
    dir[next_s2.entry].latest  := next_s2.value;
    credits := credits - 1;
  end;

  -- advance
  s4 := s3;
  s3 := s2;
  if s3.kind = READ then
    s3.slot := dir[s3.entry].slot;
  end;
  s2 := next_s2;

  -- L2 port: closed after a claim and after an accepted write, and one
  -- more cycle when the two met
  next_ready := !claim & !(PORT_WRITE_BUBBLE & accepted_write) & !(CLAIM_HOLD & claim_held);
  claim_held := claim & accepted_write;
  if claim then
    claim_gap := CLAIM_GAP;
  elsif claim_gap > 0 then
    claim_gap := claim_gap - 1;
  end;

  -- ready is low for two cycles in a row at most, and only behind a write
  if next_ready then
    low_run := 0;
    low_behind_write := false;
  elsif ready then
    low_run := 1;
    low_behind_write := accepted_write;
  else
    assert low_run < 2 & low_behind_write "l2_req_ready low longer than the port rule allows";
    low_run := 2;
  end;
  ready := next_ready;

  -- every split ends within its bound
  for e : entry_t do
    if in_split(e) then
      assert split_age[e] < SPLIT_BOUND "split does not end within its bound";
      split_age[e] := split_age[e] + 1;
    else
      split_age[e] := 0;
    end;
  end;
end;
end;

-- ---------------------------------------------------------------- properties
invariant "credits plus pending lines are constant"
  credits + (dir[0].pending ? 1 : 0) + (dir[1].pending ? 1 : 0) = CREDITS;

invariant "command FIFO within its depth"
  cmd_count + reserved() <= CMD_DEPTH;
