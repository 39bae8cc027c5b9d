-- Scheduler bank-table pipeline of ndp_rank, one rule firing per dfi_clk cycle

const
  GROUPS: 2;
  BANKS_PER_GROUP: 1;
  ROWS: 2;
  WINDOW: 3;
  SLICES: 2;

  -- tRC above tRAS + tRP, so that it binds on its own
  TRCD: 2;
  TRP: 1;
  TRAS: 2;
  TRC: 4;
  TRRD_S: 1;
  TRRD_L: 2;
  TFAW: 4;
  TCCD_S: 2;
  TCCD_L: 3;
  TRTP: 2;
  TRFC: 2;
  REF_LIMIT: 2;

type
  group_t: 0..GROUPS-1;
  ba_t: 0..BANKS_PER_GROUP-1;
  row_t: 0..ROWS-1;
  slot_t: 0..WINDOW-1;
  order_t: 0..WINDOW;
  faw_t: 0..3;
  wait_t: 0..TFAW;
  used_t: 0..SLICES;
  count_t: 0..REF_LIMIT;

  -- older: lookups ahead of this one that are not read yet
  lookup_t: record
    valid: boolean;
    group: group_t;
    ba: ba_t;
    row: row_t;
    older: order_t;
    open: boolean;
    hit: boolean;
  end;

  bank_t: record
    open: boolean;
    row: row_t;
    act_wait: wait_t;
    pre_wait: wait_t;
  end;

  dram_bank_t: record
    open: boolean;
    row: row_t;
    since_act: 0..TRC;
    since_pre: 0..TRP;
    since_rd: 0..TRTP;
  end;

  own_t: enum { IDLE, OWNED, RELEASING };
  event_t: enum { QUIET, TICK, OWN_EVENT, FLUSH };
  command_t: enum { NONE, ACT, PRE, PREAB, REFAB };

var
  -- scheduler
  window: array [slot_t] of lookup_t;
  fetch: lookup_t;
  pending: 0..WINDOW+1;
  table: array [group_t] of array [ba_t] of bank_t;
  preab_wait: wait_t;
  rfc_wait: wait_t;
  rrd_s_wait: wait_t;
  rrd_l_wait: array [group_t] of wait_t;
  faw_wait: array [faw_t] of wait_t;
  ccd_s_wait: wait_t;
  ccd_l_wait: array [group_t] of wait_t;
  space_ok: boolean;
  refreshing: boolean;
  release_sent: boolean;

  -- ownership and read-data FIFO
  own: own_t;
  postponed: count_t;
  used: used_t;

  -- DRAM reference: state and cycles since each event, saturated
  dram: array [group_t] of array [ba_t] of dram_bank_t;
  since_act_rank: 0..TRRD_S;
  since_act_group: array [group_t] of 0..TRRD_L;
  since_faw: array [faw_t] of 0..TFAW;
  since_rd_rank: 0..TCCD_S;
  since_rd_group: array [group_t] of 0..TCCD_L;
  since_ref: 0..TRFC;

function countdown(w: wait_t): wait_t;
begin
  if w > 0 then
    return w - 1;
  else
    return 0;
  end;
end;

function at_least(w: wait_t; v: wait_t): wait_t;
begin
  if w > v then
    return w;
  else
    return v;
  end;
end;

function same_bank(a: lookup_t; b: lookup_t): boolean;
begin
  return a.group = b.group & a.ba = b.ba;
end;

function first_of_bank(i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i & window[j].valid then
      if same_bank(window[j], window[i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

function expired(): boolean;
begin
  for g: group_t do
    for a: ba_t do
      if table[g][a].act_wait != 0 | table[g][a].pre_wait != 0 then
        return false;
      end;
    end;
    if rrd_l_wait[g] != 0 | ccd_l_wait[g] != 0 then
      return false;
    end;
  end;
  for k: faw_t do
    if faw_wait[k] != 0 then
      return false;
    end;
  end;
  return preab_wait = 0 & rfc_wait = 0 & rrd_s_wait = 0 & ccd_s_wait = 0;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

-- Reference checks on the command bus

procedure check_act(g: group_t; a: ba_t);
begin
  assert !dram[g][a].open "ACT to an open bank";
  assert dram[g][a].since_pre >= TRP "tRP before ACT";
  assert dram[g][a].since_act >= TRC "tRC before ACT";
  assert since_act_rank >= TRRD_S "tRRD_S before ACT";
  assert since_act_group[g] >= TRRD_L "tRRD_L before ACT";
  assert since_faw[3] >= TFAW "tFAW before ACT";
  assert since_ref >= TRFC "tRFC before ACT";
end;

procedure check_pre(g: group_t; a: ba_t);
begin
  assert dram[g][a].open "PRE to a closed bank";
  assert dram[g][a].since_act >= TRAS "tRAS before PRE";
  assert dram[g][a].since_rd >= TRTP "tRTP before PRE";
  assert since_ref >= TRFC "tRFC before PRE";
end;

procedure check_preab();
begin
  for g: group_t do
    for a: ba_t do
      if dram[g][a].open then
        assert dram[g][a].since_act >= TRAS "tRAS before PREab";
        assert dram[g][a].since_rd >= TRTP "tRTP before PREab";
      end;
    end;
  end;
  assert since_ref >= TRFC "tRFC before PREab";
end;

procedure check_refab();
begin
  for g: group_t do
    for a: ba_t do
      assert !dram[g][a].open "REFab with a bank open";
      assert dram[g][a].since_pre >= TRP "tRP before REFab";
    end;
  end;
  assert since_ref >= TRFC "tRFC before REFab";
end;

procedure check_rd(l: lookup_t);
begin
  assert dram[l.group][l.ba].open "RD to a closed bank";
  assert dram[l.group][l.ba].row = l.row "RD to the wrong row";
  assert dram[l.group][l.ba].since_act >= TRCD "tRCD before RD";
  assert since_rd_rank >= TCCD_S "tCCD_S before RD";
  assert since_rd_group[l.group] >= TCCD_L "tCCD_L before RD";
  assert l.older = 0 "RD out of index order";
  assert used < SLICES "RD without read-data space";
end;

procedure age_reference();
begin
  for g: group_t do
    for a: ba_t do
      if dram[g][a].since_act < TRC then dram[g][a].since_act := dram[g][a].since_act + 1; end;
      if dram[g][a].since_pre < TRP then dram[g][a].since_pre := dram[g][a].since_pre + 1; end;
      if dram[g][a].since_rd < TRTP then dram[g][a].since_rd := dram[g][a].since_rd + 1; end;
    end;
    if since_act_group[g] < TRRD_L then since_act_group[g] := since_act_group[g] + 1; end;
    if since_rd_group[g] < TCCD_L then since_rd_group[g] := since_rd_group[g] + 1; end;
  end;
  if since_act_rank < TRRD_S then since_act_rank := since_act_rank + 1; end;
  for k: faw_t do
    if since_faw[k] < TFAW then since_faw[k] := since_faw[k] + 1; end;
  end;
  if since_rd_rank < TCCD_S then since_rd_rank := since_rd_rank + 1; end;
  if since_ref < TRFC then since_ref := since_ref + 1; end;
end;

-- Cached flags of one lookup after this cycle's bank command

procedure follow(var l: lookup_t; command: command_t; target: lookup_t);
begin
  if command = ACT & same_bank(l, target) then
    l.open := true;
    l.hit := l.row = target.row;
  elsif command = PREAB | (command = PRE & same_bank(l, target)) then
    l.open := false;
    l.hit := false;
  end;
end;

-- One dfi_clk cycle. The environment picks the lookup offered to the fetch
-- stage, whether the core side frees a slice, and at most one of: the
-- refresh timer expires, an ownership event, a flush from the core side.

procedure cycle(offer: lookup_t; free: boolean; event: event_t);
var
  stream: boolean;
  read: boolean;
  command: command_t;
  target: lookup_t;
  found: boolean;
  room: boolean;
  idle: boolean;
  release_done: boolean;
  refresh_issued: boolean;
  all_pre_ok: boolean;
  all_act_ok: boolean;
  any_open: boolean;
  act_rank_ok: boolean;
  next: lookup_t;
  head: lookup_t;
  flush: boolean;
begin
  flush := event = FLUSH;

  -- the fetch stage reads the bank table in this cycle
  next := fetch;
  if fetch.valid then
    next.open := table[fetch.group][fetch.ba].open;
    next.hit := false;
    if next.open then
      next.hit := table[fetch.group][fetch.ba].row = fetch.row;
    end;
  end;
  idle := !window[0].valid & !fetch.valid;
  room := !window[WINDOW - 1].valid;

  -- issue decision from registered state
  stream := own = OWNED & !refreshing & !flush;
  all_pre_ok := rfc_wait = 0;
  all_act_ok := rfc_wait = 0 & preab_wait = 0;
  any_open := false;
  for g: group_t do
    for a: ba_t do
      if table[g][a].pre_wait != 0 then all_pre_ok := false; end;
      if table[g][a].act_wait != 0 then all_act_ok := false; end;
      if table[g][a].open then any_open := true; end;
    end;
  end;
  act_rank_ok := rfc_wait = 0 & preab_wait = 0 & rrd_s_wait = 0 & faw_wait[3] = 0;

  read := false;
  head := window[0];
  if stream & head.valid then
    read := head.hit & space_ok & table[head.group][head.ba].act_wait <= TRC - TRCD &
            ccd_s_wait = 0 & ccd_l_wait[head.group] = 0;
  end;

  command := NONE;
  release_done := false;
  refresh_issued := false;
  undefine target;
  if own = RELEASING then
    if !release_sent & all_pre_ok then
      command := PREAB;
      release_done := true;
    end;
  elsif own = OWNED & refreshing then
    if any_open then
      if all_pre_ok then
        command := PREAB;
      end;
    elsif all_act_ok then
      command := REFAB;
      refresh_issued := true;
    end;
  elsif stream then
    found := false;
    for i: slot_t do
      if !found & window[i].valid then
        if first_of_bank(i) then
          alias e: window[i]; b: table[window[i].group][window[i].ba] do
            if !e.open & b.act_wait = 0 & act_rank_ok & rrd_l_wait[e.group] = 0 then
              command := ACT;
              target := e;
              found := true;
            elsif e.open & !e.hit & b.pre_wait = 0 then
              command := PRE;
              target := e;
              found := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- progress: once every timer has run out, the oldest lookup takes its
  -- next step (PRE, ACT or RD) in this cycle. Only the oldest entry of a
  -- bank moves that bank, so the steps can't be undone except by refresh.
  if stream & head.valid & space_ok & expired() then
    if head.hit then
      assert read "oldest lookup not read with every timer expired";
    else
      assert command != NONE & same_bank(target, head) "oldest lookup stalled with every timer expired";
    end;
  end;

  -- reference checks
  if read then
    check_rd(head);
  end;
  switch command
  case ACT:
    check_act(target.group, target.ba);
  case PRE:
    check_pre(target.group, target.ba);
  case PREAB:
    check_preab();
  case REFAB:
    check_refab();
  else
  end;

  -- reference update
  age_reference();
  if read then
    dram[head.group][head.ba].since_rd := 1;
    since_rd_rank := 1;
    since_rd_group[head.group] := 1;
  end;
  switch command
  case ACT:
    dram[target.group][target.ba].open := true;
    dram[target.group][target.ba].row := target.row;
    dram[target.group][target.ba].since_act := 1;
    since_act_rank := 1;
    since_act_group[target.group] := 1;
    since_faw[3] := since_faw[2];
    since_faw[2] := since_faw[1];
    since_faw[1] := since_faw[0];
    since_faw[0] := 1;
  case PRE:
    dram[target.group][target.ba].open := false;
    undefine dram[target.group][target.ba].row;
    dram[target.group][target.ba].since_pre := 1;
  case PREAB:
    for g: group_t do
      for a: ba_t do
        dram[g][a].open := false;
        undefine dram[g][a].row;
        dram[g][a].since_pre := 1;
      end;
    end;
  case REFAB:
    since_ref := 1;
  else
  end;

  -- timers
  for g: group_t do
    for a: ba_t do
      table[g][a].act_wait := countdown(table[g][a].act_wait);
      table[g][a].pre_wait := countdown(table[g][a].pre_wait);
    end;
    rrd_l_wait[g] := countdown(rrd_l_wait[g]);
    ccd_l_wait[g] := countdown(ccd_l_wait[g]);
  end;
  preab_wait := countdown(preab_wait);
  rfc_wait := countdown(rfc_wait);
  rrd_s_wait := countdown(rrd_s_wait);
  for k: faw_t do
    faw_wait[k] := countdown(faw_wait[k]);
  end;
  ccd_s_wait := countdown(ccd_s_wait);

  if read then
    table[head.group][head.ba].pre_wait := at_least(table[head.group][head.ba].pre_wait, TRTP - 1);
    ccd_s_wait := TCCD_S - 1;
    ccd_l_wait[head.group] := TCCD_L - 1;
  end;

  -- bank table and the cached flags of every window entry
  switch command
  case ACT:
    alias b: table[target.group][target.ba] do
      b.open := true;
      b.row := target.row;
      b.act_wait := TRC - 1;
      b.pre_wait := TRAS - 1;
    end;
    rrd_s_wait := TRRD_S - 1;
    rrd_l_wait[target.group] := TRRD_L - 1;
    faw_wait[3] := faw_wait[2];
    faw_wait[2] := faw_wait[1];
    faw_wait[1] := faw_wait[0];
    faw_wait[0] := TFAW - 1;
  case PRE:
    alias b: table[target.group][target.ba] do
      b.open := false;
      undefine b.row;
      b.act_wait := at_least(b.act_wait, TRP - 1);
    end;
  case PREAB:
    for g: group_t do
      for a: ba_t do
        table[g][a].open := false;
        undefine table[g][a].row;
      end;
    end;
    preab_wait := TRP - 1;
  case REFAB:
    rfc_wait := TRFC - 1;
  else
  end;
  if command = ACT | command = PRE | command = PREAB then
    for i: slot_t do
      if window[i].valid then
        follow(window[i], command, target);
      end;
    end;
  end;

  -- read-data reservation, registered one cycle ahead of its use
  if read then
    space_ok := used + 1 < SLICES;
    used := used + 1;
  else
    space_ok := used < SLICES;
  end;
  if free & used > 0 then
    used := used - 1;
  end;

  -- pop the oldest entry on RD, then insert from the fetch stage
  if read then
    for i: slot_t do
      if i < WINDOW - 1 then
        window[i] := window[i + 1];
      end;
    end;
    clear_lookup(window[WINDOW - 1]);
    for i: slot_t do
      if window[i].valid then
        assert window[i].older > 0 "read order lost in the window";
        window[i].older := window[i].older - 1;
      end;
    end;
    if fetch.valid then
      assert fetch.older > 0 "read order lost in the fetch stage";
      fetch.older := fetch.older - 1;
      next.older := fetch.older;
    end;
    pending := pending - 1;
  end;

  if fetch.valid & room then
    if command = ACT | command = PRE | command = PREAB then
      follow(next, command, target);
    end;
    found := false;
    for i: slot_t do
      if !found & !window[i].valid then
        window[i] := next;
        found := true;
      end;
    end;
    clear_lookup(fetch);
  end;

  if !fetch.valid & offer.valid then
    fetch := offer;
    fetch.older := pending;
    pending := pending + 1;
  end;

  -- flush from the core side: the stream restarts, the bank table stays
  if flush then
    for i: slot_t do
      clear_lookup(window[i]);
    end;
    clear_lookup(fetch);
    pending := 0;
  end;

  -- refresh request from registered state
  if refresh_issued then
    refreshing := false;
  elsif own = OWNED then
    refreshing := refreshing | postponed = REF_LIMIT | (postponed > 0 & idle);
  else
    refreshing := false;
  end;

  -- ownership and refresh duty; the timer is left to the ownership model
  if refresh_issued then
    assert postponed > 0 "REFab with no refresh due";
    postponed := postponed - 1;
  end;
  if own != IDLE & event = TICK & postponed < REF_LIMIT then
    postponed := postponed + 1;
  end;

  if release_done then
    release_sent := true;
  end;
  switch own
  case IDLE:
    release_sent := false;
    if event = OWN_EVENT then
      for g: group_t do
        for a: ba_t do
          assert !dram[g][a].open "grant with a bank open";
        end;
      end;
      own := OWNED;
    end;
  case OWNED:
    if event = OWN_EVENT then
      own := RELEASING;
    end;
  case RELEASING:
    if release_sent then
      own := IDLE;
    end;
  end;
end;

ruleset g: group_t; a: ba_t; r: row_t; free: boolean; event: event_t do
  rule "cycle with a lookup offered"
    true
  ==>
  var
    offer: lookup_t;
  begin
    undefine offer;
    offer.valid := true;
    offer.group := g;
    offer.ba := a;
    offer.row := r;
    cycle(offer, free, event);
  end;
end;

ruleset free: boolean; event: event_t do
  rule "cycle without a lookup"
    true
  ==>
  var
    offer: lookup_t;
  begin
    undefine offer;
    offer.valid := false;
    cycle(offer, free, event);
  end;
end;

startstate
begin
  for i: slot_t do
    clear_lookup(window[i]);
  end;
  clear_lookup(fetch);
  pending := 0;
  for g: group_t do
    for a: ba_t do
      undefine table[g][a];
      table[g][a].open := false;
      table[g][a].act_wait := 0;
      table[g][a].pre_wait := 0;
      undefine dram[g][a];
      dram[g][a].open := false;
      dram[g][a].since_act := TRC;
      dram[g][a].since_pre := TRP;
      dram[g][a].since_rd := TRTP;
    end;
    rrd_l_wait[g] := 0;
    ccd_l_wait[g] := 0;
    since_act_group[g] := TRRD_L;
    since_rd_group[g] := TCCD_L;
  end;
  preab_wait := 0;
  rfc_wait := 0;
  rrd_s_wait := 0;
  ccd_s_wait := 0;
  for k: faw_t do
    faw_wait[k] := 0;
    since_faw[k] := TFAW;
  end;
  space_ok := true;
  refreshing := false;
  release_sent := false;
  own := IDLE;
  postponed := 0;
  used := 0;
  since_act_rank := TRRD_S;
  since_rd_rank := TCCD_S;
  since_ref := TRFC;
end;

invariant "bank table matches the DRAM"
  forall g: group_t do
    forall a: ba_t do
      table[g][a].open = dram[g][a].open &
      (table[g][a].open -> table[g][a].row = dram[g][a].row)
    end
  end;

invariant "cached entry flags match the bank table"
  forall i: slot_t do
    window[i].valid ->
      (window[i].open = table[window[i].group][window[i].ba].open &
       window[i].hit = (table[window[i].group][window[i].ba].open &
                        table[window[i].group][window[i].ba].row = window[i].row))
  end;

invariant "window filled from the bottom"
  forall i: slot_t do
    (i > 0 & window[i].valid) -> window[i - 1].valid
  end;
