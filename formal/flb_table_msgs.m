-- ----------------------------------------------------------------
-- flb_table_msgs.m
-- Flow-table messages between top and banks
-- ----------------------------------------------------------------

-- ----------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------
const
  BANKS  : 2;
  ROWS   : 2;
  SLOTS  : 1;
  FLOWS  : 3;
  PORTS  : 2;
  TRK    : 2;
  LOOKUPS: 2;
  MQ     : 1;
  REPLIES: 1;

  -- 1 applies the corrected rule (whole destination row reserved while a
  -- COPY is open), 0 the rule as first written
  COPY_ROW_RESERVE: 1;

  -- 0 removes the aging sweep or the port failure, for short searches
  AGING     : 1;
  PORT_DOWN : 1;

  -- 1 lets the filter of signature bits match a flow that was never put
  CHANCE_MATCH: 1;

type
  bank_t  : 0..BANKS-1;
  row_t   : 0..ROWS-1;
  slot_t  : 0..SLOTS-1;
  flow_t  : 0..FLOWS-1;
  port_t  : 0..PORTS-1;
  -- tracker entries are taken in no fixed order, and no rule or property
  -- tells one from another, so rumur reduces by their symmetry
  trk_t   : scalarset(TRK);
  lkpos_t : 0..LOOKUPS-1;
  lkcnt_t : 0..LOOKUPS;
  mqcnt_t : 0..MQ;
  rpcnt_t : 0..REPLIES;
  mask_t  : array [slot_t] of boolean;

  slot_rec : record
    valid : boolean;
    sig   : flow_t;
    port  : port_t;
  end;

  op_t : enum { INSERT, REBIND, REFRESH, READ, COPY, REPLACE, INVALIDATE };

  cmd_rec : record
    op    : op_t;
    id    : trk_t;
    move  : boolean;
    row   : row_t;
    slot  : slot_t;
    sig   : flow_t;
    nsig  : flow_t;
    port  : port_t;
    mask  : mask_t;
  end;

  reply_rec : record
    op    : op_t;
    id    : trk_t;
    move  : boolean;
    ok    : boolean;
    slot  : slot_t;
    sig   : flow_t;
    port  : port_t;
  end;

  entry_kind_t : enum { E_INSERT, E_REBIND, E_VICTIM };
  phase_t      : enum { P_PICK, P_READY, P_SENT, P_MOVE, P_DRAIN };

  entry_rec : record
    valid     : boolean;
    kind      : entry_kind_t;
    sig       : flow_t;
    port      : port_t;
    port_known: boolean;
    has_slot  : boolean;
    row_hold  : boolean;
    bank      : bank_t;
    row       : row_t;
    slot      : slot_t;
    phase     : phase_t;
    lag       : lkcnt_t;
  end;

  bank_view : record
    hit   : boolean;
    slot  : slot_t;
    port  : port_t;
    row   : row_t;
    free  : mask_t;
  end;

  lookup_rec : record
    flow  : flow_t;
    read  : boolean;
    view  : array [bank_t] of bank_view;
  end;

  move_phase_t : enum { M_IDLE, M_SEND_READ, M_READ, M_SEND_COPY, M_COPY,
                        M_SEND_REPLACE, M_REPLACE, M_SEND_INSERT, M_INSERT };

  move_rec : record
    phase   : move_phase_t;
    flow    : flow_t;
    entry   : trk_t;
    port    : port_t;
    attempt : bank_t;
    victim  : flow_t;
    vport   : port_t;
    ventry  : trk_t;
    dest    : bank_t;
    lag     : lkcnt_t;
  end;

var
  table     : array [bank_t] of array [row_t] of array [slot_t] of slot_rec;
  mq        : array [bank_t] of array [0..MQ-1] of cmd_rec;
  mq_count  : array [bank_t] of mqcnt_t;
  rp        : array [bank_t] of array [0..REPLIES-1] of reply_rec;
  rp_count  : array [bank_t] of rpcnt_t;
  trk       : array [trk_t] of entry_rec;
  lk        : array [lkpos_t] of lookup_rec;
  lk_count  : lkcnt_t;
  picks     : array [0..TRK-1] of trk_t;
  pick_count: 0..TRK;
  filter    : array [flow_t] of boolean;
  mv        : move_rec;
  down      : boolean;
  bound     : array [flow_t] of port_t;
  is_bound  : array [flow_t] of boolean;
  aged_out  : array [flow_t] of boolean;

-- ----------------------------------------------------------------
-- Hashes
-- ----------------------------------------------------------------
-- rows (bank 0, bank 1): flow 0 (0, 1), flow 1 (1, 0), flow 2 (0, 0), flow 3 (1, 1)
function row_of(b: bank_t; f: flow_t): row_t;
begin
  if b = 0 then
    return f % 2;
  else
    return (f = 0 | f = 3) ? 1 : 0;
  end;
end;

function rendezvous(f: flow_t): port_t;
begin
  if down then
    return 0;
  end;
  return f % 2;
end;

function port_up(p: port_t): boolean;
begin
  return !(down & p = 1);
end;

function victim_slot(f: flow_t; k: bank_t): slot_t;
begin
  return (f + k) % SLOTS;
end;

-- ----------------------------------------------------------------
-- Tracker functions
-- ----------------------------------------------------------------
function reserved(b: bank_t; r: row_t; s: slot_t): boolean;
begin
  return exists t: trk_t do
    trk[t].valid &
    ((trk[t].has_slot & trk[t].bank = b & trk[t].row = r & trk[t].slot = s) |
     (trk[t].row_hold & trk[t].bank = b & trk[t].row = r))
  end;
end;

function reserved_by_other(b: bank_t; r: row_t; s: slot_t; own: trk_t): boolean;
begin
  return exists t: trk_t do
    t != own & trk[t].valid &
    ((trk[t].has_slot & trk[t].bank = b & trk[t].row = r & trk[t].slot = s) |
     (trk[t].row_hold & trk[t].bank = b & trk[t].row = r))
  end;
end;

function match_entry(f: flow_t): boolean;
begin
  return exists t: trk_t do trk[t].valid & trk[t].sig = f end;
end;

function free_entry(): boolean;
begin
  return exists t: trk_t do !trk[t].valid end;
end;

procedure clear_entry(t: trk_t);
begin
  undefine trk[t];
  trk[t].valid := false;
end;

function lookups_read(): lkcnt_t;
var n: lkcnt_t;
begin
  n := 0;
  for i: lkpos_t do
    if i < lk_count then
      if lk[i].read then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure start_drain(t: trk_t);
var n: lkcnt_t;
begin
  -- lookups that have read the table and not yet merged hold the entry
  n := lookups_read();
  trk[t].phase := P_DRAIN;
  trk[t].lag   := n;

  -- a draining entry sends nothing, and without a slot it reserves nothing
  undefine trk[t].kind;
  if !trk[t].has_slot & !trk[t].row_hold then
    undefine trk[t].bank;
    undefine trk[t].row;
    undefine trk[t].slot;
  end;
  if n = 0 then
    clear_entry(t);
  end;
end;

-- Every free entry is cleared and named nowhere (invariant "free tracker
-- entry named nowhere"), so the choice of entry is one of symmetric states.
function take_entry(): trk_t;
var pick: trk_t;
begin
  undefine pick;
  for t: trk_t do
    if !trk[t].valid then pick := t; end;
  end;
  return pick;
end;

-- ----------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------
procedure send(b: bank_t; c: cmd_rec);
begin
  assert mq_count[b] < MQ "bank command queue overflow";
  mq[b][mq_count[b]] := c;
  mq_count[b] := mq_count[b] + 1;
end;

procedure reply(b: bank_t; r: reply_rec);
begin
  assert rp_count[b] < REPLIES "bank reply queue overflow";
  rp[b][rp_count[b]] := r;
  rp_count[b] := rp_count[b] + 1;
end;

procedure pop_mq(b: bank_t);
begin
  for i: 0..MQ-1 do
    if i+1 < mq_count[b] then mq[b][i] := mq[b][i+1]; else undefine mq[b][i]; end;
  end;
  undefine mq[b][MQ-1];
  mq_count[b] := mq_count[b] - 1;
end;

procedure pop_rp(b: bank_t);
begin
  for i: 0..REPLIES-1 do
    if i+1 < rp_count[b] then rp[b][i] := rp[b][i+1]; else undefine rp[b][i]; end;
  end;
  undefine rp[b][REPLIES-1];
  rp_count[b] := rp_count[b] - 1;
end;

-- checked when the port is known, against the port state of that step
procedure check_binding(f: flow_t; p: port_t);
begin
  if aged_out[f] then
    -- nothing is checked for an aged-out flow again, so its binding is
    -- left cleared and every such flow is one state
    return;
  end;
  if is_bound[f] then
    if port_up(bound[f]) then
      assert p = bound[f] "flow changed port while its port was up";
    else
      assert p = rendezvous(f) "flow on a down port not sent to the rendezvous port";
    end;
  end;
  bound[f] := p;
  is_bound[f] := true;
end;

procedure age_out(f: flow_t);
begin
  aged_out[f] := true;
  undefine bound[f];
  is_bound[f] := false;
end;

-- a decision that waits for a pick is checked when the pick returns
procedure push_decision(f: flow_t; p: port_t; pend: boolean);
begin
  if !pend then check_binding(f, p); end;
end;

function reserve_mask(b: bank_t; r: row_t): mask_t;
var m: mask_t;
begin
  for s: slot_t do m[s] := reserved(b, r, s); end;
  return m;
end;

-- ----------------------------------------------------------------
-- Move search steps
-- ----------------------------------------------------------------
procedure move_next();
begin
  if mv.attempt = BANKS-1 then
    -- search failed, flow stays on its rendezvous port
    start_drain(mv.entry);
    undefine mv;
    mv.phase := M_IDLE;
  else
    mv.attempt := mv.attempt + 1;
    undefine mv.victim; undefine mv.vport; undefine mv.ventry; undefine mv.dest;
    mv.phase := M_SEND_READ;
  end;
end;

procedure move_ready();
begin
  if reserved(mv.attempt, row_of(mv.attempt, mv.flow), victim_slot(mv.flow, mv.attempt)) then
    move_next();
  else
    mv.phase := M_SEND_READ;
  end;
end;

-- ----------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------
ruleset f: flow_t do
rule "lookup reads rows"
  lk_count < LOOKUPS
==>
var i: lkpos_t; r: row_t; hit: boolean;
begin
  i := lk_count;
  lk_count := lk_count + 1;
  lk[i].flow := f;

  -- all banks in one step
  for b: bank_t do
    r := row_of(b, f);
    lk[i].view[b].row := r;
    lk[i].view[b].hit := false;
    undefine lk[i].view[b].slot;
    undefine lk[i].view[b].port;
    for s: slot_t do
      lk[i].view[b].free[s] := !table[b][r][s].valid;
    end;
    for s: slot_t do
      if !lk[i].view[b].hit & table[b][r][s].valid & table[b][r][s].sig = f then
        lk[i].view[b].hit := true;
        lk[i].view[b].slot := s;
        lk[i].view[b].port := table[b][r][s].port;
      end;
    end;
  end;
  lk[i].read := true;

  -- equal bindings where two banks hit
  for b1: bank_t do
    for b2: bank_t do
      if lk[i].view[b1].hit & lk[i].view[b2].hit then
        assert lk[i].view[b1].port = lk[i].view[b2].port "two banks hit with unequal bindings";
      end;
    end;
  end;

  -- The merge reads only the first bank that hit, and the free masks only
  -- after a miss, so the rest of a hit is cleared to one form.
  hit := false;
  for b: bank_t do
    if lk[i].view[b].hit & hit then
      lk[i].view[b].hit := false;
      undefine lk[i].view[b].slot;
      undefine lk[i].view[b].port;
    end;
    hit := hit | lk[i].view[b].hit;
  end;
  if hit then
    for b: bank_t do
      for s: slot_t do lk[i].view[b].free[s] := false; end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------
-- Hit merge
-- ----------------------------------------------------------------
-- the insert bank is left open among banks with a free, unreserved slot,
-- which covers every outcome of the queue-count and rotating-pointer choice
function open_slot(b: bank_t): boolean;
begin
  return exists s: slot_t do
    lk[0].view[b].free[s] & !reserved(b, lk[0].view[b].row, s) end;
end;

ruleset choice: bank_t do
rule "merge"
  lk_count > 0 & lk[0].read & (choice = 0 | open_slot(choice))
==>
var f: flow_t; l: lookup_rec; t: trk_t; hb: bank_t; hit: boolean;
    any_free: boolean; ib: bank_t; is: slot_t; fm: mask_t;
begin
  l := lk[0];
  f := l.flow;
  for i: 0..LOOKUPS-2 do
    if i+1 < lk_count then lk[i] := lk[i+1]; else undefine lk[i]; end;
  end;
  undefine lk[LOOKUPS-1];
  lk_count := lk_count - 1;

  hit := false;
  for b: bank_t do
    if !hit & l.view[b].hit then hit := true; hb := b; end;
  end;

  if match_entry(f) then
    -- case 1: tracker match, never rebound by a write
    for e: trk_t do
      if trk[e].valid & trk[e].sig = f then t := e; end;
    end;
    if !trk[t].port_known then
      push_decision(f, 0, true);
    elsif port_up(trk[t].port) then
      push_decision(f, trk[t].port, false);
    else
      push_decision(f, rendezvous(f), false);
    end;

  elsif hit then
    -- case 2: table hit
    if !port_up(l.view[hb].port) then
      push_decision(f, rendezvous(f), false);
      if free_entry() then
        t := take_entry();
        trk[t].valid := true;
        trk[t].kind := E_REBIND;
        trk[t].sig := f;
        trk[t].port := rendezvous(f);
        trk[t].port_known := true;
        trk[t].has_slot := true;
        trk[t].row_hold := false;
        trk[t].bank := hb;
        trk[t].row := l.view[hb].row;
        trk[t].slot := l.view[hb].slot;
        trk[t].phase := P_READY;
      end;
    else
      push_decision(f, l.view[hb].port, false);
    end;

  else
    -- case 3: miss, free masks cut by the reservations at this step
    any_free := false;
    for b: bank_t do
      fm := l.view[b].free;
      for s: slot_t do
        if fm[s] & reserved(b, l.view[b].row, s) then fm[s] := false; end;
      end;
      for s: slot_t do
        if fm[s] & (!any_free | (b = choice & ib != choice)) then
          any_free := true; ib := b; is := s;
        end;
      end;
    end;

    if any_free & free_entry() then
      t := take_entry();
      trk[t].valid := true;
      trk[t].kind := E_INSERT;
      trk[t].sig := f;
      trk[t].has_slot := true;
      trk[t].row_hold := false;
      trk[t].bank := ib;
      trk[t].row := l.view[ib].row;
      trk[t].slot := is;
      if filter[f] then
        -- 3a: learned with the rendezvous port
        trk[t].port := rendezvous(f);
        trk[t].port_known := true;
        trk[t].phase := P_READY;
        push_decision(f, rendezvous(f), false);
      else
        -- 3b: learned with a pick
        trk[t].port_known := false;
        trk[t].phase := P_PICK;
        picks[pick_count] := t;
        pick_count := pick_count + 1;
        push_decision(f, 0, true);
      end;
    elsif !any_free & free_entry() & mv.phase = M_IDLE & !filter[f] then
      -- 3c: move search
      t := take_entry();
      trk[t].valid := true;
      trk[t].kind := E_INSERT;
      trk[t].sig := f;
      trk[t].port := rendezvous(f);
      trk[t].port_known := true;
      trk[t].has_slot := false;
      trk[t].row_hold := false;
      trk[t].phase := P_MOVE;
      filter[f] := true;
      mv.flow := f;
      mv.entry := t;
      mv.port := rendezvous(f);
      mv.attempt := 0;
      move_ready();
      push_decision(f, rendezvous(f), false);
    else
      -- 3d: decided by the hash
      filter[f] := true;
      push_decision(f, rendezvous(f), false);
    end;
  end;

  -- an entry is released only once this lookup has been decided
  for e: trk_t do
    if trk[e].valid & trk[e].phase = P_DRAIN then
      trk[e].lag := trk[e].lag - 1;
      if trk[e].lag = 0 then clear_entry(e); end;
    end;
  end;

  if mv.phase = M_READ & mv.lag > 0 then
    mv.lag := mv.lag - 1;
  end;
end;
end;

-- ----------------------------------------------------------------
-- Filter
-- ----------------------------------------------------------------
-- Bits set by other flows can cover all four bits of a flow that was never
-- put. The model keeps such a match.
ruleset f: flow_t do
  rule "filter matches by chance"
    CHANCE_MATCH = 1 & !filter[f]
  ==>
  begin
    filter[f] := true;
  end;
end;

-- ----------------------------------------------------------------
-- Pick result
-- ----------------------------------------------------------------
ruleset p: port_t do
  rule "pick result"
    pick_count > 0 & port_up(p)
  ==>
  var t: trk_t;
  begin
    t := picks[0];
    for i: 0..TRK-2 do
      if i+1 < pick_count then picks[i] := picks[i+1]; else undefine picks[i]; end;
    end;
    undefine picks[TRK-1];
    pick_count := pick_count - 1;
    assert trk[t].valid & trk[t].phase = P_PICK "pick result for an entry not waiting";
    trk[t].port := p;
    trk[t].port_known := true;
    trk[t].phase := P_READY;
    check_binding(trk[t].sig, p);
  end;
end;

-- ----------------------------------------------------------------
-- Insert controller: commands to the banks
-- ----------------------------------------------------------------
ruleset t: trk_t do
  rule "send insert or rebind"
    trk[t].valid & trk[t].phase = P_READY & mq_count[trk[t].bank] < MQ
  ==>
  var c: cmd_rec;
  begin
    undefine c;
    c.op := (trk[t].kind = E_INSERT) ? INSERT : REBIND;
    c.id := t;
    c.move := false;
    c.row := trk[t].row;
    c.slot := trk[t].slot;
    c.sig := trk[t].sig;
    c.port := trk[t].port;
    send(trk[t].bank, c);
    trk[t].phase := P_SENT;
  end;
end;

rule "move: send read"
  mv.phase = M_SEND_READ & mq_count[mv.attempt] < MQ
==>
var c: cmd_rec;
begin
  undefine c;
  c.op := READ;
  c.id := mv.entry;
  c.move := true;
  c.row := row_of(mv.attempt, mv.flow);
  c.slot := victim_slot(mv.flow, mv.attempt);
  send(mv.attempt, c);
  mv.lag := 0;
  mv.phase := M_READ;
end;

rule "move: send copy"
  mv.phase = M_SEND_COPY & mq_count[mv.dest] < MQ
==>
var c: cmd_rec;
begin
  undefine c;
  c.op := COPY;
  c.id := mv.ventry;
  c.move := true;
  c.row := row_of(mv.dest, mv.victim);
  c.slot := 0;
  c.sig := mv.victim;
  c.port := mv.vport;
  -- the entry's own hold on the row is not a reservation against itself
  for s: slot_t do
    c.mask[s] := exists e: trk_t do
      trk[e].valid & trk[e].has_slot & trk[e].bank = mv.dest &
      trk[e].row = c.row & trk[e].slot = s end;
  end;
  send(mv.dest, c);
  mv.phase := M_COPY;
end;

rule "move: send replace"
  mv.phase = M_SEND_REPLACE & mq_count[mv.attempt] < MQ
==>
var c: cmd_rec;
begin
  undefine c;
  c.op := REPLACE;
  c.id := mv.ventry;
  c.move := true;
  c.row := row_of(mv.attempt, mv.flow);
  c.slot := victim_slot(mv.flow, mv.attempt);
  c.sig := mv.victim;
  c.nsig := mv.flow;
  c.port := mv.port;
  send(mv.attempt, c);
  mv.phase := M_REPLACE;
end;

rule "move: send insert"
  mv.phase = M_SEND_INSERT & mq_count[mv.attempt] < MQ
==>
var c: cmd_rec;
begin
  undefine c;
  c.op := INSERT;
  c.id := mv.entry;
  c.move := true;
  c.row := row_of(mv.attempt, mv.flow);
  c.slot := victim_slot(mv.flow, mv.attempt);
  c.sig := mv.flow;
  c.port := mv.port;
  send(mv.attempt, c);
  mv.phase := M_INSERT;
end;

-- ----------------------------------------------------------------
-- Bank: command queue head
-- ----------------------------------------------------------------
ruleset b: bank_t do
  rule "bank applies command"
    mq_count[b] > 0 & rp_count[b] < REPLIES
  ==>
  var c: cmd_rec; x: slot_rec; r: reply_rec; done: boolean;
  begin
    c := mq[b][0];
    pop_mq(b);
    x := table[b][c.row][c.slot];
    undefine r;
    r.op := c.op;
    r.id := c.id;
    r.move := c.move;
    r.slot := c.slot;
    r.ok := false;

    switch c.op
    case INSERT:
      if !x.valid then
        -- a reserved slot must still be free when its insert arrives
        table[b][c.row][c.slot].valid := true;
        table[b][c.row][c.slot].sig := c.sig;
        table[b][c.row][c.slot].port := c.port;
        r.ok := true;
      end;
    case REBIND:
      -- the top reads nothing of this reply but its arrival, so the flag
      -- stays false and both outcomes reply alike
      if x.valid & x.sig = c.sig then
        table[b][c.row][c.slot].port := c.port;
      end;
    case REFRESH:
      if x.valid & x.sig = c.sig then
        r.ok := true;
      end;
    case READ:
      r.ok := x.valid;
      if x.valid then r.sig := x.sig; r.port := x.port; end;
      mv.lag := lookups_read();
    case COPY:
      done := false;
      for s: slot_t do
        if !done & !table[b][c.row][s].valid & !c.mask[s] then
          assert !reserved_by_other(b, c.row, s, c.id) "COPY took a slot reserved by another entry";
          table[b][c.row][s].valid := true;
          table[b][c.row][s].sig := c.sig;
          table[b][c.row][s].port := c.port;
          r.slot := s;
          r.ok := true;
          done := true;
        end;
      end;
    case REPLACE:
      if x.valid & x.sig = c.sig then
        table[b][c.row][c.slot].sig := c.nsig;
        table[b][c.row][c.slot].port := c.port;
        r.ok := true;
      end;
    case INVALIDATE:
      if x.valid & x.sig = c.sig then
        undefine table[b][c.row][c.slot];
        table[b][c.row][c.slot].valid := false;
        r.ok := true;
      end;
    end;

    reply(b, r);
  end;

  -- ----------------------------------------------------------------
  -- Bank: aging sweep
  -- ----------------------------------------------------------------
  ruleset r: row_t do
    ruleset s: slot_t do
      -- The top only logs an AGED report, so the report is taken in the
      -- step that makes it. It still needs a free place in the reply queue.
      rule "sweep evicts slot"
        AGING = 1 & table[b][r][s].valid & rp_count[b] < REPLIES
      ==>
      begin
        age_out(table[b][r][s].sig);
        undefine table[b][r][s];
        table[b][r][s].valid := false;
      end;
    end;
  end;

  -- ----------------------------------------------------------------
  -- Top: replies from one bank, banks in any order
  -- ----------------------------------------------------------------
  -- A move's READ reply waits until the lookups that had read the table
  -- when the READ was applied are merged. The design merges a lookup that
  -- read a row before its slot was freed by the edge after the READ's DONE,
  -- two edges before the insert controller checks that slot.
  rule "top takes reply"
    rp_count[b] > 0 &
    !(mv.phase = M_READ & mv.attempt = b & mv.lag > 0 &
      rp[b][0].move & rp[b][0].op = READ)
  ==>
  var r: reply_rec; t: trk_t;
  begin
    r := rp[b][0];
    pop_rp(b);

    if r.op = REFRESH then
      -- no entry behind a refresh
    elsif !r.move then
      t := r.id;
      assert trk[t].valid & trk[t].phase = P_SENT "DONE for an entry that sent nothing";
      assert r.op = INSERT | r.op = REBIND "unexpected DONE op";
      if r.op = INSERT then
        assert r.ok "reserved slot was taken before its insert";
      end;
      start_drain(t);
    else
      switch r.op
      case READ:
        assert mv.phase = M_READ & r.id = mv.entry "unexpected READ reply";
        undefine mv.lag;
        if !r.ok then
          if reserved(mv.attempt, row_of(mv.attempt, mv.flow), victim_slot(mv.flow, mv.attempt)) then
            move_next();
          else
            -- victim aged out, insert the new flow there
            trk[mv.entry].has_slot := true;
            trk[mv.entry].bank := mv.attempt;
            trk[mv.entry].row := row_of(mv.attempt, mv.flow);
            trk[mv.entry].slot := victim_slot(mv.flow, mv.attempt);
            mv.phase := M_SEND_INSERT;
          end;
        elsif match_entry(r.sig) |
              reserved(mv.attempt, row_of(mv.attempt, mv.flow), victim_slot(mv.flow, mv.attempt)) then
          move_next();
        elsif !free_entry() then
          start_drain(mv.entry);
          undefine mv;
          mv.phase := M_IDLE;
        else
          t := take_entry();
          trk[t].valid := true;
          trk[t].kind := E_VICTIM;
          trk[t].sig := r.sig;
          trk[t].port := r.port;
          trk[t].port_known := true;
          trk[t].has_slot := false;
          trk[t].row_hold := (COPY_ROW_RESERVE = 1);
          trk[t].bank := (mv.attempt + 1) % BANKS;
          trk[t].row := row_of((mv.attempt + 1) % BANKS, r.sig);
          trk[t].phase := P_MOVE;
          mv.victim := r.sig;
          mv.vport := r.port;
          mv.ventry := t;
          mv.dest := (mv.attempt + 1) % BANKS;
          mv.phase := M_SEND_COPY;
        end;
      case COPY:
        assert mv.phase = M_COPY & r.id = mv.ventry & mv.dest = b "unexpected COPY reply";
        t := mv.ventry;
        trk[t].row_hold := false;
        if r.ok then
          trk[t].has_slot := true;
          trk[t].slot := r.slot;
          mv.phase := M_SEND_REPLACE;
        else
          start_drain(t);
          move_next();
        end;
      case REPLACE:
        assert mv.phase = M_REPLACE & r.id = mv.ventry "unexpected REPLACE reply";
        start_drain(mv.ventry);
        if r.ok then
          start_drain(mv.entry);
          undefine mv;
          mv.phase := M_IDLE;
        else
          move_next();
        end;
      case INSERT:
        assert mv.phase = M_INSERT & r.id = mv.entry "unexpected move INSERT reply";
        assert r.ok "reserved slot was taken before the move's insert";
        start_drain(mv.entry);
        undefine mv;
        mv.phase := M_IDLE;
      else
        error "unexpected reply";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------
-- Port state
-- ----------------------------------------------------------------
rule "port 1 goes down"
  PORT_DOWN = 1 & !down
==>
begin
  down := true;
end;

-- ----------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------
startstate
begin
  for b: bank_t do
    for r: row_t do
      for s: slot_t do
        undefine table[b][r][s];
        table[b][r][s].valid := false;
      end;
    end;
    undefine mq[b];
    mq_count[b] := 0;
    undefine rp[b];
    rp_count[b] := 0;
  end;
  for t: trk_t do clear_entry(t); end;
  undefine lk;
  lk_count := 0;
  undefine picks;
  pick_count := 0;
  undefine mv;
  mv.phase := M_IDLE;
  down := false;
  for f: flow_t do
    filter[f] := false;
    undefine bound[f];
    is_bound[f] := false;
    aged_out[f] := false;
  end;
end;

-- ----------------------------------------------------------------
-- Ownership and data
-- ----------------------------------------------------------------
invariant "one reservation per slot"
  forall t1: trk_t do forall t2: trk_t do
    (t1 != t2 & trk[t1].valid & trk[t2].valid & trk[t1].has_slot & trk[t2].has_slot)
    -> !(trk[t1].bank = trk[t2].bank & trk[t1].row = trk[t2].row & trk[t1].slot = trk[t2].slot)
  end end;

invariant "one tracker entry per flow"
  forall t1: trk_t do forall t2: trk_t do
    (t1 != t2 & trk[t1].valid & trk[t2].valid) -> trk[t1].sig != trk[t2].sig
  end end;

invariant "flow in two banks has one binding"
  forall b1: bank_t do forall b2: bank_t do
  forall r1: row_t do forall r2: row_t do
  forall s1: slot_t do forall s2: slot_t do
    (table[b1][r1][s1].valid & table[b2][r2][s2].valid &
     table[b1][r1][s1].sig = table[b2][r2][s2].sig)
    -> table[b1][r1][s1].port = table[b2][r2][s2].port
  end end end end end end;

invariant "flow only in its own rows"
  forall b: bank_t do forall r: row_t do forall s: slot_t do
    table[b][r][s].valid -> row_of(b, table[b][r][s].sig) = r
  end end end;

-- ----------------------------------------------------------------
-- Symmetry
-- ----------------------------------------------------------------
invariant "free tracker entry named nowhere"
  forall t: trk_t do
    !trk[t].valid ->
      ((forall i: 0..TRK-1 do i < pick_count -> picks[i] != t end) &
       (mv.phase != M_IDLE -> (mv.entry != t & (isundefined(mv.ventry) | mv.ventry != t))) &
       (forall b: bank_t do
          (forall i: 0..MQ-1 do i < mq_count[b] -> mq[b][i].id != t end) &
          (forall i: 0..REPLIES-1 do i < rp_count[b] -> rp[b][i].id != t end)
        end))
  end;
