-- ----------------------------------------------------------------
-- flb_table_pipe.m
-- Bank and top pipeline, cycle by cycle
-- ----------------------------------------------------------------

-- ----------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------
const
  ROWS      : 2;
  SLOTS     : 2;
  FLOWS     : 2;
  TRK       : 2;
  MQ        : 2;
  DRAIN     : 3;
  PICK_WAIT : 1;

  -- 1 keeps an entry that matched at edge 4 from being replaced by any fill
  -- at edge 5, 0 is the replacement rule as first written
  HOLD_MATCHED : 1;

type
  row_t   : 0..ROWS-1;
  slot_t  : 0..SLOTS-1;
  flow_t  : 0..FLOWS-1;
  trk_t   : 0..TRK-1;
  mqcnt_t : 0..MQ;
  mask_t  : array [slot_t] of boolean;

  slot_rec : record
    valid : boolean;
    sig   : flow_t;
    aged  : boolean;
  end;
  row_rec : array [slot_t] of slot_rec;

  edge4_rec : record
    valid   : boolean;
    flow    : flow_t;
    row     : row_t;
    tag_hit : boolean;
    data    : row_rec;
  end;

  result_rec : record
    valid : boolean;
    flow  : flow_t;
    row   : row_t;
    hit   : boolean;
    slot  : slot_t;
    aged  : boolean;
    free  : mask_t;
  end;

  buffer_rec : record
    valid   : boolean;
    tag     : row_t;
    dirty   : boolean;
    filling : boolean;
    data    : row_rec;
  end;

  op_t : enum { INSERT, REFRESH };

  cmd_rec : record
    op   : op_t;
    id   : trk_t;
    row  : row_t;
    slot : slot_t;
    sig  : flow_t;
  end;

  done_rec : record
    valid   : boolean;
    tracked : boolean;
    id      : trk_t;
  end;

  phase_t : enum { T_PICK, T_QUEUED, T_SENT, T_DRAIN };

  entry_rec : record
    valid : boolean;
    flow  : flow_t;
    row   : row_t;
    slot  : slot_t;
    phase : phase_t;
    count : 0..DRAIN;
  end;

var
  accepted   : array [0..1] of boolean;
  edge3      : result_rec;
  edge4      : edge4_rec;
  stage      : array [0..2] of result_rec;
  buffer     : buffer_rec;
  sram       : array [row_t] of row_rec;
  newest     : array [row_t] of row_rec;
  mq         : array [0..MQ-1] of cmd_rec;
  mq_count   : mqcnt_t;
  mt         : cmd_rec;
  mt_valid   : boolean;
  mt_ready   : boolean;
  done_bank  : done_rec;
  done_top   : done_rec;
  trk        : array [trk_t] of entry_rec;
  refresh    : cmd_rec;
  refresh_ok : boolean;
  sweep_row  : row_t;
  sweep_due  : boolean;

-- ----------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------
function row_of(f: flow_t): row_t;
begin
  return (f = 2) ? 1 : 0;
end;

procedure clear_slot(var x: slot_rec);
begin
  x.valid := false;
  x.sig := 0;
  x.aged := false;
end;

procedure clear_result(var x: result_rec);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_entry(t: trk_t);
begin
  undefine trk[t];
  trk[t].valid := false;
end;

function reserved(r: row_t; s: slot_t): boolean;
begin
  return exists t: trk_t do
    trk[t].valid & trk[t].row = r & trk[t].slot = s end;
end;

function tracked(f: flow_t): boolean;
begin
  return exists t: trk_t do trk[t].valid & trk[t].flow = f end;
end;

function stored(r: row_t; f: flow_t): boolean;
begin
  return exists s: slot_t do newest[r][s].valid & newest[r][s].sig = f end;
end;

function view(f: flow_t; r: row_t; d: row_rec): result_rec;
var x: result_rec;
begin
  undefine x;
  x.valid := true;
  x.flow := f;
  x.row := r;
  x.hit := false;
  for s: slot_t do
    x.free[s] := !d[s].valid;
    if !x.hit & d[s].valid & d[s].sig = f then
      x.hit := true;
      x.slot := s;
      x.aged := d[s].aged;
    end;
  end;
  return x;
end;

-- ----------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------
ruleset input: 0..FLOWS do
ruleset tick: boolean do
rule "clock"
  input = FLOWS | !(accepted[0] & accepted[1])
==>
var old_buffer: buffer_rec; old_edge3: result_rec; old_edge4: edge4_rec;
    l: result_rec; head: cmd_rec; written: boolean; d: row_rec;
    take: boolean; tk: trk_t; fs: slot_t; found: boolean; c: cmd_rec;
    sent: boolean; next_done: done_rec; r: row_t; held: boolean;
begin
  old_buffer := buffer;
  old_edge3 := edge3;
  old_edge4 := edge4;
  take := false;
  found := false;

  -- edge 8: hit merge and tracker
  l := stage[2];
  if l.valid then
    if tracked(l.flow) then
      -- port from the tracker
    elsif l.hit then
      if l.aged & !refresh_ok then
        refresh.op := REFRESH;
        refresh.id := 0;
        refresh.row := l.row;
        refresh.slot := l.slot;
        refresh.sig := l.flow;
        refresh_ok := true;
      end;
    else
      assert !stored(l.row, l.flow) "lookup missed a stored flow after its entry was freed";
      found := false;
      for s: slot_t do
        if !found & l.free[s] & !reserved(l.row, s) then found := true; fs := s; end;
      end;
      take := false;
      for t: trk_t do
        if !take & !trk[t].valid then take := true; tk := t; end;
      end;
      if found & take then
        trk[tk].valid := true;
        trk[tk].flow := l.flow;
        trk[tk].row := l.row;
        trk[tk].slot := fs;
        trk[tk].phase := T_PICK;
        trk[tk].count := PICK_WAIT;
      end;
    end;
  end;

  -- tracker timers, entries taken at this edge start next cycle
  for t: trk_t do
    if trk[t].valid & !(take & found & t = tk) then
      if trk[t].phase = T_PICK then
        trk[t].count := trk[t].count - 1;
        if trk[t].count = 0 then trk[t].phase := T_QUEUED; end;
      elsif trk[t].phase = T_DRAIN then
        trk[t].count := trk[t].count - 1;
        if trk[t].count = 0 then clear_entry(t); end;
      end;
    end;
  end;
  if done_top.valid & done_top.tracked then
    assert trk[done_top.id].valid & trk[done_top.id].phase = T_SENT "DONE for an entry that sent nothing";
    trk[done_top.id].phase := T_DRAIN;
    trk[done_top.id].count := DRAIN;
  end;

  -- bank queue takes the bus register
  if mt_valid then
    assert mq_count < MQ "bank command queue overflow";
    mq[mq_count] := mt;
    mq_count := mq_count + 1;
  end;

  -- top drives the bus from the ready flop of the last cycle
  sent := false;
  undefine mt;
  if mt_ready then
    for t: trk_t do
      if !sent & trk[t].valid & trk[t].phase = T_QUEUED then
        mt.op := INSERT;
        mt.id := t;
        mt.row := trk[t].row;
        mt.slot := trk[t].slot;
        mt.sig := trk[t].flow;
        trk[t].phase := T_SENT;
        sent := true;
      end;
    end;
    if !sent & refresh_ok then
      mt := refresh;
      undefine refresh;
      refresh_ok := false;
      sent := true;
    end;
  end;
  mt_valid := sent;

  -- row buffer write: queue head first, then the sweep
  written := false;
  undefine next_done;
  next_done.valid := false;
  if mq_count > 0 then
    head := mq[0];
    if old_buffer.valid & old_buffer.tag = head.row & !old_buffer.filling then
      d := buffer.data;
      if head.op = INSERT then
        assert !d[head.slot].valid "reserved slot was taken before its insert";
        assert !stored(head.row, head.sig) "flow inserted twice";
        d[head.slot].valid := true;
        d[head.slot].sig := head.sig;
        d[head.slot].aged := false;
      elsif d[head.slot].valid & d[head.slot].sig = head.sig then
        d[head.slot].aged := false;
      end;
      buffer.data := d;
      buffer.dirty := true;
      newest[head.row] := d;
      written := true;
      next_done.valid := true;
      next_done.tracked := (head.op = INSERT);
      next_done.id := head.id;
      for i: 0..MQ-1 do
        if i+1 < mq_count then mq[i] := mq[i+1]; else undefine mq[i]; end;
      end;
      mq_count := mq_count - 1;
    end;
  end;
  if !written & sweep_due & old_buffer.valid & old_buffer.tag = sweep_row & !old_buffer.filling then
    d := buffer.data;
    for s: slot_t do
      if d[s].valid then
        if d[s].aged then clear_slot(d[s]); else d[s].aged := true; end;
      end;
    end;
    buffer.data := d;
    buffer.dirty := true;
    newest[sweep_row] := d;
    written := true;
    sweep_due := false;
    sweep_row := (sweep_row + 1) % ROWS;
  end;

  -- fill data lands one edge after its read
  if old_buffer.filling then
    buffer.filling := false;
  end;

  -- one SRAM access: the lookup first, then maintenance
  held := HOLD_MATCHED = 1 & old_edge4.valid & old_edge4.tag_hit;
  if old_edge3.valid then
    r := old_edge3.row;
    edge4.valid := true;
    edge4.flow := old_edge3.flow;
    edge4.row := r;
    edge4.tag_hit := old_buffer.valid & old_buffer.tag = r;
    if edge4.tag_hit then
      undefine edge4.data;
    else
      edge4.data := sram[r];
      -- a clean entry may be replaced, except one that the queue head or the
      -- sweep is waiting for, so that maintenance cannot be starved by lookups
      if !buffer.dirty & !old_buffer.filling & !written &
         !(mq_count > 0 & buffer.valid & buffer.tag = mq[0].row) &
         !(sweep_due & buffer.valid & buffer.tag = sweep_row) &
         !held then
        buffer.valid := true;
        buffer.tag := r;
        buffer.dirty := false;
        buffer.filling := true;
        buffer.data := sram[r];
      end;
    end;
  else
    undefine edge4;
    edge4.valid := false;
    if old_buffer.valid & old_buffer.dirty then
      sram[old_buffer.tag] := old_buffer.data;
      if !written then buffer.dirty := false; end;
    elsif mq_count > 0 & !old_buffer.filling & !written & !held &
          !(old_buffer.valid & old_buffer.tag = mq[0].row) then
      buffer.valid := true;
      buffer.tag := mq[0].row;
      buffer.dirty := false;
      buffer.filling := true;
      buffer.data := sram[mq[0].row];
    elsif sweep_due & !old_buffer.filling & !written & !held &
          !(old_buffer.valid & old_buffer.tag = sweep_row) then
      buffer.valid := true;
      buffer.tag := sweep_row;
      buffer.dirty := false;
      buffer.filling := true;
      buffer.data := sram[sweep_row];
    end;
  end;

  -- edge 5: buffered copy with this edge's writes, or the SRAM output
  for i: 0..1 do stage[2-i] := stage[1-i]; end;
  if old_edge4.valid then
    if old_edge4.tag_hit then
      d := buffer.data;
    else
      d := old_edge4.data;
    end;
    assert d = newest[old_edge4.row] "row selected at edge 5 is not the newest copy";
    stage[0] := view(old_edge4.flow, old_edge4.row, d);
  else
    clear_result(stage[0]);
  end;

  -- edge 3 and admission
  if input < FLOWS then
    edge3.valid := true;
    edge3.flow := input;
    edge3.row := row_of(input);
  else
    clear_result(edge3);
  end;
  accepted[1] := accepted[0];
  accepted[0] := (input < FLOWS);

  -- replies
  done_top := done_bank;
  done_bank := next_done;

  -- two free entries cover the command already on the bus
  mt_ready := (MQ - mq_count >= 2);

  if tick then sweep_due := true; end;
end;
end;
end;

-- ----------------------------------------------------------------
-- Start after initialization
-- ----------------------------------------------------------------
startstate
begin
  accepted[0] := false;
  accepted[1] := false;
  clear_result(edge3);
  undefine edge4;
  edge4.valid := false;
  for i: 0..2 do clear_result(stage[i]); end;
  undefine buffer;
  buffer.valid := false;
  buffer.dirty := false;
  buffer.filling := false;
  for r: row_t do
    for s: slot_t do
      clear_slot(sram[r][s]);
      clear_slot(newest[r][s]);
    end;
  end;
  undefine mq;
  mq_count := 0;
  undefine mt;
  mt_valid := false;
  mt_ready := true;
  undefine done_bank;
  done_bank.valid := false;
  undefine done_top;
  done_top.valid := false;
  for t: trk_t do clear_entry(t); end;
  undefine refresh;
  refresh_ok := false;
  sweep_row := 0;
  sweep_due := false;
end;

-- ----------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------
invariant "newest copy equals the reference row"
  forall r: row_t do
    (buffer.valid & buffer.tag = r)
      ? (buffer.data = newest[r] & (buffer.dirty | sram[r] = newest[r]))
      : sram[r] = newest[r]
  end;

invariant "one reservation per slot"
  forall t1: trk_t do forall t2: trk_t do
    (t1 != t2 & trk[t1].valid & trk[t2].valid)
    -> !(trk[t1].row = trk[t2].row & trk[t1].slot = trk[t2].slot)
  end end;

invariant "one entry per flow"
  forall t1: trk_t do forall t2: trk_t do
    (t1 != t2 & trk[t1].valid & trk[t2].valid) -> trk[t1].flow != trk[t2].flow
  end end;

ruleset t: trk_t do
  liveness "tracker entry can be freed" !trk[t].valid;
end;

liveness "command queue can empty" mq_count = 0;
