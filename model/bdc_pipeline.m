-- ============================================================================
-- bdc_pipeline.m
-- S1 to S5 pipeline, one fclk cycle per rule
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  ENTRIES     : 2;
  CREDITS     : 2;
  CMD_DEPTH   : 2;
  RET_DEPTH   : 2;
  QUEUE_DEPTH : 2;
  BUBBLE_WAIT : 16;

  -- the last command entry goes to S1 when S1 and the split engine both
  -- want it in one cycle
  S1_PRIORITY        : true;
  -- format, pending and VALID change with the bank write, not on arrival
  UPDATE_AT_BANK     : true;
  -- split reads claim l2_req_ready bubbles like starved bank writes
  SPLIT_CLAIMS_BUBBLE : true;

type
  entry_t     : 0..ENTRIES-1;
  value_t     : 0..1;
  credit_t    : 0..CREDITS;
  cmd_count_t : 0..CMD_DEPTH;
  ret_count_t : 0..RET_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  wait_t      : 0..BUBBLE_WAIT+4;

  dir_state_t : enum { VALID, FILLING, SPLITTING, BYPASS };
  stage_kind_t : enum { NONE, READ, WRITE };
  cmd_kind_t  : enum { CMD_WRITE, CMD_WRITEBACK, CMD_SPLIT_END };
  ret_kind_t  : enum { RET_FILL_LINE, RET_UPDATE, RET_SPLIT, RET_SPLIT_DONE };
  request_t   : enum { REQ_NONE, REQ_READ, REQ_WRITE };
  owner_t     : enum { OWNER_NONE, OWNER_ARBITER, OWNER_ENGINE };

  -- one line per group, in bank 0: every hit meets every bank write
  entry_rec_t : record
    state   : dir_state_t;
    format  : value_t;
    pending : boolean;
    slot    : value_t;
    latest  : value_t;
  end;

  stage_t : record
    kind     : stage_kind_t;
    entry    : entry_t;
    value    : value_t;
    wide     : boolean;
    format   : value_t;
    slot     : value_t;
  end;

  cmd_t : record
    kind  : cmd_kind_t;
    entry : entry_t;
    value : value_t;
    wide  : boolean;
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

  -- bank write arbiter
  record_wait : wait_t;

  -- split engine
  engine_active : boolean;
  engine_entry  : entry_t;
  engine_read   : boolean;
  engine_wait   : wait_t;

  -- l2_req_ready bubbles in flight: owner of the empty S1 and S2 slots
  bubble_s1 : owner_t;
  bubble_s2 : owner_t;

  -- channel
  split_active : boolean;
  split_entry  : entry_t;
  queued       : array [entry_t] of queue_count_t;

-- ---------------------------------------------------------------- helpers
function reserved() : 0..3;
var
  n : 0..3;
begin
  n := 0;
  if s2.kind = WRITE then n := n + 1; end;
  if s3.kind = WRITE then n := n + 1; end;
  if s4.kind = WRITE then n := n + 1; end;
  return n;
end;

function writes_of(e : entry_t) : boolean;
begin
  return (s2.kind = WRITE & s2.entry = e)
       | (s3.kind = WRITE & s3.entry = e)
       | (s4.kind = WRITE & s4.entry = e);
end;

function bank_record() : boolean;
begin
  return ret_count > 0 & (ret[0].kind = RET_UPDATE | ret[0].kind = RET_FILL_LINE);
end;

procedure bump(var w : wait_t);
begin
  assert w < BUBBLE_WAIT + 4 "bank access starved";
  w := w + 1;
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
  record_wait := 0;
  engine_active := false;
  undefine engine_entry;
  undefine engine_read;
  engine_wait := 0;
  bubble_s1 := OWNER_NONE;
  bubble_s2 := OWNER_NONE;
  split_active := false;
  undefine split_entry;
  for e : entry_t do
    queued[e] := 0;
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
ruleset request : request_t; target : entry_t; value : value_t; wide : boolean;
        channel_step : boolean do
rule "cycle"
  !(request != REQ_WRITE & (value = 1 | wide)) & !(request = REQ_NONE & target = 1)
  & !(wide & value = 0)
==>
var
  next_s2      : stage_t;
  s1_claims    : boolean;
  available    : 0..CMD_DEPTH;
  bank_busy    : boolean;
  free_owner   : owner_t;
  r            : ret_t;
  c            : cmd_t;
  e            : entry_t;
  record_took  : boolean;
  claim        : owner_t;
begin
  claim := OWNER_NONE;
  empty_stage(next_s2);
  s1_claims := false;
  if CMD_DEPTH - cmd_count >= reserved() then
    available := CMD_DEPTH - cmd_count - reserved();
  else
    error "more commands reserved than free entries";
  end;

  -- S1 status decision from registered tables
  if bubble_s1 = OWNER_NONE & request != REQ_NONE then
    alias d : dir[target] do
    if d.state = VALID & !d.pending then
      if request = REQ_READ then
        next_s2.kind   := READ;
        next_s2.entry  := target;
        next_s2.format := d.format;
        next_s2.value  := d.latest;
      elsif credits > 0 & available > 0 then
        next_s2.kind  := WRITE;
        next_s2.entry := target;
        next_s2.value := value;
        next_s2.wide  := wide;
        s1_claims := true;
      end;
    end;
    end;
  end;

  -- S2 slot, taken by the read pipeline or by the bubble's owner first
  bank_busy := s2.kind != NONE;
  free_owner := bubble_s2;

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

  -- bank write arbiter
  record_took := false;
  if bank_record() then
    if !bank_busy & free_owner != OWNER_ENGINE then
      r := ret[0];
      ret_pop();
      bank_busy := true;
      record_took := true;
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
      bump(record_wait);
      if record_wait >= BUBBLE_WAIT & claim = OWNER_NONE
         & bubble_s1 != OWNER_ARBITER & bubble_s2 != OWNER_ARBITER then
        claim := OWNER_ARBITER;
      end;
    end;
  end;

  -- records without a bank
  if !record_took & ret_count > 0 then
    if ret[0].kind = RET_SPLIT then
      r := ret[0];
      ret_pop();
      assert dir[r.entry].state = VALID & dir[r.entry].pending & !engine_active "SPLIT not expected";
      dir[r.entry].state := SPLITTING;
      engine_active := true;
      engine_entry  := r.entry;
      engine_read   := false;
      engine_wait   := 0;
    elsif ret[0].kind = RET_SPLIT_DONE then
      r := ret[0];
      ret_pop();
      assert dir[r.entry].state = SPLITTING & !engine_active "SPLIT_DONE not expected";
      assert r.count = 1 "SPLIT_DONE count differs from the pending lines";
      dir[r.entry].state   := BYPASS;
      dir[r.entry].pending := false;
      credits := credits + r.count;
    end;
  end;

  -- split engine, once its group's ACKed writes are all pushed
  if engine_active & !writes_of(engine_entry) then
    if S1_PRIORITY & s1_claims then
      available := available - 1;
    end;
    if !engine_read then
      if !bank_busy & available > 0 then
        bank_busy := true;
        engine_read := true;
        engine_wait := 0;
        c.kind  := CMD_WRITEBACK;
        c.entry := engine_entry;
        c.value := dir[engine_entry].slot;
        c.wide  := false;
        cmd_push(c);
      elsif available > 0 then
        bump(engine_wait);
        if SPLIT_CLAIMS_BUBBLE & engine_wait >= BUBBLE_WAIT & claim = OWNER_NONE
           & bubble_s1 != OWNER_ENGINE & bubble_s2 != OWNER_ENGINE then
          claim := OWNER_ENGINE;
        end;
      end;
    elsif available > 0 then
      undefine c;
      c.kind  := CMD_SPLIT_END;
      c.entry := engine_entry;
      cmd_push(c);
      engine_active := false;
      undefine engine_entry;
      undefine engine_read;
      engine_wait := 0;
    end;
  end;

  -- S4 decode and WRITE push
  if s4.kind = READ then
    if s4.format = 0 then
      assert s4.value = 0 "HIT returns a stale line";
    else
      assert s4.slot = s4.value "HIT returns a stale line";
    end;
  elsif s4.kind = WRITE then
    c.kind  := CMD_WRITE;
    c.entry := s4.entry;
    c.value := s4.value;
    c.wide  := s4.wide;
    cmd_push(c);
  end;

  -- channel takes the head command
  if channel_step & cmd_count > 0 & ret_count < RET_DEPTH then
    c := cmd[0];
    undefine r;
    r.entry := c.entry;
    if c.kind = CMD_WRITE then
      if queued[c.entry] > 0 | (split_active & split_entry = c.entry) | c.wide then
        assert queued[0] + queued[1] < QUEUE_DEPTH "split-ordering queue overflow";
        queued[c.entry] := queued[c.entry] + 1;
      else
        r.kind  := RET_UPDATE;
        r.value := c.value;
        ret_push(r);
      end;
    elsif c.kind = CMD_SPLIT_END then
      r.kind  := RET_SPLIT_DONE;
      r.count := queued[c.entry];
      ret_push(r);
      queued[c.entry] := 0;
      split_active := false;
      undefine split_entry;
    end;
    cmd_pop();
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
  bubble_s2 := bubble_s1;
  bubble_s1 := claim;
end;
end;

-- ---------------------------------------------------------------- properties
invariant "credits plus pending lines are constant"
  credits + (dir[0].pending ? 1 : 0) + (dir[1].pending ? 1 : 0) = CREDITS;

invariant "command FIFO within its depth"
  cmd_count + reserved() <= CMD_DEPTH;
