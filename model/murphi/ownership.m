-- Rank ownership and refresh hand-back between host_clk and dfi_clk

-- One rank. Time is counted in host_clk cycles, and every second host cycle
-- carries a dfi_clk edge (1,100 and 550 MHz). Timers count dfi_clk cycles.
-- Each synchronizer first stage may take one extra cycle after its source
-- changes, which stands for metastability and an arbitrary clock phase.

const
  TREFI: 8;
  LIMIT: 1;
  TRP: 1;
  TRFC: 1;
  GRANT_CROSS: 6;     -- grant crossing allowance, dfi_clk cycles
  ACK_CROSS: 4;       -- acknowledge crossing allowance, dfi_clk cycles
  MIN_AT_LIMIT: 8;    -- least grant timer with the count at LIMIT
  HOLD: 3;            -- dfi-side hold-off after a host or dfi reset
  TRACK_AFTER: 10;    -- host reset length before the bridge follows the rank
  WAIT_MAX: 12;       -- longest wait for a request held off by a host reset
  SETTLE: 12;         -- host cycles after a host reset before a grant or release
  HOST_RESETS: 0;     -- host resets after power-up (1 in the host-reset model that make model derives)

type
  timer_t: 0..TREFI;
  count_t: 0..LIMIT + 1;
  debt_t: -1..LIMIT + 2;
  hold_t: 0..HOLD;
  age_t: 0..TRACK_AFTER;
  host_action_t: enum { WAIT, GRANT, RELEASE, REFRESH };
  command_t: enum { NOP, PREAB, REFAB };

  dfi_state_t: enum { IDLE, GRANT_WAIT, OWNED, RELEASING, HANDBACK };
  host_view_t: enum { HOST_OWN, HOST_GRANTED, HOST_RELEASED, HOST_WAIT, HOST_UNSURE };

var
  dfi_edge: boolean;

  -- resets (synchronized levels, true while asserted)
  host_reset: boolean;
  dfi_reset: boolean;
  reset_long: boolean;    -- the reset synchronizers hold a reset for two cycles
  host_resets: 0..HOST_RESETS;
  dfi_reset_long: boolean;

  -- host client
  host_view: host_view_t;
  host_timer: timer_t;
  host_count: count_t;
  host_wait: 0..TRP;
  host_recover: 0..LIMIT + 2;
  host_settle: 0..SETTLE;

  -- bridge, host_clk
  in_grant: boolean;
  in_timer: timer_t;
  in_count: count_t;
  in_release: boolean;
  reset_age: age_t;
  own_req: boolean;
  engine: boolean;
  grant_pending: boolean;
  release_pending: boolean;
  taken: boolean;
  grant_timer: timer_t;
  grant_count: count_t;
  owned_s1: boolean;
  owned_s2: boolean;
  owned_skip: boolean;
  owned_prev: boolean;
  owned_stale: boolean;   -- checker only: a lost acknowledge left the rank seen owned
  dfi_ok_s1: boolean;
  dfi_ok_s2: boolean;
  dfi_ok_skip: boolean;
  ack_valid: boolean;
  ack_lost: boolean;
  ack_timer: timer_t;
  ack_count: count_t;

  -- ndp_ownership, dfi_clk
  req_s1: boolean;
  req_s2: boolean;
  req_skip: boolean;
  host_ok_s1: boolean;
  host_ok_s2: boolean;
  host_ok_skip: boolean;
  hold: hold_t;
  dfi_state: dfi_state_t;
  rank_timer: timer_t;
  rank_count: count_t;
  trp_left: 0..TRP;
  waited: 0..WAIT_MAX;
  own_owned: boolean;
  reset_late: boolean;
  back_timer: timer_t;
  back_count: count_t;

  -- scheduler, dfi_clk
  trfc_left: 0..TRFC;

  -- true refresh state of the DRAM
  true_timer: 1..TREFI;
  true_debt: debt_t;
  lost_window: boolean;
  reset_in_crossing: boolean;
  limit_grant: boolean;

function engine_may_issue(): boolean;
begin
  return !dfi_reset & (dfi_state = OWNED | dfi_state = RELEASING);
end;

function host_may_issue(): boolean;
begin
  return host_view = HOST_OWN;
end;

function host_holds_state(): boolean;
begin
  return (host_view = HOST_OWN | host_view = HOST_WAIT) & host_recover = 0;
end;

function urgent(): boolean;
begin
  return engine_may_issue() & rank_count >= LIMIT;
end;

procedure true_refresh();
begin
  if true_debt > -1 then
    true_debt := true_debt - 1;
  end;
end;

-- Timer and count after one dfi_clk cycle
procedure tick(var timer: timer_t; var count: count_t);
begin
  if timer <= 1 then
    timer := TREFI;
    if count < LIMIT + 1 then
      count := count + 1;
    end;
  else
    timer := timer - 1;
  end;
end;

-- Shorten a handed-over timer by its crossing allowance
procedure shorten(var timer: timer_t; var count: count_t; allowance: 0..2 * TREFI);
var
  left: -2 * TREFI..TREFI;
begin
  left := timer - allowance;
  while left <= 0 do
    left := left + TREFI;
    assert count < LIMIT + 1 "count overflow at hand-over";
    count := count + 1;
  end;
  timer := left;
end;

procedure clear_host_state();
begin
  undefine host_timer;
  undefine host_count;
end;

startstate "power-up"
begin
  dfi_edge := true;
  host_reset := true;
  dfi_reset := true;
  reset_long := true;
  host_resets := 0;
  dfi_reset_long := true;

  host_view := HOST_OWN;
  host_timer := TREFI;
  host_count := 0;
  host_wait := 0;
  host_recover := 0;
  host_settle := 0;

  in_grant := false;
  undefine in_timer;
  undefine in_count;
  in_release := false;
  reset_age := 0;
  own_req := false;
  engine := false;
  grant_pending := false;
  release_pending := false;
  taken := false;
  undefine grant_timer;
  undefine grant_count;
  owned_s1 := false;
  owned_s2 := false;
  owned_skip := false;
  owned_prev := false;
  owned_stale := false;
  dfi_ok_s1 := false;
  dfi_ok_s2 := false;
  dfi_ok_skip := false;
  ack_valid := false;
  ack_lost := false;
  undefine ack_timer;
  undefine ack_count;

  req_s1 := false;
  req_s2 := false;
  req_skip := false;
  host_ok_s1 := false;
  host_ok_s2 := false;
  host_ok_skip := false;
  hold := HOLD;
  dfi_state := IDLE;
  undefine rank_timer;
  undefine rank_count;
  trp_left := 0;
  waited := 0;
  own_owned := false;
  reset_late := true;
  undefine back_timer;
  undefine back_count;

  trfc_left := 0;

  true_timer := TREFI;
  true_debt := 0;
  lost_window := false;
  reset_in_crossing := false;
  limit_grant := false;
end;

-- One host_clk cycle. The parameters choose the host action, the scheduler
-- command, reset changes and which synchronizer first stages take an extra
-- cycle. Every register is updated from the values at the start of the cycle.
procedure cycle(host_action: host_action_t; command: command_t;
                toggle_host_reset: boolean; toggle_dfi_reset: boolean;
                late_owned: boolean; late_dfi_ok: boolean;
                late_req: boolean; late_host_ok: boolean);
var
  req_now: boolean;
  grant_timer_now: timer_t;
  grant_count_now: count_t;
  host_reset_now: boolean;
  owned_now: boolean;
  back_timer_now: timer_t;
  back_count_now: count_t;
  dfi_reset_now: boolean;
  host_active: boolean;
  release_done: boolean;
  next_timer: timer_t;
  next_count: count_t;
  ack_now: boolean;
  engine_now: boolean;
  ack_lost_now: boolean;
  ack_timer_now: timer_t;
  ack_count_now: count_t;
begin
  -- values seen across the crossing
  req_now := own_req;
  if isundefined(grant_timer) then undefine grant_timer_now; else grant_timer_now := grant_timer; end;
  if isundefined(grant_count) then undefine grant_count_now; else grant_count_now := grant_count; end;
  host_reset_now := host_reset;
  owned_now := own_owned;
  if isundefined(back_timer) then undefine back_timer_now; else back_timer_now := back_timer; end;
  if isundefined(back_count) then undefine back_count_now; else back_count_now := back_count; end;
  dfi_reset_now := dfi_reset;
  ack_now := ack_valid;
  engine_now := engine;
  ack_lost_now := ack_lost;
  if isundefined(ack_timer) then undefine ack_timer_now; else ack_timer_now := ack_timer; end;
  if isundefined(ack_count) then undefine ack_count_now; else ack_count_now := ack_count; end;

  ---------------------------------------------------------------- dfi side
  if dfi_edge then
    -- true refresh state
    if true_timer <= 1 then
      true_timer := TREFI;
      if true_debt < LIMIT + 2 then
        true_debt := true_debt + 1;
      end;
    else
      true_timer := true_timer - 1;
    end;

    if dfi_reset_now then
      -- own_owned follows the reset one cycle late
      if !reset_late then
        own_owned := false;
      end;
      reset_late := false;
      dfi_state := IDLE;
      hold := HOLD;
      waited := 0;
      undefine rank_timer;
      undefine rank_count;
      trp_left := 0;
      trfc_left := 0;
    else
      reset_late := true;
      host_active := host_ok_s2 & hold = 0;
      release_done := false;

      -- scheduler
      if trfc_left > 0 then
        trfc_left := trfc_left - 1;
      end;
      switch command
      case PREAB:
        release_done := dfi_state = RELEASING & !urgent();
      case REFAB:
        trfc_left := TRFC;
        true_refresh();
      end;

      -- refresh duty
      if dfi_state = GRANT_WAIT | dfi_state = OWNED | dfi_state = RELEASING then
        next_timer := rank_timer;
        next_count := rank_count;
        if command = REFAB then
          next_count := next_count - 1;
        end;
        tick(next_timer, next_count);
        -- the engine's own count may pass the limit only while it runs ahead
        -- of the true count, which the short model TREFI allows after a wait
        assert next_count <= LIMIT | next_count > true_debt "engine count beyond the limit";
        rank_timer := next_timer;
        rank_count := next_count;
      end;

      switch dfi_state
      case IDLE:
        if req_s2 & !host_active then
          -- the request waits out a host reset, and the wait is taken off the timer
          assert waited < WAIT_MAX "wait counter overflow";
          waited := waited + 1;
        elsif !req_s2 then
          waited := 0;
        end;
        if req_s2 & host_active then
          rank_timer := grant_timer_now;
          rank_count := grant_count_now;
          shorten(rank_timer, rank_count, GRANT_CROSS + waited);
          waited := 0;
          assert rank_count <= LIMIT | rank_count > true_debt "grant beyond the limit";
          trp_left := TRP;
          trfc_left := 0;
          undefine back_timer;
          undefine back_count;
          dfi_state := GRANT_WAIT;
        end;
      case GRANT_WAIT:
        if trp_left > 1 then
          trp_left := trp_left - 1;
        else
          trp_left := 0;
          dfi_state := OWNED;
        end;
      case OWNED:
        if !req_s2 & host_active then
          dfi_state := RELEASING;
        end;
      case RELEASING:
        if !host_active then
          -- a host reset cancels the release, even after the closing PREab
          dfi_state := OWNED;
        elsif release_done then
          back_timer := rank_timer;
          back_count := rank_count;
          shorten(back_timer, back_count, ACK_CROSS);
          assert back_count <= LIMIT "hand-back beyond the limit";
          dfi_state := HANDBACK;
        end;
      case HANDBACK:
        undefine rank_timer;
        undefine rank_count;
        trfc_left := 0;
        dfi_state := IDLE;
      end;

      own_owned := dfi_state != IDLE;

      if !host_ok_s2 then
        hold := HOLD;
      elsif hold > 0 then
        hold := hold - 1;
      end;
    end;

    -- synchronizers
    req_s2 := req_s1;
    if !late_req then
      req_s1 := req_now;
    end;
    req_skip := late_req;
    host_ok_s2 := host_ok_s1;
    if !late_host_ok then
      host_ok_s1 := !host_reset_now;
    end;
    host_ok_skip := late_host_ok;

    dfi_reset_long := dfi_reset;
    if toggle_dfi_reset then
      if !dfi_reset & (engine | dfi_state != IDLE) then
        lost_window := true;
      end;
      dfi_reset := !dfi_reset;
    end;
  end;

  ---------------------------------------------------------------- bridge
  ack_valid := false;
  ack_lost := false;
  undefine ack_timer;
  undefine ack_count;

  -- only a rise counts, so a rank still seen owned after a lost acknowledge is not taken again
  if engine & owned_s2 & !owned_prev then
    taken := true;
  end;

  if host_reset then
    -- hold everything at first, then follow the rank
    if in_grant then
      lost_window := true;
    end;
    in_grant := false;
    in_release := false;
    undefine in_timer;
    undefine in_count;
    -- nothing is acknowledged in reset: a dfi reset, a hand-back or a grant
    -- not yet requested ends the ownership, and the host counts it as lost
    if engine & (!dfi_ok_s2 | (taken & !owned_s2) | grant_pending) then
      owned_stale := owned_stale | !dfi_ok_s2;
      lost_window := true;
      engine := false;
      taken := false;
      own_req := false;
      grant_pending := false;
      release_pending := false;
    end;
    if reset_age = TRACK_AFTER then
      -- keep what the rank holds, drop what it never took
      if engine & !owned_s2 then
        lost_window := true;
      end;
      engine := engine & owned_s2;
      own_req := engine;
      taken := engine;
      grant_pending := false;
      release_pending := false;
    else
      reset_age := reset_age + 1;
    end;
  else
    reset_age := 0;
    assert engine | !owned_s2 | owned_prev | owned_stale "rank taken without a grant";
    if engine & !dfi_ok_s2 then
      ack_valid := true;
      ack_lost := true;
      owned_stale := true;
      ack_timer := 0;
      ack_count := LIMIT;
      engine := false;
      taken := false;
      own_req := false;
      grant_pending := false;
      release_pending := false;
    elsif engine & taken & !owned_s2 then
      ack_valid := true;
      ack_timer := back_timer_now;
      ack_count := back_count_now;
      engine := false;
      taken := false;
      own_req := false;
      grant_pending := false;
      release_pending := false;
    else
      if grant_pending then
        own_req := true;
        grant_pending := false;
      end;
      if in_grant then
        assert !engine "grant of a rank the engine holds";
        engine := true;
        grant_pending := true;
        grant_timer := in_timer;
        grant_count := in_count;
      end;
      -- a release waits until the rank is seen taken, so a short request is never lost
      if (in_release | release_pending) & engine then
        release_pending := !taken;
        if taken then
          own_req := false;
        end;
      end;
    end;
    in_grant := host_action = GRANT;
    in_release := host_action = RELEASE;
    if host_action = GRANT then
      in_timer := host_timer;
      in_count := host_count;
    else
      undefine in_timer;
      undefine in_count;
    end;
  end;
  if !engine & !host_reset then
    undefine grant_timer;
    undefine grant_count;
  end;
  if !engine then
    undefine back_timer;
    undefine back_count;
  end;

  -- synchronizers
  if !owned_now & !owned_s1 & !owned_s2 then
    owned_stale := false;
  end;
  owned_prev := owned_s2;
  owned_s2 := owned_s1;
  if !late_owned then
    owned_s1 := owned_now;
  end;
  owned_skip := late_owned;
  dfi_ok_s2 := dfi_ok_s1;
  if !late_dfi_ok then
    dfi_ok_s1 := !dfi_reset_now;
  end;
  dfi_ok_skip := late_dfi_ok;

  ---------------------------------------------------------------- host
  if dfi_edge & (host_view = HOST_OWN | host_view = HOST_WAIT) & host_recover = 0 then
    tick(host_timer, host_count);
  end;
  if host_wait > 0 & dfi_edge then
    host_wait := host_wait - 1;
  end;
  if host_view = HOST_WAIT & host_wait = 0 then
    host_view := HOST_OWN;
  end;

  switch host_action
  case GRANT:
    limit_grant := host_count = LIMIT | host_timer < MIN_AT_LIMIT;
    host_view := HOST_GRANTED;
    clear_host_state();
  case RELEASE:
    host_view := HOST_RELEASED;
  case REFRESH:
    true_refresh();
    if host_recover > 0 then
      host_recover := host_recover - 1;
      if host_recover = 0 then
        host_timer := TREFI;
        host_count := 0;
        lost_window := false;
      end;
    else
      host_count := host_count - 1;
    end;
  end;

  if ack_now then
    assert host_view = HOST_GRANTED | host_view = HOST_RELEASED | host_view = HOST_UNSURE "acknowledge not expected";
    host_view := HOST_WAIT;
    host_wait := TRP;
    if ack_lost_now then
      clear_host_state();
      host_recover := LIMIT + 2;
    else
      host_timer := ack_timer_now;
      host_count := ack_count_now;
      assert host_count <= LIMIT "acknowledge beyond the limit";
      lost_window := false;
    end;
  end;

  -- after its reset the host reads STATUS.OWNED for each rank it had granted
  if host_view = HOST_UNSURE & !host_reset then
    if engine_now then
      host_view := HOST_GRANTED;
    else
      host_view := HOST_OWN;
      clear_host_state();
      host_recover := LIMIT + 2;
    end;
  end;

  reset_long := host_reset;
  if host_reset then
    host_settle := 0;
  elsif host_settle < SETTLE then
    host_settle := host_settle + 1;
  end;
  if !engine | taken then
    reset_in_crossing := false;
  end;
  if taken | host_view = HOST_OWN | host_view = HOST_WAIT then
    limit_grant := false;
  end;
  if toggle_host_reset & !host_reset & engine & !taken then
    reset_in_crossing := true;
  end;
  if toggle_host_reset then
    if !host_reset & (host_view = HOST_GRANTED | host_view = HOST_RELEASED) then
      host_view := HOST_UNSURE;
    end;
    if !host_reset then
      host_resets := host_resets + 1;
    end;
    host_reset := !host_reset;
  end;

  dfi_edge := !dfi_edge;

  -- merge states that differ only in flags nobody reads
  -- The skip and long flags are read only while their synchronizer or reset
  -- has something to hold, and owned_prev only while owned_s2 is high, so we
  -- clear them otherwise. The dfi-side skips change only before a dfi edge.
  if owned_s1 = own_owned then
    owned_skip := false;
  end;
  if dfi_ok_s1 != dfi_reset then
    dfi_ok_skip := false;
  end;
  if dfi_edge & req_s1 = own_req then
    req_skip := false;
  end;
  if dfi_edge & host_ok_s1 != host_reset then
    host_ok_skip := false;
  end;
  if !host_reset then
    reset_long := false;
  end;
  if !dfi_reset then
    dfi_reset_long := false;
  end;
  if !owned_s2 then
    owned_prev := false;
  end;
end;

function allowed(host_action: host_action_t; command: command_t;
                 toggle_host_reset: boolean; toggle_dfi_reset: boolean;
                 late_owned: boolean; late_dfi_ok: boolean;
                 late_req: boolean; late_host_ok: boolean): boolean;
begin
  return
  -- synchronizers and resets
  (!late_owned | (owned_s1 != own_owned & !owned_skip))
  & (!late_dfi_ok | (dfi_ok_s1 = dfi_reset & !dfi_ok_skip))
  & (!late_req | (dfi_edge & req_s1 != own_req & !req_skip))
  & (!late_host_ok | (dfi_edge & host_ok_s1 = host_reset & !host_ok_skip))
  & (!toggle_dfi_reset | (dfi_edge & (!dfi_reset | dfi_reset_long)))
  & (!toggle_host_reset | host_reset | host_resets < HOST_RESETS)
  & (!toggle_host_reset | !host_reset | reset_long)
  -- left out: host resets that go on after the bridge starts following
  & (toggle_host_reset | !host_reset | reset_age != TRACK_AFTER)
  -- left out: a second host reset in one grant crossing, and any in the
  -- crossing of a grant at the limit or with a short timer
  & (!toggle_host_reset | host_reset | !(reset_in_crossing | (limit_grant & !taken)))

  -- host
  & (host_action != GRANT | (host_view = HOST_OWN & host_recover = 0 & !host_reset & host_settle = SETTLE
                       & (host_count < LIMIT | host_timer >= MIN_AT_LIMIT)))
  & (host_action != RELEASE | (host_view = HOST_GRANTED & !host_reset & host_settle = SETTLE))
  -- the host refreshes only when it must, which keeps the model small
  & (host_action != REFRESH | (host_may_issue() & (host_recover > 0 | (dfi_edge & host_count = LIMIT & host_timer <= 1))))
  -- the host refreshes first after a lost state, and before its count passes the limit
  & (host_action = REFRESH | !host_may_issue() | !(host_recover > 0 | (dfi_edge & host_count = LIMIT & host_timer <= 1)))

  -- scheduler, with banks left out
  & (command = NOP | (dfi_edge & engine_may_issue() & trfc_left = 0))
  & (command != PREAB | !urgent())
  & (command != REFAB | rank_count > 0)
  & (command != NOP | !dfi_edge | !urgent() | trfc_left != 0)
  -- the engine refreshes only at the limit and closes a release as soon as it may
  & (command != REFAB | urgent())
  & (command != NOP | !dfi_edge | !engine_may_issue() | dfi_state != RELEASING | trfc_left != 0);
end;

-- Cycles without a dfi_clk edge have fewer choices
ruleset host_action: host_action_t; toggle_host_reset: boolean;
        late_owned: boolean; late_dfi_ok: boolean do
rule "host cycle"
  !dfi_edge & allowed(host_action, NOP, toggle_host_reset, false, late_owned, late_dfi_ok, false, false)
==>
begin
  cycle(host_action, NOP, toggle_host_reset, false, late_owned, late_dfi_ok, false, false);
end;
end;

ruleset host_action: host_action_t; command: command_t;
        toggle_host_reset: boolean; toggle_dfi_reset: boolean;
        late_owned: boolean; late_dfi_ok: boolean;
        late_req: boolean; late_host_ok: boolean do
rule "host and dfi cycle"
  dfi_edge & allowed(host_action, command, toggle_host_reset, toggle_dfi_reset,
                     late_owned, late_dfi_ok, late_req, late_host_ok)
==>
begin
  cycle(host_action, command, toggle_host_reset, toggle_dfi_reset,
        late_owned, late_dfi_ok, late_req, late_host_ok);
end;
end;

invariant "one owner"
  !(host_may_issue() & engine_may_issue());

invariant "refresh within the limit"
  true_debt <= LIMIT | lost_window;

invariant "engine never late"
  !(engine_may_issue() | dfi_state = GRANT_WAIT) | lost_window | rank_count >= true_debt;

invariant "host never late"
  !host_holds_state() | lost_window | host_count >= true_debt;

invariant "host within the limit"
  !host_holds_state() | host_count <= LIMIT;

invariant "held grant bus"
  !own_req | !isundefined(grant_timer);

liveness "release acknowledged"
  host_view != HOST_RELEASED;

liveness "rank returns"
  host_view = HOST_OWN & dfi_state = IDLE;
