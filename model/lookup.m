-- Remap engine: head lookup pipeline against core writes to the head lease copy, edge by edge

const
  ENTRY_COUNT: 2;
  CHANNEL_COUNT: 2;
  REQUEST_STAGES: 3;
  ACK_STAGES: 3;
  CONFIRM_STAGES: 3;
  HEAD_UP_STAGES: 2;
  HEAD_RESET_STAGES: 2;
  CORE_RESET_STAGES: 2;

  -- head edges from a write until its notice can reach the host: write pointer
  -- synchronizer, queue read and output register
  NOTICE_EDGES: 5;

  -- Rules found by this model. Each can be set false to replay its counterexample.
  READ_GATED_BY_RESET: true;
  CONFIRM_CLEARED_BY_CORE_RESET: true;

type
  entry_t: scalarset(ENTRY_COUNT);
  channel_id_t: scalarset(CHANNEL_COUNT);
  version_t: 0..1;

  -- A lookup in flight. Only lookups that read the macro are kept; the others answer
  -- NOT_READY or RETRY and carry nothing to check.
  lookup_t: record
    valid: boolean;
    entry: entry_t;
    version: version_t;
  end;

  step_t: enum { CHANNEL_IDLE, CHANNEL_REQUEST, CHANNEL_WRITE, CHANNEL_RELEASE };

  channel_t: record
    step: step_t;
    index: entry_t;
    unfenced: boolean;
    request: boolean;
    request_sync: array [1..REQUEST_STAGES] of boolean;
    fence: boolean;
    fence_index: entry_t;
    ack: boolean;
    ack_sync: array [1..ACK_STAGES] of boolean;
  end;

var
  -- edges since the other clock's last edge (the head clock is the slower one)
  head_edges: 0..1;
  core_edges: 0..2;

  -- head lease copy: the version of each entry, and edges of this core cycle (ghost)
  version: array [entry_t] of version_t;
  read_now: array [entry_t] of boolean;
  written_now: array [entry_t] of boolean;

  -- write port, a core register sampled by the macro at the next core edge
  write_enable: boolean;
  write_entry: entry_t;

  -- head pipeline: port register, then stages 2 to 5 (stage 5 drives the response)
  port: lookup_t;
  stage: array [2..5] of lookup_t;

  channel: array [channel_id_t] of channel_t;

  -- resets and confirmation
  head_reset: boolean;
  reset_seen: boolean;
  head_reset_sync: array [1..HEAD_RESET_STAGES] of boolean;
  head_up_sync: array [1..HEAD_UP_STAGES] of boolean;
  confirm: boolean;
  confirm_sync: array [1..CONFIRM_STAGES] of boolean;
  core_reset: boolean;
  core_reset_seen: boolean;
  core_reset_sync: array [1..CORE_RESET_STAGES] of boolean;
  cleared: array [entry_t] of boolean;

-- Head domain views

function head_in_reset(): boolean;
begin
  return !head_reset_sync[HEAD_RESET_STAGES];
end;

function core_in_reset(): boolean;
begin
  return !core_reset_sync[CORE_RESET_STAGES];
end;

function serving(): boolean;
begin
  return !head_in_reset() & !core_in_reset() & confirm_sync[CONFIRM_STAGES];
end;

function fenced(e: entry_t): boolean;
begin
  return exists c: channel_id_t do
    channel[c].fence & channel[c].fence_index = e
  endexists;
end;

function head_up(): boolean;
begin
  return head_up_sync[HEAD_UP_STAGES];
end;

-- A fenced write that the core has decided and not yet made
function committed(c: channel_id_t; e: entry_t): boolean;
begin
  if channel[c].step = CHANNEL_IDLE | channel[c].unfenced then
    return false;
  endif;
  if channel[c].index != e then
    return false;
  endif;
  return channel[c].step = CHANNEL_WRITE;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.valid := false;
end;

-- Head edge

procedure head_edge(requested: boolean; e: entry_t);
var
  in_reset: boolean;
  serve: boolean;
  read_enable: boolean;
  hit: boolean;
  fence_next: array [channel_id_t] of boolean;
  ack_next: array [channel_id_t] of boolean;
begin
  in_reset := head_in_reset();
  serve := serving();

  -- macro read by the port register
  if port.valid then
    hit := fenced(port.entry);
    read_enable := serve & !hit;
    if !READ_GATED_BY_RESET then
      read_enable := confirm_sync[CONFIRM_STAGES] & !hit;
    endif;
    if read_enable then
      assert !written_now[port.entry] "lookup read meets a core write";
      read_now[port.entry] := true;
      assert !(exists c: channel_id_t do committed(c, port.entry) endexists)
        "lookup served ahead of a write whose fence has been released";
    endif;
    cover "fenced lookup answers RETRY" hit & serve;
  else
    read_enable := false;
  endif;

  -- response stage and pipeline
  if stage[5].valid & !in_reset then
    cover "response from the entry as it was before the write"
      stage[5].version != version[stage[5].entry];
  endif;
  for i := 5 to 3 by -1 do
    stage[i] := stage[i - 1];
  endfor;
  if read_enable & !in_reset then
    stage[2].valid := true;
    stage[2].entry := port.entry;
    stage[2].version := version[port.entry];
  else
    clear_lookup(stage[2]);
  endif;
  if requested & !in_reset then
    port.valid := true;
    port.entry := e;
  else
    clear_lookup(port);
  endif;

  -- fences: a fence is set when the request arrives, its acknowledgment one cycle later
  for c: channel_id_t do
    fence_next[c] := channel[c].fence;
    ack_next[c] := channel[c].ack;
    if channel[c].request_sync[REQUEST_STAGES] then
      if !channel[c].fence then
        fence_next[c] := true;
        channel[c].fence_index := channel[c].index;
      else
        ack_next[c] := true;
      endif;
    else
      fence_next[c] := false;
      ack_next[c] := false;
    endif;
  endfor;
  for c: channel_id_t do
    channel[c].fence := fence_next[c];
    channel[c].ack := ack_next[c];
    if !channel[c].fence then
      undefine channel[c].fence_index;
    endif;
    for i := REQUEST_STAGES to 2 by -1 do
      channel[c].request_sync[i] := channel[c].request_sync[i - 1];
    endfor;
    channel[c].request_sync[1] := channel[c].request;
  endfor;

  for i := CONFIRM_STAGES to 2 by -1 do
    confirm_sync[i] := confirm_sync[i - 1];
  endfor;
  confirm_sync[1] := confirm;
  if CONFIRM_CLEARED_BY_CORE_RESET & core_in_reset() then
    for i: 1..CONFIRM_STAGES do
      confirm_sync[i] := false;
    endfor;
  endif;

  -- synchronous reset of the head domain
  if in_reset then
    clear_lookup(port);
    for i: 2..5 do
      clear_lookup(stage[i]);
    endfor;
    for c: channel_id_t do
      channel[c].fence := false;
      undefine channel[c].fence_index;
      channel[c].ack := false;
      for i: 1..REQUEST_STAGES do
        channel[c].request_sync[i] := false;
      endfor;
    endfor;
    for i: 1..CONFIRM_STAGES do
      confirm_sync[i] := false;
    endfor;
  endif;
  if head_reset then
    reset_seen := true;
  endif;

  for i := HEAD_RESET_STAGES to 2 by -1 do
    head_reset_sync[i] := head_reset_sync[i - 1];
  endfor;
  head_reset_sync[1] := !head_reset;
  for i := CORE_RESET_STAGES to 2 by -1 do
    core_reset_sync[i] := core_reset_sync[i - 1];
  endfor;
  core_reset_sync[1] := !core_reset;

  head_edges := 1;
  core_edges := 0;
end;

-- Core edge

procedure core_edge(first: channel_id_t; start: boolean; e: entry_t);
var
  up: boolean;
  port_taken: boolean;
  unfenced_pending: boolean;
  ack_seen: boolean;
begin
  up := head_up();

  -- macro write
  for x: entry_t do
    written_now[x] := false;
  endfor;
  if write_enable then
    assert !read_now[write_entry] "core write meets a lookup read";
    assert !serving() | fenced(write_entry) "lease written while the head can read it unfenced";
    cover "write while the head is in reset" head_in_reset();
    for i: 2..5 do
      if stage[i].valid then
        if stage[i].entry = write_entry then
          assert 5 - i < NOTICE_EDGES "old entry answered after its revoke notice can arrive";
        endif;
      endif;
    endfor;
    version[write_entry] := 1 - version[write_entry];
    written_now[write_entry] := true;
  endif;
  for x: entry_t do
    read_now[x] := false;
  endfor;

  unfenced_pending := exists c: channel_id_t do
    channel[c].step = CHANNEL_WRITE & channel[c].unfenced
  endexists;

  -- synchronous reset of the core domain, then the table clear
  if core_reset then
    core_reset_seen := true;
    write_enable := false;
    undefine write_entry;
    -- The index register keeps its value, because a head that still sees the request may fence it.
    for c: channel_id_t do
      channel[c].step := CHANNEL_IDLE;
      channel[c].unfenced := false;
      channel[c].request := false;
      for i: 1..ACK_STAGES do
        channel[c].ack_sync[i] := false;
      endfor;
    endfor;
    for x: entry_t do
      cleared[x] := false;
    endfor;
    confirm := false;
    core_edges := core_edges + 1;
    head_edges := 0;
    return;
  endif;
  if exists x: entry_t do !cleared[x] endexists then
    write_enable := false;
    undefine write_entry;
    if !cleared[e] then
      write_enable := true;
      write_entry := e;
      cleared[e] := true;
    endif;
    for c: channel_id_t do
      for i := ACK_STAGES to 2 by -1 do
        channel[c].ack_sync[i] := channel[c].ack_sync[i - 1];
      endfor;
      channel[c].ack_sync[1] := channel[c].ack;
    endfor;
    for i := HEAD_UP_STAGES to 2 by -1 do
      head_up_sync[i] := head_up_sync[i - 1];
    endfor;
    head_up_sync[1] := !head_reset;
    core_edges := core_edges + 1;
    head_edges := 0;
    return;
  endif;

  -- fence channels, with the write port going to channel first when two want it
  write_enable := false;
  undefine write_entry;
  port_taken := false;
  for pass: 0..1 do
    for c: channel_id_t do
      if (pass = 0) = (c = first) then
        ack_seen := channel[c].ack_sync[ACK_STAGES];
        assert !ack_seen | !up | channel[c].step != CHANNEL_IDLE
          "fence acknowledgment that the core does not expect";
        switch channel[c].step
        case CHANNEL_IDLE:
          if start & c = first then
            if !(exists d: channel_id_t do
                   d != c & channel[d].step != CHANNEL_IDLE & channel[d].index = e
                 endexists) then
              channel[c].index := e;
              if up then
                channel[c].request := true;
                channel[c].step := CHANNEL_REQUEST;
              elsif !port_taken then
                cover "unfenced write while the head is out" true;
                port_taken := true;
                write_enable := true;
                write_entry := e;
                channel[c].unfenced := true;
                channel[c].step := CHANNEL_WRITE;
              endif;
            endif;
          endif;
        case CHANNEL_REQUEST:
          if (ack_seen | !up) & !port_taken then
            port_taken := true;
            write_enable := true;
            write_entry := channel[c].index;
            channel[c].unfenced := !up;
            channel[c].step := CHANNEL_WRITE;
            if !up then
              channel[c].request := false;
            endif;
          endif;
        case CHANNEL_WRITE:
          channel[c].request := false;
          channel[c].unfenced := false;
          channel[c].step := CHANNEL_RELEASE;
        case CHANNEL_RELEASE:
          if !ack_seen | !up then
            undefine channel[c].index;
            channel[c].step := CHANNEL_IDLE;
          endif;
        endswitch;
      endif;
    endfor;
  endfor;

  -- synchronizers into the core
  for c: channel_id_t do
    for i := ACK_STAGES to 2 by -1 do
      channel[c].ack_sync[i] := channel[c].ack_sync[i - 1];
    endfor;
    channel[c].ack_sync[1] := channel[c].ack;
  endfor;
  confirm := up & !unfenced_pending;
  for i := HEAD_UP_STAGES to 2 by -1 do
    head_up_sync[i] := head_up_sync[i - 1];
  endfor;
  head_up_sync[1] := !head_reset;

  core_edges := core_edges + 1;
  head_edges := 0;
end;

-- Start

startstate "out of reset"
begin
  head_edges := 0;
  core_edges := 0;
  for x: entry_t do
    version[x] := 0;
    read_now[x] := false;
    written_now[x] := false;
  endfor;
  write_enable := false;
  undefine write_entry;
  clear_lookup(port);
  for i: 2..5 do
    clear_lookup(stage[i]);
  endfor;
  for c: channel_id_t do
    undefine channel[c];
    channel[c].step := CHANNEL_IDLE;
    channel[c].unfenced := false;
    channel[c].request := false;
    for i: 1..REQUEST_STAGES do
      channel[c].request_sync[i] := false;
    endfor;
    channel[c].fence := false;
    channel[c].ack := false;
    for i: 1..ACK_STAGES do
      channel[c].ack_sync[i] := false;
    endfor;
  endfor;
  head_reset := false;
  reset_seen := false;
  for i: 1..HEAD_RESET_STAGES do
    head_reset_sync[i] := true;
  endfor;
  for i: 1..HEAD_UP_STAGES do
    head_up_sync[i] := true;
  endfor;
  confirm := true;
  for i: 1..CONFIRM_STAGES do
    confirm_sync[i] := true;
  endfor;
  core_reset := false;
  core_reset_seen := false;
  for i: 1..CORE_RESET_STAGES do
    core_reset_sync[i] := true;
  endfor;
  for x: entry_t do
    cleared[x] := true;
  endfor;
end;

-- Clocks

ruleset requested: boolean; e: entry_t do
  rule "head edge"
    head_edges = 0
  ==>
  begin
    head_edge(requested, e);
  end;
end;

ruleset first: channel_id_t; start: boolean; e: entry_t do
  rule "core edge"
    core_edges < 2
  ==>
  begin
    core_edge(first, start, e);
  end;
end;

-- Head reset

rule "head reset asserted"
  !head_reset
==>
begin
  head_reset := true;
  reset_seen := false;
  for i: 1..HEAD_RESET_STAGES do
    head_reset_sync[i] := false;
  endfor;
  for i: 1..HEAD_UP_STAGES do
    head_up_sync[i] := false;
  endfor;
end;

-- The minimum reset length lets the head clear its registers and the core drop its requests.
rule "head reset released"
  head_reset & reset_seen
  & forall c: channel_id_t do
      !channel[c].request & !channel[c].ack
      & forall i: 1..ACK_STAGES do !channel[c].ack_sync[i] endforall
    endforall
==>
begin
  head_reset := false;
end;

-- Core reset

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_seen := false;
  for i: 1..CORE_RESET_STAGES do
    core_reset_sync[i] := false;
  endfor;
end;

-- The minimum reset length lets the head see every request fall and drop its fences.
rule "core reset released"
  core_reset & core_reset_seen
  & forall c: channel_id_t do
      !channel[c].fence & !channel[c].ack
      & forall i: 1..REQUEST_STAGES do !channel[c].request_sync[i] endforall
    endforall
==>
begin
  core_reset := false;
end;

-- Properties

invariant "one write at a time on an entry"
  forall c: channel_id_t do
    forall d: channel_id_t do
      c != d & channel[c].step != CHANNEL_IDLE & channel[d].step != CHANNEL_IDLE
      -> channel[c].index != channel[d].index
    endforall
  endforall;
