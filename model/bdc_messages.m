-- ============================================================================
-- bdc_messages.m
-- Message protocol between the top and one channel
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  GROUPS      : 2;
  LINES       : 2;
  ENTRIES     : 1;
  CREDITS     : 2;
  CMD_DEPTH   : 2;
  RET_DEPTH   : 2;
  DFI_DEPTH   : 3;
  SPLIT_DEPTH : 2;

  -- m_rst_n drops write commands that the scheduler has accepted but not yet
  -- executed, so every entry of the channel is invalidated, not only those
  -- with a pending line
  INVALIDATE_ALL_ON_M_RESET : true;

  -- the reset run checks safety with one reset, the other run checks the
  -- return to idle without resets, since both together exceed five minutes
  RESET_RUN : true;

  -- A WRITE record crosses the command bus in two beats. The partition
  -- closes its write port when a raw reset is asserted, its reset clears the
  -- flag that makes the next beat a second, and the top's owed second beat
  -- is sent or dropped before the partition leaves reset
  PORT_CLOSES_AT_ASSERTION  : true;
  RESET_CLEARS_SECOND       : true;
  OWED_BEAT_BEFORE_RELEASE  : true;

type
  group_t     : scalarset(GROUPS);
  line_t      : 0..LINES-1;
  entry_t     : 0..ENTRIES-1;
  credit_t    : 0..CREDITS;
  count_t     : 0..LINES;
  line_step_t : 0..LINES;
  cmd_index_t : 0..CMD_DEPTH-1;
  cmd_count_t : 0..CMD_DEPTH;
  ret_index_t : 0..RET_DEPTH-1;
  ret_count_t : 0..RET_DEPTH;
  dfi_index_t : 0..DFI_DEPTH-1;
  dfi_count_t : 0..DFI_DEPTH;
  queue_index_t : 0..SPLIT_DEPTH-1;
  queue_count_t : 0..SPLIT_DEPTH;

  -- one L2 value bit per line, 0 encodes as ZERO
  value_t     : 0..1;
  packed_t    : 0..1;

  dir_state_t : enum { INVALID, VALID, FILLING, SPLITTING, BYPASS };
  cmd_kind_t  : enum { CMD_WRITE, CMD_FETCH, CMD_WRITEBACK, CMD_SPLIT_END };
  ret_kind_t  : enum { RET_FILL_HEADER, RET_FILL_LINE, RET_UPDATE, RET_SPLIT, RET_SPLIT_DONE };
  parser_t    : enum { PARSER_IDLE, PARSER_HEADER, PARSER_SLOTS };
  window_t    : enum { NO_RESET, F_ASSERTED, M_ASSERTED };

  -- OP_WRITE_ENCODED stands for the WRITE_SLOT and WRITE_HEADER pair of one
  -- line, OP_WRITE_FLAG for the WRITE_HEADER that sets the split flag
  dfi_op_t    : enum { OP_FETCH_HEADER, OP_FETCH_SLOT, OP_WRITE_ENCODED, OP_WRITE_LINE, OP_WRITE_FLAG };

  entry_rec_t : record
    state     : dir_state_t;
    group     : group_t;
    header    : boolean;
    remaining : count_t;
    slot      : array [line_t] of packed_t;
    pending   : array [line_t] of boolean;
  end;

  cmd_t : record
    kind  : cmd_kind_t;
    entry : entry_t;
    group : group_t;
    line  : line_t;
    value : value_t;
    wide  : boolean;
  end;

  ret_t : record
    kind    : ret_kind_t;
    entry   : entry_t;
    line    : line_t;
    value   : value_t;
    formats : array [line_t] of packed_t;
    count   : count_t;
    bypass  : boolean;
    failed  : boolean;
  end;

  dfi_t : record
    op    : dfi_op_t;
    group : group_t;
    line  : line_t;
    value : value_t;
  end;

  queued_t : record
    entry : entry_t;
    group : group_t;
    line  : line_t;
    value : value_t;
  end;

  memory_group_t : record
    tag_ok : boolean;
    split  : boolean;
    packed : array [line_t] of packed_t;
    plain  : array [line_t] of value_t;
  end;

var
  -- top
  dir           : array [entry_t] of entry_rec_t;
  credits       : credit_t;
  engine_active : boolean;
  engine_entry  : entry_t;
  engine_line   : line_step_t;

  -- command and return FIFOs; a WRITE's first beat writes cmd[cmd_count],
  -- which is published by its second beat
  cmd       : array [cmd_index_t] of cmd_t;
  cmd_count : cmd_count_t;
  ret       : array [ret_index_t] of ret_t;
  ret_count : ret_count_t;

  -- command beats: the top owes a WRITE's second beat, the partition takes
  -- its next beat as a second, and a raw reset asserted between the beats
  -- has not yet been released
  owed      : boolean;
  second    : boolean;
  window    : window_t;

  -- channel
  parser       : parser_t;
  fill_entry   : entry_t;
  fill_group   : group_t;
  to_fetch     : array [line_t] of boolean;
  reserved     : ret_count_t;
  split_active : boolean;
  split_group  : group_t;
  queue        : array [queue_index_t] of queued_t;
  queue_count  : queue_count_t;

  -- scheduler and memory
  dfi       : array [dfi_index_t] of dfi_t;
  dfi_count : dfi_count_t;
  discard   : dfi_count_t;
  memory    : array [group_t] of memory_group_t;

  -- L2 view and reset budget
  latest        : array [group_t] of array [line_t] of value_t;
  resets_left   : 0..1;

-- ---------------------------------------------------------------- memory views
function memory_value(m : memory_group_t; l : line_t) : value_t;
begin
  if m.split then
    return m.plain[l];
  end;
  return m.packed[l];
end;

procedure apply_write(var m : memory_group_t; d : dfi_t);
begin
  switch d.op
  case OP_WRITE_ENCODED:
    m.packed[d.line] := d.value;
  case OP_WRITE_LINE:
    m.plain[d.line] := d.value;
  case OP_WRITE_FLAG:
    m.split := true;
  else
  end;
end;

-- what the memory controller returns for a line, queued writes included
function controller_value(g : group_t; l : line_t) : value_t;
var
  m : memory_group_t;
begin
  m := memory[g];
  for i : dfi_index_t do
    if i < dfi_count then
      if dfi[i].group = g then
        apply_write(m, dfi[i]);
      end;
    end;
  end;
  return memory_value(m, l);
end;

-- ---------------------------------------------------------------- command beats
-- no second beat owed and no raw reset asserted between the beats; other
-- steps wait for this, because the beats are one cycle apart and the
-- channel's steps commute with them
function settled() : boolean;
begin
  return !owed & window = NO_RESET;
end;

function port_open() : boolean;
begin
  return window = NO_RESET | !PORT_CLOSES_AT_ASSERTION;
end;

-- a record's first beat: a one-beat record is published at once, a WRITE
-- writes the low half of the entry and owes its second beat
procedure first_beat(c : cmd_t);
begin
  assert cmd_count < CMD_DEPTH "command FIFO overflow";
  assert !second "first beat taken as a WRITE's second beat";
  cmd[cmd_count] := c;
  if c.kind = CMD_WRITE then
    second := true;
    owed   := true;
  else
    cmd_count := cmd_count + 1;
  end;
end;

-- a WRITE's second beat publishes the entry if the write port is open
procedure second_beat();
begin
  owed := false;
  if port_open() then
    assert second "lone second beat taken as a first";
    assert window = NO_RESET "record completed while the partition is in reset";
    second := false;
    cmd_count := cmd_count + 1;
  end;
end;

-- ---------------------------------------------------------------- derived state
function find_entry(g : group_t) : boolean;
begin
  return exists e : entry_t do
    dir[e].state != INVALID & dir[e].group = g
  endexists;
end;

function entry_of(g : group_t) : entry_t;
begin
  for e : entry_t do
    if dir[e].state != INVALID then
      if dir[e].group = g then
        return e;
      end;
    end;
  end;
  error "group has no entry";
end;

function any_pending(e : entry_t) : boolean;
begin
  return exists l : line_t do dir[e].pending[l] endexists;
end;

function pending_count(e : entry_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for l : line_t do
    if dir[e].pending[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function fill_running() : boolean;
begin
  return exists e : entry_t do dir[e].state = FILLING endexists;
end;

function is_victim(e : entry_t) : boolean;
begin
  return dir[e].state = INVALID
       | ((dir[e].state = VALID | dir[e].state = BYPASS) & !any_pending(e));
end;

function reads_in_dfi() : dfi_count_t;
var
  n : dfi_count_t;
begin
  n := 0;
  for i : dfi_index_t do
    if i < dfi_count then
      if dfi[i].op = OP_FETCH_HEADER | dfi[i].op = OP_FETCH_SLOT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function channel_ready() : boolean;
begin
  return discard = 0;
end;

function ret_room() : boolean;
begin
  return ret_count + reserved < RET_DEPTH;
end;

function group_queued(g : group_t) : boolean;
begin
  return (split_active & split_group = g)
       | exists i : queue_index_t do i < queue_count & queue[i].group = g endexists;
end;

function queued_of(g : group_t) : queue_count_t;
var
  n : queue_count_t;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function writes_in_flight(g : group_t; l : line_t) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  for i : cmd_index_t do
    if i < cmd_count then
      if cmd[i].kind = CMD_WRITE & cmd[i].group = g & cmd[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  if owed & second then
    if cmd[cmd_count].group = g & cmd[cmd_count].line = l then
      n := n + 1;
    end;
  end;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].group = g & queue[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  for i : ret_index_t do
    if i < ret_count then
      if ret[i].kind = RET_UPDATE & ret[i].line = l then
        if dir[ret[i].entry].state != INVALID then
          if dir[ret[i].entry].group = g then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function split_done_in_flight(g : group_t) : boolean;
begin
  return exists i : ret_index_t do
    i < ret_count & ret[i].kind = RET_SPLIT_DONE
    & dir[ret[i].entry].state != INVALID & dir[ret[i].entry].group = g
  endexists;
end;

function pending_lines() : 0..ENTRIES*LINES;
var
  n : 0..ENTRIES*LINES;
begin
  n := 0;
  for e : entry_t do
    n := n + pending_count(e);
  end;
  return n;
end;

function idle() : boolean;
begin
  return settled() & !second
       & cmd_count = 0 & ret_count = 0 & dfi_count = 0 & queue_count = 0
       & !split_active & parser = PARSER_IDLE & !engine_active
       & credits = CREDITS & discard = 0 & reserved = 0
       & forall e : entry_t do
           dir[e].state != FILLING & dir[e].state != SPLITTING & !any_pending(e)
         endforall;
end;

-- ---------------------------------------------------------------- FIFO operations
procedure cmd_pop();
begin
  for i : cmd_index_t do
    if i < CMD_DEPTH - 1 then
      cmd[i] := cmd[i + 1];
    end;
  end;
  undefine cmd[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;
end;

procedure ret_push(r : ret_t);
begin
  assert ret_count < RET_DEPTH "return FIFO overflow";
  ret[ret_count] := r;
  ret_count := ret_count + 1;
end;

procedure ret_pop();
begin
  for i : ret_index_t do
    if i < RET_DEPTH - 1 then
      ret[i] := ret[i + 1];
    end;
  end;
  undefine ret[RET_DEPTH - 1];
  ret_count := ret_count - 1;
end;

procedure dfi_push(op : dfi_op_t; g : group_t; l : line_t; v : value_t);
begin
  assert dfi_count < DFI_DEPTH "scheduler queue overflow";
  undefine dfi[dfi_count];
  dfi[dfi_count].op    := op;
  dfi[dfi_count].group := g;
  if op = OP_FETCH_SLOT | op = OP_WRITE_ENCODED | op = OP_WRITE_LINE then
    dfi[dfi_count].line := l;
  end;
  if op = OP_WRITE_ENCODED | op = OP_WRITE_LINE then
    dfi[dfi_count].value := v;
  end;
  dfi_count := dfi_count + 1;
end;

procedure dfi_pop();
begin
  for i : dfi_index_t do
    if i < DFI_DEPTH - 1 then
      dfi[i] := dfi[i + 1];
    end;
  end;
  undefine dfi[DFI_DEPTH - 1];
  dfi_count := dfi_count - 1;
end;

procedure queue_push(q : queued_t);
begin
  assert queue_count < SPLIT_DEPTH "split-ordering queue overflow";
  queue[queue_count] := q;
  queue_count := queue_count + 1;
end;

-- ---------------------------------------------------------------- entry helpers
procedure clear_entry(e : entry_t);
begin
  undefine dir[e];
  dir[e].state := INVALID;
  for l : line_t do
    dir[e].pending[l] := false;
  end;
end;

procedure send_ret_simple(k : ret_kind_t; e : entry_t);
var
  r : ret_t;
begin
  undefine r;
  r.kind  := k;
  r.entry := e;
  ret_push(r);
end;

-- ---------------------------------------------------------------- resets
procedure clear_channel();
begin
  parser := PARSER_IDLE;
  undefine fill_entry;
  undefine fill_group;
  for l : line_t do
    to_fetch[l] := false;
  end;
  reserved := 0;
  split_active := false;
  undefine split_group;
  undefine queue;
  queue_count := 0;
  undefine cmd;
  cmd_count := 0;
  if RESET_CLEARS_SECOND then
    second := false;
  end;
  undefine ret;
  ret_count := 0;
  engine_active := false;
  undefine engine_entry;
  undefine engine_line;
  credits := CREDITS;
end;

-- f_rst_n keeps the scheduler queue and the owed-beat count, and resets
-- the top's command beats
procedure fabric_reset();
begin
  for e : entry_t do
    clear_entry(e);
  end;
  clear_channel();
  owed := false;
  discard := reads_in_dfi();
  for g : group_t do
    for l : line_t do
      latest[g][l] := controller_value(g, l);
    end;
  end;
end;

procedure channel_reset();
begin
  for e : entry_t do
    if INVALIDATE_ALL_ON_M_RESET
       | dir[e].state = FILLING | dir[e].state = SPLITTING | any_pending(e) then
      clear_entry(e);
    end;
  end;
  clear_channel();
  undefine dfi;
  dfi_count := 0;
  discard := 0;
  for g : group_t do
    for l : line_t do
      latest[g][l] := memory_value(memory[g], l);
    end;
  end;
end;

-- ---------------------------------------------------------------- start
ruleset bad_tag : boolean do
startstate "all groups zero"
var
  first : boolean;
begin
  for e : entry_t do
    clear_entry(e);
  end;
  owed   := false;
  second := false;
  window := NO_RESET;
  clear_channel();
  undefine dfi;
  dfi_count := 0;
  discard := 0;
  undefine memory;
  first := true;
  for g : group_t do
    memory[g].tag_ok := !(bad_tag & first);
    first := false;
    memory[g].split  := false;
    for l : line_t do
      memory[g].packed[l] := 0;
      latest[g][l] := 0;
    end;
  end;
  resets_left := RESET_RUN ? 1 : 0;
end;
end;

-- ---------------------------------------------------------------- L2 requests
ruleset g : group_t; l : line_t do
rule "read HIT"
  settled() & channel_ready() & find_entry(g)
  & dir[entry_of(g)].state = VALID & !dir[entry_of(g)].pending[l]
==>
begin
  assert dir[entry_of(g)].slot[l] = latest[g][l] "HIT returns a stale line";
end;

rule "read BYPASS"
  settled() & channel_ready() & find_entry(g) & dir[entry_of(g)].state = BYPASS
==>
begin
  assert controller_value(g, l) = latest[g][l] "BYPASS read finds a stale line in memory";
end;
end;

-- a wide write does not fit the group base and overflows
ruleset g : group_t; l : line_t; v : value_t; wide : boolean do
rule "write ACK"
  settled() & !(wide & v = 0) & channel_ready() & find_entry(g)
  & dir[entry_of(g)].state = VALID & !dir[entry_of(g)].pending[l]
  & credits > 0 & cmd_count < CMD_DEPTH
==>
var
  e : entry_t;
  c : cmd_t;
begin
  e := entry_of(g);
  dir[e].pending[l] := true;
  credits := credits - 1;
  c.kind  := CMD_WRITE;
  c.entry := e;
  c.group := g;
  c.line  := l;
  c.value := v;
  c.wide  := wide;
  first_beat(c);
  latest[g][l] := v;
end;
end;

ruleset g : group_t; e : entry_t do
rule "MISS"
  settled() & channel_ready() & !find_entry(g) & !fill_running() & is_victim(e)
  & cmd_count < CMD_DEPTH
==>
var
  c : cmd_t;
begin
  clear_entry(e);
  dir[e].state := FILLING;
  dir[e].group := g;
  dir[e].header := false;
  undefine c;
  c.kind  := CMD_FETCH;
  c.entry := e;
  c.group := g;
  first_beat(c);
end;
end;

-- ---------------------------------------------------------------- top: return records
rule "top takes return record"
  settled() & ret_count > 0
==>
var
  r : ret_t;
  e : entry_t;
  g : group_t;
begin
  r := ret[0];
  e := r.entry;
  ret_pop();
  switch r.kind

  case RET_FILL_HEADER:
    assert dir[e].state = FILLING & !dir[e].header "FILL_HEADER not expected";
    if r.bypass then
      g := dir[e].group;
      clear_entry(e);
      dir[e].state := BYPASS;
      dir[e].group := g;
    else
      for l : line_t do
        if r.formats[l] = 0 then
          dir[e].slot[l] := 0;
        end;
      end;
      dir[e].header    := true;
      dir[e].remaining := r.count;
      if r.count = 0 then
        dir[e].state := VALID;
        undefine dir[e].header;
        undefine dir[e].remaining;
      end;
    end;

  case RET_FILL_LINE:
    assert dir[e].state = FILLING & dir[e].header & dir[e].remaining > 0 "FILL_LINE not expected";
    assert isundefined(dir[e].slot[r.line]) "FILL_LINE for a line already present";
    dir[e].slot[r.line] := r.value;
    dir[e].remaining := dir[e].remaining - 1;
    if dir[e].remaining = 0 then
      dir[e].state := VALID;
      undefine dir[e].header;
      undefine dir[e].remaining;
    end;

  case RET_UPDATE:
    assert dir[e].state = VALID & dir[e].pending[r.line] "UPDATE not expected";
    dir[e].slot[r.line] := r.value;
    dir[e].pending[r.line] := false;
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;

  case RET_SPLIT:
    assert dir[e].state = VALID & any_pending(e) & !engine_active "SPLIT not expected";
    dir[e].state  := SPLITTING;
    engine_active := true;
    engine_entry  := e;
    engine_line   := 0;

  case RET_SPLIT_DONE:
    assert dir[e].state = SPLITTING & !engine_active "SPLIT_DONE not expected";
    assert r.count = pending_count(e) "SPLIT_DONE count differs from the group's pending lines";
    assert credits + r.count <= CREDITS "SPLIT_DONE returns credits never taken";
    credits := credits + r.count;
    for l : line_t do
      dir[e].pending[l] := false;
    end;
    undefine dir[e].slot;
    dir[e].state := BYPASS;

  end;
end;

-- ---------------------------------------------------------------- top: split engine
rule "split engine pushes WRITEBACK or SPLIT_END"
  settled() & engine_active & cmd_count < CMD_DEPTH
==>
var
  c : cmd_t;
begin
  undefine c;
  c.entry := engine_entry;
  c.group := dir[engine_entry].group;
  if engine_line < LINES then
    c.kind  := CMD_WRITEBACK;
    c.line  := engine_line;
    c.value := dir[engine_entry].slot[engine_line];
    engine_line := engine_line + 1;
  else
    c.kind := CMD_SPLIT_END;
    engine_active := false;
    undefine engine_entry;
    undefine engine_line;
  end;
  first_beat(c);
end;

-- ---------------------------------------------------------------- channel: commands
rule "channel takes FETCH"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_FETCH
  & ret_room() & dfi_count < DFI_DEPTH
==>
begin
  assert parser = PARSER_IDLE "FETCH while a fill runs";
  parser     := PARSER_HEADER;
  fill_entry := cmd[0].entry;
  fill_group := cmd[0].group;
  reserved   := reserved + 1;
  dfi_push(OP_FETCH_HEADER, cmd[0].group, 0, 0);
  cmd_pop();
end;

rule "channel queues WRITE of a splitting group"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_WRITE & group_queued(cmd[0].group)
==>
var
  q : queued_t;
begin
  q.entry := cmd[0].entry;
  q.group := cmd[0].group;
  q.line  := cmd[0].line;
  q.value := cmd[0].value;
  queue_push(q);
  cmd_pop();
end;

rule "channel starts a split on overflow"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_WRITE & !group_queued(cmd[0].group)
  & cmd[0].wide & (split_active | ret_room())
==>
var
  q : queued_t;
begin
  q.entry := cmd[0].entry;
  q.group := cmd[0].group;
  q.line  := cmd[0].line;
  q.value := cmd[0].value;
  queue_push(q);
  if !split_active then
    split_active := true;
    split_group  := q.group;
    send_ret_simple(RET_SPLIT, q.entry);
  end;
  cmd_pop();
end;

rule "channel re-encodes WRITE"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_WRITE & !group_queued(cmd[0].group)
  & !cmd[0].wide & ret_room() & dfi_count < DFI_DEPTH
==>
var
  r : ret_t;
begin
  dfi_push(OP_WRITE_ENCODED, cmd[0].group, cmd[0].line, cmd[0].value);
  undefine r;
  r.kind  := RET_UPDATE;
  r.entry := cmd[0].entry;
  r.line  := cmd[0].line;
  r.value := cmd[0].value;
  ret_push(r);
  cmd_pop();
end;

rule "channel takes WRITEBACK"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_WRITEBACK & dfi_count < DFI_DEPTH
==>
begin
  assert split_active & split_group = cmd[0].group "WRITEBACK outside a split";
  dfi_push(OP_WRITE_LINE, cmd[0].group, cmd[0].line, cmd[0].value);
  cmd_pop();
end;

rule "channel takes SPLIT_END"
  settled() & cmd_count > 0 & cmd[0].kind = CMD_SPLIT_END
  & ret_room() & dfi_count + queued_of(cmd[0].group) < DFI_DEPTH
==>
var
  g     : group_t;
  r     : ret_t;
  n     : queue_count_t;
  keep  : array [queue_index_t] of queued_t;
  kept  : queue_count_t;
begin
  g := cmd[0].group;
  assert split_active & split_group = g "SPLIT_END outside a split";

  -- drain the group's lines in ACK order
  n := 0;
  kept := 0;
  undefine keep;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].group = g then
        dfi_push(OP_WRITE_LINE, g, queue[i].line, queue[i].value);
        n := n + 1;
      else
        keep[kept] := queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  queue := keep;
  queue_count := kept;

  -- split flag, then SPLIT_DONE
  dfi_push(OP_WRITE_FLAG, g, 0, 0);
  undefine r;
  r.kind  := RET_SPLIT_DONE;
  r.entry := cmd[0].entry;
  r.count := n;
  ret_push(r);
  split_active := false;
  undefine split_group;
  cmd_pop();
end;

rule "channel starts a queued split"
  settled() & !split_active & queue_count > 0 & ret_room()
==>
begin
  split_active := true;
  split_group  := queue[0].group;
  send_ret_simple(RET_SPLIT, queue[0].entry);
end;

-- ---------------------------------------------------------------- channel: fill parser
rule "fill parser issues FETCH_SLOT"
  settled() & parser = PARSER_SLOTS & (exists l : line_t do to_fetch[l] endexists)
  & ret_room() & dfi_count < DFI_DEPTH
==>
var
  done : boolean;
begin
  done := false;
  for l : line_t do
    if !done & to_fetch[l] then
      to_fetch[l] := false;
      reserved := reserved + 1;
      dfi_push(OP_FETCH_SLOT, fill_group, l, 0);
      done := true;
    end;
  end;
end;

-- ---------------------------------------------------------------- scheduler
rule "scheduler executes head command"
  settled() & dfi_count > 0
==>
var
  d : dfi_t;
  r : ret_t;
  m : memory_group_t;
  n : count_t;
begin
  d := dfi[0];
  dfi_pop();
  switch d.op

  case OP_FETCH_HEADER:
    if discard > 0 then
      discard := discard - 1;
    else
      assert parser = PARSER_HEADER & fill_group = d.group "header beat not expected";
      m := memory[d.group];
      undefine r;
      r.kind  := RET_FILL_HEADER;
      r.entry := fill_entry;
      if !m.tag_ok | m.split then
        r.bypass := true;
        r.failed := !m.tag_ok;
        r.count  := 0;
        parser := PARSER_IDLE;
        undefine fill_entry;
        undefine fill_group;
      else
        r.bypass := false;
        r.failed := false;
        n := 0;
        for l : line_t do
          r.formats[l] := m.packed[l];
          to_fetch[l]  := m.packed[l] != 0;
          if m.packed[l] != 0 then
            n := n + 1;
          end;
        end;
        r.count := n;
        if n = 0 then
          parser := PARSER_IDLE;
          undefine fill_entry;
          undefine fill_group;
        else
          parser := PARSER_SLOTS;
        end;
      end;
      reserved := reserved - 1;
      ret_push(r);
    end;

  case OP_FETCH_SLOT:
    if discard > 0 then
      discard := discard - 1;
    else
      assert parser = PARSER_SLOTS & fill_group = d.group "slot beat not expected";
      undefine r;
      r.kind  := RET_FILL_LINE;
      r.entry := fill_entry;
      r.line  := d.line;
      r.value := memory[d.group].packed[d.line];
      reserved := reserved - 1;
      ret_push(r);
      if !(exists l : line_t do to_fetch[l] endexists) & reads_in_dfi() = 0 then
        parser := PARSER_IDLE;
        undefine fill_entry;
        undefine fill_group;
      end;
    end;

  else
    apply_write(memory[d.group], d);
  end;
end;

-- ---------------------------------------------------------------- resets
rule "f_rst_n"
  settled() & resets_left > 0
==>
begin
  fabric_reset();
  resets_left := 0;
end;

rule "m_rst_n"
  settled() & resets_left > 0
==>
begin
  channel_reset();
  resets_left := 0;
end;

-- ---------------------------------------------------------------- command beats
-- The second beat follows the first in the next cycle. A raw reset asserted
-- in between closes the partition's write port at once, while the top's
-- registered copy of ch_ready is still high at that edge, so the beat is
-- sent to a closed port.
rule "top sends a WRITE's second beat"
  owed
==>
begin
  second_beat();
end;

ruleset fabric : boolean do
rule "raw reset asserted between a WRITE's beats"
  owed & window = NO_RESET & resets_left > 0
==>
begin
  if fabric then
    window := F_ASSERTED;
  else
    window := M_ASSERTED;
  end;
  resets_left := 0;
end;
end;

-- the partition's timed reset clears the half entry and the beat flag; the
-- top sends nothing until its copy of ch_ready rises again
rule "raw reset released"
  window != NO_RESET & (!owed | !OWED_BEAT_BEFORE_RELEASE)
==>
begin
  if window = F_ASSERTED then
    fabric_reset();
  else
    channel_reset();
  end;
  window := NO_RESET;
end;

-- ---------------------------------------------------------------- properties
invariant "one entry per group"
  forall a : entry_t do forall b : entry_t do
    (a != b & dir[a].state != INVALID & dir[b].state != INVALID) -> dir[a].group != dir[b].group
  endforall endforall;

-- a write lost in a reset window keeps its pending bit until the release
invariant "one owner of each line's latest write"
  window = NO_RESET ->
  forall g : group_t do forall l : line_t do
    writes_in_flight(g, l) <= 1
    & ((writes_in_flight(g, l) = 1 | (split_done_in_flight(g) & dir[entry_of(g)].pending[l]))
       = (find_entry(g) & dir[entry_of(g)].pending[l]))
  endforall endforall;

invariant "credits plus pending lines are constant"
  credits + pending_lines() = CREDITS;

invariant "quiescent memory holds the latest values"
  idle() ->
    forall g : group_t do forall l : line_t do
      memory_value(memory[g], l) = latest[g][l]
      & ((find_entry(g) & dir[entry_of(g)].state = VALID) -> dir[entry_of(g)].slot[l] = latest[g][l])
    endforall endforall;

liveness "returns to idle without a reset"
  RESET_RUN | idle();
