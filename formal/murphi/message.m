-- SIZES
const
  TAGS: 3;
  IDS: 2;
  BANKS: 2;
  WINDOW_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PENDING_MAX: 2;
  POSTPONE_LIMIT: 2;
  SCHEDULER_DEPTH: WINDOW_DEPTH + 1;

type
  Tag: scalarset(TAGS);
  Id: scalarset(IDS);
  Bank: scalarset(BANKS);       -- one address per bank
  Request: record
    id: Id;
    bank: Bank;
    write: boolean;
  end;
  BankRefresh: enum { OPEN, WAITING, RUNNING };
  SchedulerRefresh: enum { NONE, QUEUED, REFRESHING };

-- STATE
var
  -- channels
  alloc_fifo: array [0..TAGS-1] of Tag;
  alloc_count: 0..TAGS;
  request_fifo: array [0..TAGS-1] of Tag;
  request_count: 0..TAGS;
  request: array [Tag] of Request;      -- payload carried by both messages
  cpl_message: array [Tag] of boolean;
  cpl_refresh_message: boolean;
  done_message: array [Tag] of boolean;
  free_message: array [Tag] of boolean;

  -- front end
  free_pool: array [Tag] of boolean;
  traffic_stopped: boolean;     -- no new request, no refresh due

  -- redirector
  window: array [Tag] of boolean;
  blocking: array [Tag] of boolean;
  queue: array [Bank] of array [0..QUEUE_DEPTH-1] of Tag;
  count: array [Bank] of 0..QUEUE_DEPTH;
  refresh: array [Bank] of BankRefresh;
  pending: 0..PENDING_MAX;
  round_mask: array [Bank] of boolean;
  next_valid: boolean;
  next_bank: Bank;
  refresh_waiting: boolean;

  -- scheduler
  scheduled: array [Tag] of boolean;
  scheduler_refresh: array [Bank] of SchedulerRefresh;

  -- ordering
  allocated: array [Tag] of boolean;
  done: array [Tag] of boolean;
  blocked: array [Tag] of boolean;
  offered: array [Tag] of boolean;
  link: array [Tag] of Tag;
  link_valid: array [Tag] of boolean;
  tail: array [Id] of Tag;
  tail_valid: array [Id] of boolean;

  -- scoreboard
  live: array [Tag] of boolean;
  waiting: array [Tag] of boolean;      -- accepted, not yet in the scheduler
  completed: array [Tag] of boolean;
  older: array [Tag] of array [Tag] of boolean;

-- FUNCTIONS
function conflict(a: Tag; b: Tag): boolean;
begin
  return request[a].bank = request[b].bank & (request[a].write | request[b].write);
end;

function window_count(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if window[t] then n := n + 1; endif;
  endfor;
  return n;
end;

function scheduler_count(): 0..TAGS + BANKS;
var n: 0..TAGS + BANKS;
begin
  n := 0;
  for t: Tag do
    if scheduled[t] then n := n + 1; endif;
  endfor;
  for b: Bank do
    if scheduler_refresh[b] = QUEUED then n := n + 1; endif;
  endfor;
  return n;
end;

function in_alloc_fifo(t: Tag): boolean;
begin
  return exists i: 0..TAGS-1 do i < alloc_count & alloc_fifo[i] = t end;
end;

function bank_idle(b: Bank): boolean;
begin
  return count[b] = 0 & !(exists t: Tag do window[t] & request[t].bank = b end);
end;

procedure send_command(t: Tag);
begin
  assert waiting[t] "command sent twice or never accepted";
  assert scheduler_refresh[request[t].bank] = NONE "command into a bank under refresh";
  for u: Tag do
    if scheduled[u] then
      assert !conflict(u, t) "two commands to one address with a write in flight";
    endif;
    if waiting[u] & older[u][t] then
      assert !conflict(u, t) "same-address order broken";
    endif;
  endfor;
  assert scheduler_count() < SCHEDULER_DEPTH "scheduler queue overflow";
  scheduled[t] := true;
  waiting[t] := false;
  window[t] := true;
  blocking[t] := false;
end;

procedure pop_request();
begin
  for i: 0..TAGS-2 do
    if i + 1 < request_count then request_fifo[i] := request_fifo[i+1]; else undefine request_fifo[i]; endif;
  endfor;
  undefine request_fifo[TAGS-1];
  request_count := request_count - 1;
end;

-- INITIAL STATE
startstate "reset"
begin
  for i: 0..TAGS-1 do
    undefine alloc_fifo[i];
    undefine request_fifo[i];
  endfor;
  alloc_count := 0;
  request_count := 0;
  cpl_refresh_message := false;
  for t: Tag do
    undefine request[t];
    cpl_message[t] := false;
    done_message[t] := false;
    free_message[t] := false;
    free_pool[t] := false;
    window[t] := false;
    blocking[t] := false;
    scheduled[t] := false;
    allocated[t] := false;
    done[t] := false;
    blocked[t] := false;
    offered[t] := false;
    undefine link[t];
    link_valid[t] := false;
    live[t] := false;
    waiting[t] := false;
    completed[t] := false;
    for u: Tag do older[t][u] := false; endfor;
  endfor;
  for b: Bank do
    for i: 0..QUEUE_DEPTH-1 do undefine queue[b][i]; endfor;
    count[b] := 0;
    refresh[b] := OPEN;
    round_mask[b] := false;
    scheduler_refresh[b] := NONE;
  endfor;
  traffic_stopped := false;
  pending := 0;
  next_valid := false;
  undefine next_bank;
  refresh_waiting := false;
  for i: Id do
    undefine tail[i];
    tail_valid[i] := false;
  endfor;
end;

-- TRAFFIC
-- Deadlock is checked with traffic stopped: a state with work left and no move is an error.
rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;

rule "traffic resumes"
  traffic_stopped & forall t: Tag do !live[t] end
==>
begin
  traffic_stopped := false;
end;

-- FRONT END
ruleset t: Tag do
rule "front end takes a free tag"
  free_message[t]
==>
begin
  assert !free_pool[t] & !live[t] "free tag offered twice";
  free_message[t] := false;
  free_pool[t] := true;
end;
end;

ruleset t: Tag; id: Id; bank: Bank; write: boolean do
rule "front end accepts a request"
  free_pool[t] & !traffic_stopped
==>
begin
  free_pool[t] := false;
  request[t].id := id;
  request[t].bank := bank;
  request[t].write := write;
  live[t] := true;
  waiting[t] := true;
  for u: Tag do
    older[u][t] := live[u] & u != t;
  endfor;
  alloc_fifo[alloc_count] := t;
  alloc_count := alloc_count + 1;
  request_fifo[request_count] := t;
  request_count := request_count + 1;
end;
end;

-- ORDERING
ruleset t: Tag do
rule "ordering offers a free tag"
  !allocated[t] & !offered[t]
==>
begin
  assert !live[t] "offer of a tag in use";
  offered[t] := true;
  free_message[t] := true;
end;
end;

rule "ordering takes an allocation"
  alloc_count > 0
==>
var t: Tag;
begin
  t := alloc_fifo[0];
  assert offered[t] & !allocated[t] "allocation of a tag not offered";
  offered[t] := false;
  allocated[t] := true;
  done[t] := false;
  alias id: request[t].id do
    blocked[t] := tail_valid[id];
    if tail_valid[id] then
      assert allocated[tail[id]] "tail already released";
      link[tail[id]] := t;
      link_valid[tail[id]] := true;
    endif;
    tail[id] := t;
    tail_valid[id] := true;
  endalias;
  for i: 0..TAGS-2 do
    if i + 1 < alloc_count then alloc_fifo[i] := alloc_fifo[i+1]; else undefine alloc_fifo[i]; endif;
  endfor;
  undefine alloc_fifo[TAGS-1];
  alloc_count := alloc_count - 1;
end;

ruleset t: Tag do
rule "ordering takes a done tag"
  done_message[t]
==>
begin
  assert allocated[t] & !done[t] "done for a tag not outstanding";
  done_message[t] := false;
  done[t] := true;
end;
end;

ruleset t: Tag do
rule "ordering releases"
  allocated[t] & done[t] & !blocked[t]
==>
begin
  assert completed[t] "release before completion";
  for u: Tag do
    assert !(live[u] & older[u][t] & request[u].id = request[t].id) "per-ID release order broken";
  endfor;
  if link_valid[t] then
    blocked[link[t]] := false;
  endif;
  alias id: request[t].id do
    if tail_valid[id] & tail[id] = t then
      tail_valid[id] := false;
      undefine tail[id];
    endif;
  endalias;
  allocated[t] := false;
  done[t] := false;
  link_valid[t] := false;
  undefine link[t];
  live[t] := false;
  completed[t] := false;
  undefine request[t];
  for u: Tag do
    older[t][u] := false;
    older[u][t] := false;
  endfor;
end;
end;

-- REDIRECTOR
-- The request reaches the check after its allocation reaches ordering (cycle 2 against 1).
rule "redirector checks a request"
  request_count > 0 & !in_alloc_fifo(request_fifo[0])
==>
var t: Tag; b: Bank; defer: boolean;
begin
  t := request_fifo[0];
  b := request[t].bank;
  defer := refresh[b] != OPEN | count[b] > 0 |
           exists u: Tag do window[u] & conflict(u, t) end;
  if defer then
    if count[b] < QUEUE_DEPTH then
      queue[b][count[b]] := t;
      count[b] := count[b] + 1;
      for u: Tag do
        if window[u] & conflict(u, t) then blocking[u] := true; endif;
      endfor;
      pop_request();
    endif;
  elsif window_count() < WINDOW_DEPTH then
    send_command(t);
    pop_request();
  endif;
end;

ruleset b: Bank do
rule "redirector drains a bank"
  count[b] > 0 & refresh[b] = OPEN & window_count() < WINDOW_DEPTH &
  !(exists u: Tag do window[u] & blocking[u] & request[u].bank = b end)
==>
var t: Tag; hit: boolean;
begin
  t := queue[b][0];
  hit := false;
  for u: Tag do
    if window[u] & conflict(u, t) then
      blocking[u] := true;
      hit := true;
    endif;
  endfor;
  if !hit then
    send_command(t);
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < count[b] then queue[b][i] := queue[b][i+1]; else undefine queue[b][i]; endif;
    endfor;
    undefine queue[b][QUEUE_DEPTH-1];
    count[b] := count[b] - 1;
  endif;
end;
end;

ruleset t: Tag do
rule "redirector takes a completion"
  cpl_message[t]
==>
begin
  assert window[t] "completion hits no window entry";
  cpl_message[t] := false;
  window[t] := false;
  blocking[t] := false;
  done_message[t] := true;
end;
end;

rule "refresh due"
  pending < PENDING_MAX & !traffic_stopped
==>
begin
  pending := pending + 1;
end;

ruleset b: Bank do
rule "redirector chooses the next refresh bank"
  pending > 0 & !next_valid & !round_mask[b] & refresh[b] = OPEN &
  (bank_idle(b) |
   (pending >= POSTPONE_LIMIT &
    !(exists x: Bank do !round_mask[x] & refresh[x] = OPEN & bank_idle(x) end) &
    forall x: Bank do (round_mask[x] | refresh[x] != OPEN | count[x] >= count[b]) end))
==>
begin
  next_valid := true;
  next_bank := b;
end;
end;

rule "redirector grants a REFpb"
  next_valid & !refresh_waiting
==>
var b: Bank;
begin
  b := next_bank;
  refresh[b] := WAITING;
  refresh_waiting := true;
  pending := pending - 1;
  round_mask[b] := true;
  if forall x: Bank do round_mask[x] end then
    for x: Bank do round_mask[x] := false; endfor;
  endif;
  next_valid := false;
  undefine next_bank;
  assert scheduler_refresh[b] = NONE "second REFpb for one bank";
  assert scheduler_count() < SCHEDULER_DEPTH "scheduler queue overflow";
  scheduler_refresh[b] := QUEUED;
end;

rule "redirector takes cpl_refresh"
  cpl_refresh_message
==>
begin
  assert refresh_waiting "cpl_refresh without a waiting REFpb";
  cpl_refresh_message := false;
  refresh_waiting := false;
  for b: Bank do
    if refresh[b] = WAITING then refresh[b] := RUNNING; endif;
  endfor;
end;

-- The duration register is at least the scheduler's refresh time.
ruleset b: Bank do
rule "redirector refresh duration ends"
  refresh[b] = RUNNING & scheduler_refresh[b] = NONE
==>
begin
  refresh[b] := OPEN;
end;
end;

-- SCHEDULER
ruleset t: Tag do
rule "scheduler completes a command"
  scheduled[t]
==>
begin
  scheduled[t] := false;
  completed[t] := true;
  cpl_message[t] := true;
end;
end;

ruleset b: Bank do
rule "scheduler issues a REFpb"
  scheduler_refresh[b] = QUEUED
==>
begin
  assert !cpl_refresh_message "two cpl_refresh in flight";
  scheduler_refresh[b] := REFRESHING;
  cpl_refresh_message := true;
end;
end;

ruleset b: Bank do
rule "scheduler refresh ends"
  scheduler_refresh[b] = REFRESHING
==>
begin
  scheduler_refresh[b] := NONE;
end;
end;

-- PROPERTIES
invariant "one holder per tag"
  forall t: Tag do
    !(free_pool[t] & live[t]) & !(free_message[t] & live[t]) &
    !(scheduled[t] & !window[t]) & !(allocated[t] & offered[t])
  end;

invariant "bank closed while the scheduler refreshes it"
  forall b: Bank do scheduler_refresh[b] != NONE -> refresh[b] != OPEN end;
