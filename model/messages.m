-- Remap engine: leases, fences, notices and acknowledgments at message level

const
  HEAD_COUNT: 2;
  EXTENT_COUNT: 3;
  QUEUE_DEPTH: 1;
  TAG_COUNT: 2;
  TAG_WINDOW: 1;
  LEASE_TERM: 2;

  -- Rules found by this model. Each can be set false to replay its counterexample.
  GRANT_CHECKS_HOLDERS: true;
  RELEASE_AFTER_GUARD: true;
  ACKS_END_AT_RESET: true;
  COPY_WAITS_AFTER_RESET: true;

  -- Lookups and head resets can be left out to reach deep counterexamples faster.
  LOOKUPS: true;
  HEAD_RESETS: true;

type
  head_t: scalarset(HEAD_COUNT);
  extent_t: scalarset(EXTENT_COUNT);
  tag_t: 0..TAG_COUNT-1;
  time_t: -1..LEASE_TERM;
  count_t: 0..QUEUE_DEPTH;

  kind_t: enum { REVOKE_NOTICE, GRANT_NOTICE };
  core_state_t: enum { CORE_RESET, CORE_READY };
  slot_phase_t: enum { SLOT_IDLE, SLOT_REVOKE, SLOT_COPY, SLOT_GRANT };
  -- STEP_WAIT ends by acknowledgment or expiry, STEP_EXPIRY by expiry alone
  step_t: enum { STEP_NONE, STEP_START, STEP_FENCE, STEP_WAIT, STEP_EXPIRY, STEP_CLEAR,
                 STEP_WRITE, STEP_WRITE_FENCE, STEP_WRITTEN };

  -- left: expiry less the time base, in guard bands (-1: expiry plus guard has passed)
  lease_t: record
    valid: boolean;
    device: extent_t;
    left: time_t;
  end;

  -- awaited: the revoke notice that the slot waits on (ghost)
  notice_t: record
    active: boolean;
    kind: kind_t;
    tag: tag_t;
    awaited: boolean;
  end;

  -- The revoke notice that the host will acknowledge. Hosts never acknowledge grant notices.
  -- age: notices offered to the head since this one (ghost)
  owed_t: record
    active: boolean;
    tag: tag_t;
    awaited: boolean;
    age: 0..TAG_WINDOW-1;
  end;

  -- request is the core register, fence the head's fence with its acknowledgment,
  -- seen the acknowledgment as synchronized into the core
  channel_t: record
    request: boolean;
    fence: boolean;
    seen: boolean;
  end;

  -- left: guard bands the access may still take
  access_t: record
    active: boolean;
    device: extent_t;
    left: 0..1;
  end;

  head_state_t: record
    up: boolean;
    confirmed: boolean;
    tag: tag_t;
    queue: array [0..QUEUE_DEPTH-1] of notice_t;
    count: count_t;
    old: count_t;
    channel: channel_t;
    lease: lease_t;
  end;

  -- stale: the lease no longer maps to the host's last write (ghost);
  -- late: a write of the host landed on an extent under copy (ghost, during a copy only)
  host_t: record
    owed: owed_t;
    access: access_t;
    stale: boolean;
    late: boolean;
  end;

  holder_t: record
    step: step_t;
    saved: time_t;
    tag: tag_t;
  end;

  slot_t: record
    phase: slot_phase_t;
    source: extent_t;
    target: extent_t;
    failed: boolean;
    holder: array [head_t] of holder_t;
  end;

var
  core: core_state_t;
  settle: 0..2;
  calm: boolean;
  head: array [head_t] of head_state_t;
  host: array [head_t] of host_t;
  owner: array [extent_t] of array [head_t] of boolean;
  slot: slot_t;

-- Views

function serving(h: head_t): boolean;
begin
  return head[h].up & core = CORE_READY & head[h].confirmed;
end;

function channel_idle(h: head_t): boolean;
begin
  return !head[h].up | (!head[h].channel.request & !head[h].channel.seen);
end;

function slot_holds(e: extent_t): boolean;
begin
  if slot.phase = SLOT_IDLE then
    return false;
  endif;
  return slot.source = e | slot.target = e;
end;

-- A lease that the core may no longer count as held
function released(lease: lease_t): boolean;
begin
  if RELEASE_AFTER_GUARD then
    return lease.left < 0;
  endif;
  return lease.left < 2;
end;

function under_copy(e: extent_t): boolean;
begin
  return slot.phase = SLOT_COPY & (slot.source = e | slot.target = e);
end;

-- Notices

-- Entries at the front of the queue that are TAG_WINDOW or more notices old (old) can no
-- longer be acknowledged. Tags of queued entries are exact ages because a reset empties the queue.
procedure age_notices(h: head_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < head[h].count & i >= head[h].old then
      if (head[h].tag - head[h].queue[i].tag - 1 + TAG_COUNT) % TAG_COUNT = TAG_WINDOW then
        head[h].old := i + 1;
      endif;
    endif;
  endfor;

  if host[h].owed.active then
    if host[h].owed.age + 1 >= TAG_WINDOW then
      undefine host[h].owed;
      host[h].owed.active := false;
    else
      host[h].owed.age := host[h].owed.age + 1;
    endif;
  endif;
end;

procedure offer(h: head_t; kind: kind_t; awaited: boolean; var tag: tag_t; var dropped: boolean);
begin
  dropped := !head[h].up | head[h].count = QUEUE_DEPTH;
  tag := head[h].tag;
  head[h].tag := (head[h].tag + 1) % TAG_COUNT;
  age_notices(h);

  if dropped then
    cover "notice dropped" true;
  else
    head[h].queue[head[h].count].active := true;
    head[h].queue[head[h].count].kind := kind;
    head[h].queue[head[h].count].tag := tag;
    head[h].queue[head[h].count].awaited := awaited;
    head[h].count := head[h].count + 1;
  endif;
end;

procedure end_wait(h: head_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < head[h].count then
      head[h].queue[i].awaited := false;
    endif;
  endfor;
  if host[h].owed.active then
    host[h].owed.awaited := false;
  endif;
end;

-- Lease writes

procedure write_lease(h: head_t; valid: boolean; device: extent_t; left: time_t);
begin
  assert !serving(h) | head[h].channel.fence "lease written while its head serves it unfenced";
  if valid then
    head[h].lease.valid := true;
    head[h].lease.device := device;
    head[h].lease.left := left;
  else
    undefine head[h].lease;
    head[h].lease.valid := false;
  endif;
end;

procedure invalidate(h: head_t);
var
  tag: tag_t;
  dropped: boolean;
begin
  slot.holder[h].saved := head[h].lease.left;
  write_lease(h, false, slot.source, -1);
  offer(h, REVOKE_NOTICE, true, tag, dropped);
  if dropped then
    slot.holder[h].step := STEP_EXPIRY;
  else
    slot.holder[h].tag := tag;
    slot.holder[h].step := STEP_WAIT;
  endif;
end;

procedure regrant(h: head_t);
var
  tag: tag_t;
  dropped: boolean;
begin
  if slot.failed then
    write_lease(h, true, slot.source, slot.holder[h].saved);
  else
    write_lease(h, true, slot.target, LEASE_TERM);
  endif;
  offer(h, GRANT_NOTICE, false, tag, dropped);
  undefine slot.holder[h].saved;
  undefine slot.holder[h].tag;
  slot.holder[h].step := STEP_WRITTEN;
end;

procedure forget_mapping(h: head_t);
begin
  host[h].stale := false;
end;

-- The extent that the host's lease maps to, also while a slot holds the lease
function mapped(h: head_t; e: extent_t): boolean;
begin
  if head[h].lease.valid then
    return head[h].lease.device = e;
  endif;
  if slot.phase = SLOT_IDLE then
    return false;
  endif;
  if slot.holder[h].step = STEP_NONE then
    return false;
  endif;
  if slot.phase = SLOT_GRANT & !slot.failed then
    return slot.target = e;
  endif;
  return slot.source = e;
end;

procedure grant(h: head_t; e: extent_t);
var
  tag: tag_t;
  dropped: boolean;
begin
  if head[h].lease.valid then
    if head[h].lease.device != e then
      owner[head[h].lease.device][h] := false;
      forget_mapping(h);
      cover "grant replaces an expired lease" true;
    endif;
  else
    forget_mapping(h);
  endif;
  head[h].lease.valid := true;
  head[h].lease.device := e;
  head[h].lease.left := LEASE_TERM;
  owner[e][h] := true;
  offer(h, GRANT_NOTICE, false, tag, dropped);
end;

procedure clear_slot();
begin
  undefine slot;
  slot.phase := SLOT_IDLE;
  for h: head_t do
    slot.holder[h].step := STEP_NONE;
  endfor;
end;

-- Start

startstate "power-up"
begin
  core := CORE_READY;
  settle := 2;
  calm := false;
  for h: head_t do
    undefine head[h];
    head[h].up := true;
    head[h].confirmed := true;
    head[h].tag := 0;
    head[h].count := 0;
    head[h].old := 0;
    head[h].channel.request := false;
    head[h].channel.fence := false;
    head[h].channel.seen := false;
    head[h].lease.valid := false;

    undefine host[h];
    host[h].owed.active := false;
    host[h].access.active := false;
    host[h].stale := false;
  endfor;
  for e: extent_t do
    for h: head_t do
      owner[e][h] := false;
    endfor;
  endfor;
  clear_slot();
end;

-- Commands

ruleset h: head_t; e: extent_t do
  rule "grant command"
    core = CORE_READY
  ==>
  var
    busy: boolean;
    conflict: boolean;
  begin
    busy := slot_holds(e);
    if head[h].lease.valid then
      busy := busy | slot_holds(head[h].lease.device);
    endif;
    if GRANT_CHECKS_HOLDERS & slot.phase != SLOT_IDLE then
      busy := busy | slot.holder[h].step != STEP_NONE;
    endif;

    conflict := false;
    if head[h].lease.valid then
      conflict := head[h].lease.device != e & !released(head[h].lease);
    endif;

    if busy then
      cover "grant refused busy" true;
    elsif conflict then
      cover "grant refused conflict" true;
    else
      grant(h, e);
    endif;
  end;
end;

ruleset a: extent_t; b: extent_t do
  rule "remap command"
    core = CORE_READY & slot.phase = SLOT_IDLE & a != b
  ==>
  begin
    if exists h: head_t do
         owner[b][h] & head[h].lease.valid & head[h].lease.device = b
       endexists then
      cover "remap refused, destination held" true;
    else
      slot.phase := SLOT_REVOKE;
      slot.source := a;
      slot.target := b;
      slot.failed := false;
      for h: head_t do
        if owner[a][h] & head[h].lease.valid then
          if head[h].lease.device = a then
            slot.holder[h].step := STEP_START;
          endif;
        endif;
      endfor;
    endif;
  end;
end;

-- Slot

ruleset h: head_t do
  rule "slot starts invalidation"
    slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_START & channel_idle(h)
  ==>
  begin
    if head[h].up then
      head[h].channel.request := true;
      slot.holder[h].step := STEP_FENCE;
    else
      cover "invalidation without fence" true;
      invalidate(h);
    endif;
  end;

  rule "slot invalidates lease"
    slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_FENCE
    & (!head[h].up | head[h].channel.seen)
  ==>
  begin
    cover "head reset during invalidation fence" !head[h].up;
    head[h].channel.request := false;
    invalidate(h);
  end;

  rule "slot wait ends at expiry"
    slot.phase = SLOT_REVOKE
    & (slot.holder[h].step = STEP_WAIT | slot.holder[h].step = STEP_EXPIRY)
    & slot.holder[h].saved = -1
  ==>
  begin
    if slot.holder[h].step = STEP_WAIT then
      end_wait(h);
    endif;
    undefine slot.holder[h].tag;
    slot.holder[h].step := STEP_CLEAR;
  end;

  rule "slot starts lease write"
    slot.phase = SLOT_GRANT & slot.holder[h].step = STEP_WRITE & channel_idle(h)
  ==>
  begin
    if head[h].up then
      head[h].channel.request := true;
      slot.holder[h].step := STEP_WRITE_FENCE;
    else
      regrant(h);
    endif;
  end;

  rule "slot writes lease"
    slot.phase = SLOT_GRANT & slot.holder[h].step = STEP_WRITE_FENCE
    & (!head[h].up | head[h].channel.seen)
  ==>
  begin
    head[h].channel.request := false;
    regrant(h);
  end;
end;

rule "copy starts"
  slot.phase = SLOT_REVOKE
  & forall h: head_t do
      slot.holder[h].step = STEP_NONE | slot.holder[h].step = STEP_CLEAR
    endforall
  & (!COPY_WAITS_AFTER_RESET | settle = 2)
==>
begin
  slot.phase := SLOT_COPY;
  for h: head_t do
    host[h].late := false;
  endfor;
end;

ruleset failed: boolean do
  rule "copy ends"
    slot.phase = SLOT_COPY
  ==>
  begin
    slot.failed := failed;
    if failed then
      cover "remap aborted" true;
    else
      for h: head_t do
        owner[slot.target][h] := slot.holder[h].step = STEP_CLEAR;
        owner[slot.source][h] := false;
      endfor;
    endif;

    -- ghost data
    for h: head_t do
      if host[h].late & !failed & slot.holder[h].step != STEP_NONE then
        host[h].stale := true;
      endif;
      undefine host[h].late;
    endfor;

    for h: head_t do
      if slot.holder[h].step = STEP_CLEAR then
        slot.holder[h].step := STEP_WRITE;
      endif;
    endfor;
    slot.phase := SLOT_GRANT;
  end;
end;

rule "remap completes"
  slot.phase = SLOT_GRANT
  & forall h: head_t do
      (slot.holder[h].step = STEP_NONE | slot.holder[h].step = STEP_WRITTEN)
      & channel_idle(h)
    endforall
==>
begin
  cover "remap completes with two holders"
    forall h: head_t do slot.holder[h].step = STEP_WRITTEN endforall;
  clear_slot();
end;

-- Hosts

-- A read is checked as it is served. Only writes stay in flight.
ruleset h: head_t do
  rule "read served"
    LOOKUPS & serving(h) & !head[h].channel.fence & head[h].lease.valid & head[h].lease.left >= 1
  ==>
  begin
    assert !under_copy(head[h].lease.device) "lookup served on an extent under copy";
    assert !host[h].stale "host reads data other than it last wrote";
  end;

  rule "write served"
    LOOKUPS & serving(h) & !head[h].channel.fence & head[h].lease.valid & head[h].lease.left >= 1
    & !host[h].access.active
  ==>
  begin
    assert !under_copy(head[h].lease.device) "lookup served on an extent under copy";
    cover "lookup served after the core counts the lease expired" head[h].lease.left = 1;
    host[h].access.active := true;
    host[h].access.device := head[h].lease.device;
    host[h].access.left := 1;
  end;

  rule "write lands"
    host[h].access.active
  ==>
  begin
    if mapped(h, host[h].access.device) then
      host[h].stale := false;
    endif;
    if under_copy(host[h].access.device) then
      host[h].late := true;
    endif;
    undefine host[h].access;
    host[h].access.active := false;
  end;

  rule "host takes notice"
    head[h].up & core = CORE_READY & head[h].count > 0
  ==>
  begin
    -- A grant notice leaves the acknowledgment that the host owes as it is.
    if head[h].queue[0].kind = REVOKE_NOTICE then
      if head[h].old > 0 then
        undefine host[h].owed;
        host[h].owed.active := false;
      else
        host[h].owed.active := true;
        host[h].owed.tag := head[h].queue[0].tag;
        host[h].owed.awaited := head[h].queue[0].awaited;
        host[h].owed.age := (head[h].tag - head[h].queue[0].tag - 1 + TAG_COUNT) % TAG_COUNT;
      endif;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then
        head[h].queue[i] := head[h].queue[i + 1];
      endif;
    endfor;
    undefine head[h].queue[QUEUE_DEPTH-1];
    head[h].count := head[h].count - 1;
    if head[h].old > 0 then
      head[h].old := head[h].old - 1;
    endif;
  end;

  -- The acknowledgment FIFO is not modelled: an acknowledgment reaches the core as it is sent.
  rule "host acknowledges notice"
    head[h].up & core = CORE_READY & host[h].owed.active
    & !host[h].access.active
  ==>
  begin
    if slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_WAIT
       & slot.holder[h].tag = host[h].owed.tag then
      assert host[h].owed.awaited "acknowledgment taken for another notice";
      cover "wait ends by acknowledgment" true;
      end_wait(h);
      undefine slot.holder[h].tag;
      slot.holder[h].step := STEP_CLEAR;
    else
      cover "acknowledgment unmatched" true;
    endif;
    undefine host[h].owed;
    host[h].owed.active := false;
  end;
end;

-- Time

rule "time advances one guard band"
  forall h: head_t do
    host[h].access.active -> host[h].access.left = 1
  endforall
==>
begin
  for h: head_t do
    if head[h].lease.valid then
      if head[h].lease.left > -1 then
        head[h].lease.left := head[h].lease.left - 1;
      endif;
    endif;
    if host[h].access.active then
      host[h].access.left := 0;
    endif;
    if slot.phase != SLOT_IDLE then
      if !isundefined(slot.holder[h].saved) then
        if slot.holder[h].saved > -1 then
          slot.holder[h].saved := slot.holder[h].saved - 1;
        endif;
      endif;
    endif;
  endfor;
  if core = CORE_READY & settle < 2 then
    settle := settle + 1;
  endif;
end;

-- Fence handshake

ruleset h: head_t do
  rule "head sets fence"
    head[h].up & head[h].channel.request & !head[h].channel.fence
  ==>
  begin
    head[h].channel.fence := true;
    head[h].channel.seen := true;
  end;

  rule "head clears fence"
    head[h].up & !head[h].channel.request & head[h].channel.fence
  ==>
  begin
    head[h].channel.fence := false;
    head[h].channel.seen := false;
  end;

  rule "core sees fence dropped by head reset"
    core = CORE_READY & head[h].channel.seen & !head[h].channel.fence
  ==>
  begin
    assert !head[h].channel.request | !head[h].up "fence acknowledgment withdrawn";
    head[h].channel.seen := false;
  end;
end;

-- Resets

-- One domain is in reset at a time.
function quiet(): boolean;
begin
  return core = CORE_READY & forall h: head_t do head[h].up endforall;
end;

ruleset h: head_t do
  rule "head reset"
    HEAD_RESETS & !calm & quiet()
  ==>
  begin
    cover "head reset while a slot waits on it"
      slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_WAIT;
    head[h].up := false;
    head[h].confirmed := false;
    undefine head[h].queue;
    head[h].count := 0;
    head[h].old := 0;
    head[h].channel.fence := false;
    if ACKS_END_AT_RESET then
      undefine host[h].owed;
      host[h].owed.active := false;
    endif;

    -- The awaited notice was lost with the queue, so the slot waits for the expiry.
    if slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_WAIT then
      end_wait(h);
      undefine slot.holder[h].tag;
      slot.holder[h].step := STEP_EXPIRY;
    endif;
  end;

  -- The minimum reset length covers the core's reaction and its synchronizers.
  rule "head leaves reset"
    !head[h].up
    & !head[h].channel.request & !head[h].channel.seen
  ==>
  begin
    head[h].up := true;
    head[h].confirmed := core = CORE_READY;
  end;
end;

rule "core reset"
  !calm & quiet()
==>
begin
  cover "core reset during copy" slot.phase = SLOT_COPY;
  core := CORE_RESET;
  settle := 0;
  for h: head_t do
    if slot.phase = SLOT_REVOKE & slot.holder[h].step = STEP_WAIT then
      end_wait(h);
    endif;
  endfor;
  clear_slot();
  for h: head_t do
    head[h].confirmed := false;
    head[h].tag := 0;
    undefine head[h].queue;
    head[h].count := 0;
    head[h].old := 0;
    undefine head[h].lease;
    head[h].lease.valid := false;
    head[h].channel.request := false;
    head[h].channel.seen := false;
    if ACKS_END_AT_RESET then
      undefine host[h].owed;
      host[h].owed.active := false;
    endif;
    forget_mapping(h);
  endfor;
  for e: extent_t do
    for h: head_t do
      owner[e][h] := false;
    endfor;
  endfor;
end;

rule "core leaves reset"
  core = CORE_RESET
  & forall h: head_t do
      !head[h].channel.fence
    endforall
==>
begin
  core := CORE_READY;
  for h: head_t do
    head[h].confirmed := head[h].up;
  endfor;
end;

rule "resets end"
  !calm & quiet()
==>
begin
  calm := true;
end;

-- Properties

invariant "every servable lease is in the owner table"
  forall h: head_t do
    head[h].lease.valid & head[h].lease.left >= 1 -> owner[head[h].lease.device][h]
  endforall;

invariant "every access in flight is covered by the owner table"
  forall h: head_t do
    host[h].access.active & settle = 2 -> owner[host[h].access.device][h]
  endforall;

invariant "no access in flight on an extent under copy"
  forall h: head_t do
    host[h].access.active -> !under_copy(host[h].access.device)
  endforall;

-- Once no further reset comes, every remap must complete or abort.
liveness "every remap completes or aborts"
  !calm | slot.phase = SLOT_IDLE;
