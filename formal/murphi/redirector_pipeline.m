-- SIZES
const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  WINDOW_DEPTH: 2;
  TAGS: 2;
  INPUT_DEPTH: 1;
  REFRESH_LEAD: 1;
  REFRESH_DURATION: 1;
  POSTPONE_LIMIT: 1;
  PENDING_MAX: 1;
  DRAIN_STARVE_LIMIT: 1;
  REFRESH_ENABLE: true;
  SCHEDULER_DEPTH: WINDOW_DEPTH + 1;

type
  Bank: 0..BANKS-1;
  Slot: 0..QUEUE_DEPTH-1;
  Way: 0..WINDOW_DEPTH-1;
  Tag: 0..TAGS-1;
  QueueCount: 0..QUEUE_DEPTH;
  Request: record                 -- one address per bank
    bank: Bank;
    write: boolean;
    tag: Tag;
  end;
  WindowEntry: record
    valid: boolean;
    known: boolean;
    blocking: boolean;
    request: Request;
  end;
  Ghost: enum { IDLE, WAITING, ISSUED };

-- STATE
var
  input: array [0..INPUT_DEPTH-1] of Request;
  input_count: 0..INPUT_DEPTH;
  queue: array [Bank] of array [Slot] of Request;
  head: array [Bank] of Slot;
  count: array [Bank] of QueueCount;
  window: array [Way] of WindowEntry;

  issue_valid: boolean;         -- checked request granted last cycle
  issue: Request;
  drain_valid: boolean;         -- drain picked last cycle
  drain_cancelled: boolean;
  drain_way: Way;
  drain_slot: Slot;
  drain_data: Request;          -- SRAM read data
  drain_last: Bank;
  starve: 0..DRAIN_STARVE_LIMIT;

  pending: 0..PENDING_MAX;
  round_mask: array [Bank] of boolean;
  next_valid: boolean;
  next_bank: Bank;
  lead: 0..REFRESH_LEAD + 1;      -- held at REFRESH_LEAD + 1 while a REFpb waits
  next_closed: boolean;         -- next bank's duration counter held at 1
  refresh_issue_valid: boolean; -- REFpb granted last cycle
  refresh_issue_bank: Bank;
  refresh_waiting: boolean;     -- granted, no cpl_refresh yet
  refresh_waiting_bank: Bank;
  closed: array [Bank] of boolean;   -- REFpb waiting or duration running
  duration: array [Bank] of 0..REFRESH_DURATION;

  cpl_valid: boolean;           -- completion input register
  cpl_tag: Tag;
  cpl_refresh: boolean;

  -- scheduler and scoreboard
  scheduled: array [Tag] of boolean;
  scheduled_refresh: boolean;
  scheduled_refresh_bank: Bank;
  busy: array [Bank] of 0..REFRESH_DURATION;
  ghost: array [Tag] of Ghost;
  ghost_request: array [Tag] of Request;
  older: array [Tag] of array [Tag] of boolean;

-- FUNCTIONS
function conflict(a: Request; b: Request): boolean;
begin
  return a.bank = b.bank & (a.write | b.write);
end;

function window_hit(r: Request): boolean;
begin
  return exists w: Way do window[w].valid & window[w].known & conflict(window[w].request, r) end;
end;

function bank_in_window(b: Bank): boolean;
begin
  return exists w: Way do window[w].valid & window[w].known & window[w].request.bank = b end;
end;

function bank_blocked(b: Bank): boolean;
begin
  return exists w: Way do window[w].valid & window[w].blocking & window[w].known & window[w].request.bank = b end;
end;

function free_way_exists(): boolean;
begin
  return exists w: Way do !window[w].valid end;
end;

function lowest_free_way(): Way;
begin
  for w: Way do
    if !window[w].valid then return w; endif;
  endfor;
  error "no free window entry";
end;

function bank_closed(b: Bank): boolean;
begin
  return closed[b] | (next_closed & next_bank = b);
end;

function drain_eligible(b: Bank): boolean;
begin
  return count[b] > 0 & !bank_closed(b) & !bank_blocked(b);
end;

procedure clear_way(w: Way);
begin
  window[w].valid := false;
  window[w].known := false;
  window[w].blocking := false;
  undefine window[w].request;
end;

procedure retire_tag(t: Tag);
begin
  ghost[t] := IDLE;
  undefine ghost_request[t];
  for u: Tag do
    older[t][u] := false;
    older[u][t] := false;
  endfor;
end;

-- Command into the scheduler, checked against everything in flight.
procedure schedule(r: Request);
var occupancy: 0..SCHEDULER_DEPTH + 1;
begin
  assert ghost[r.tag] = WAITING "command issued twice or never accepted";
  assert !(scheduled_refresh & scheduled_refresh_bank = r.bank) "command behind a REFpb of its bank";
  assert busy[r.bank] = 0 "command into a bank under refresh";
  for u: Tag do
    if scheduled[u] then
      assert !conflict(ghost_request[u], r) "two commands to one address with a write in flight";
    endif;
    if ghost[u] = WAITING & older[u][r.tag] then
      assert !conflict(ghost_request[u], r) "same-address order broken";
    endif;
  endfor;

  occupancy := 0;
  for u: Tag do
    if scheduled[u] then occupancy := occupancy + 1; endif;
  endfor;
  if scheduled_refresh then occupancy := occupancy + 1; endif;
  assert occupancy < SCHEDULER_DEPTH "scheduler queue overflow";

  scheduled[r.tag] := true;
  ghost[r.tag] := ISSUED;
end;

procedure schedule_refresh(b: Bank);
var occupancy: 0..SCHEDULER_DEPTH + 1;
begin
  assert !scheduled_refresh "second REFpb in the scheduler";
  occupancy := 1;
  for u: Tag do
    if scheduled[u] then occupancy := occupancy + 1; endif;
  endfor;
  assert occupancy <= SCHEDULER_DEPTH "scheduler queue overflow";
  scheduled_refresh := true;
  scheduled_refresh_bank := b;
end;

-- Places that hold an accepted request before it reaches the scheduler
function holders(t: Tag): 0..INPUT_DEPTH + BANKS * QUEUE_DEPTH + 2;
var n: 0..INPUT_DEPTH + BANKS * QUEUE_DEPTH + 2;
begin
  n := 0;
  for i: 0..INPUT_DEPTH-1 do
    if i < input_count then
      if input[i].tag = t then n := n + 1; endif;
    endif;
  endfor;
  for b: Bank do
    for j: 0..QUEUE_DEPTH-1 do
      if j < count[b] then
        if queue[b][(head[b] + j) % QUEUE_DEPTH].tag = t then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if issue_valid then
    if issue.tag = t then n := n + 1; endif;
  endif;
  if drain_valid & !drain_cancelled then
    if drain_data.tag = t then n := n + 1; endif;
  endif;
  return n;
end;

-- INITIAL STATE
startstate "reset"
begin
  for i: 0..INPUT_DEPTH-1 do undefine input[i]; endfor;
  input_count := 0;
  for b: Bank do
    for s: Slot do undefine queue[b][s]; endfor;
    head[b] := 0;
    count[b] := 0;
    round_mask[b] := false;
    closed[b] := false;
    duration[b] := 0;
    busy[b] := 0;
  endfor;
  for w: Way do clear_way(w); endfor;
  issue_valid := false;
  undefine issue;
  drain_valid := false;
  drain_cancelled := false;
  undefine drain_way;
  undefine drain_slot;
  undefine drain_data;
  drain_last := BANKS - 1;
  starve := 0;
  pending := 0;
  next_valid := false;
  undefine next_bank;
  lead := 0;
  next_closed := false;
  refresh_issue_valid := false;
  undefine refresh_issue_bank;
  refresh_waiting := false;
  undefine refresh_waiting_bank;
  cpl_valid := false;
  undefine cpl_tag;
  cpl_refresh := false;
  scheduled_refresh := false;
  undefine scheduled_refresh_bank;
  for t: Tag do
    scheduled[t] := false;
    ghost[t] := IDLE;
    undefine ghost_request[t];
    for u: Tag do older[t][u] := false; endfor;
  endfor;
end;

-- ONE CLOCK CYCLE
-- arrival: 0 none, else 1 + bank * 2 + write; bank 1 takes reads only
-- scheduler: 0 idle, TAGS + 1 issues its REFpb, else completes tag scheduler - 1
ruleset arrival: 0..2*BANKS; scheduler: 0..TAGS+1; due: boolean do
rule "cycle"
  (arrival = 0 | exists t: Tag do ghost[t] = IDLE end) &
  arrival != 4 &
  (scheduler = 0 | scheduler = TAGS + 1 | scheduled[scheduler - 1]) &
  (scheduler != TAGS + 1 | scheduled_refresh) &
  (!due | (REFRESH_ENABLE & pending < PENDING_MAX))
==>
var
  h: Request;
  check_valid: boolean;
  defer: boolean;
  pass: boolean;
  hit_mask: array [Way] of boolean;
  drain_hit: boolean;
  drain_hit_mask: array [Way] of boolean;
  rewind: boolean;
  rewind_bank: Bank;
  grant_refresh: boolean;
  grant_check: boolean;
  grant_drain: boolean;
  drain_candidate: boolean;
  drain_bank: Bank;
  way_free: boolean;
  way: Way;
  b: Bank;
  registered_count: array [Bank] of QueueCount;
  registered_head: array [Bank] of Slot;
  refresh_found: boolean;
  refresh_bank: Bank;
  command_valid: boolean;
  command: Request;
  refresh_command: boolean;
  refresh_command_bank: Bank;
  new_tag: Tag;
  found: boolean;
  freed: boolean;
  drain_in_bank: boolean;
  lead_watch: boolean;
  lead_watch_bank: Bank;
  waiting: boolean;
begin
  -- A command loaded in this cycle was granted in the last one, so from the second cycle
  -- of its lead the next bank must get none.
  lead_watch := next_valid & lead < REFRESH_LEAD;
  if lead_watch then lead_watch_bank := next_bank; endif;
  waiting := refresh_waiting;

  -- CHECK STAGE
  check_valid := input_count > 0;
  defer := false;
  drain_in_bank := false;
  pass := false;
  for w: Way do hit_mask[w] := false; endfor;
  if check_valid then
    h := input[0];
    drain_in_bank := drain_valid & drain_data.bank = h.bank;
    for w: Way do
      hit_mask[w] := window[w].valid & window[w].known & conflict(window[w].request, h);
    endfor;
    defer := bank_closed(h.bank) | count[h.bank] > 0 |
             drain_in_bank |
             window_hit(h);
    pass := !defer;
  endif;
  for x: Bank do
    registered_count[x] := count[x];
    registered_head[x] := head[x];
  endfor;

  -- SLOT GRANT for the command register at the end of next cycle
  way_free := free_way_exists();
  if way_free then way := lowest_free_way(); endif;
  drain_candidate := false;
  if way_free then
    for step: 1..BANKS do
      b := (drain_last + step) % BANKS;
      if !drain_candidate & drain_eligible(b) then
        drain_candidate := true;
        drain_bank := b;
      endif;
    endfor;
  endif;
  grant_refresh := next_valid & lead = 0 & !refresh_waiting;
  grant_check := false;
  grant_drain := false;
  if !grant_refresh then
    if drain_candidate & starve = DRAIN_STARVE_LIMIT then
      grant_drain := true;
    elsif pass & way_free then
      grant_check := true;
    elsif drain_candidate then
      grant_drain := true;
    endif;
  endif;

  -- DRAIN COMPARE of last cycle's pick
  drain_hit := false;
  for w: Way do drain_hit_mask[w] := false; endfor;
  if drain_valid & !drain_cancelled then
    for w: Way do
      drain_hit_mask[w] := window[w].valid & window[w].known & conflict(window[w].request, drain_data);
      if drain_hit_mask[w] then drain_hit := true; endif;
    endfor;
  endif;
  rewind := drain_hit;
  if rewind then rewind_bank := drain_data.bank; endif;

  -- REFRESH NEXT BANK
  refresh_found := false;
  if !next_valid & pending > 0 then
    for b: Bank do
      if !refresh_found & !round_mask[b] & !bank_closed(b) & count[b] = 0 & !bank_in_window(b) then
        refresh_found := true;
        refresh_bank := b;
      endif;
    endfor;
    if !refresh_found & pending >= POSTPONE_LIMIT then
      for x: Bank do
        if !round_mask[x] & !bank_closed(x) then
          if !refresh_found then
            refresh_found := true;
            refresh_bank := x;
          elsif count[x] < count[refresh_bank] then
            refresh_bank := x;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- COMPLETION INPUT
  if cpl_valid then
    freed := false;
    for w: Way do
      if window[w].valid & window[w].known & window[w].request.tag = cpl_tag then
        assert !freed "two window entries hold one tag";
        clear_way(w);
        freed := true;
      endif;
    endfor;
    assert freed "completion hits no window entry";
    retire_tag(cpl_tag);
  endif;

  -- DURATION COUNTERS
  for x: Bank do
    if duration[x] > 0 then
      duration[x] := duration[x] - 1;
      if duration[x] = 0 then closed[x] := false; endif;
    endif;
  endfor;
  if cpl_refresh then
    assert refresh_waiting "cpl_refresh without a waiting REFpb";
    duration[refresh_waiting_bank] := REFRESH_DURATION;
    refresh_waiting := false;
    undefine refresh_waiting_bank;
  endif;

  -- DRAIN RESULT
  command_valid := false;
  if drain_valid then
    if drain_cancelled then
      clear_way(drain_way);
    elsif drain_hit then
      -- Rewind: the slot is lost and the entry goes back to the head of its bank.
      clear_way(drain_way);
      for w: Way do
        if drain_hit_mask[w] & window[w].valid then window[w].blocking := true; endif;
      endfor;
      head[rewind_bank] := drain_slot;
      assert count[rewind_bank] < QUEUE_DEPTH "bank queue overflow on rewind";
      count[rewind_bank] := count[rewind_bank] + 1;
    else
      window[drain_way].known := true;
      window[drain_way].request := drain_data;
      command_valid := true;
      command := drain_data;
    endif;
    drain_valid := false;
    drain_cancelled := false;
    undefine drain_way;
    undefine drain_slot;
    undefine drain_data;
  endif;

  -- ISSUE REGISTER
  if issue_valid then
    assert !command_valid "two commands in one slot";
    command_valid := true;
    command := issue;
    issue_valid := false;
    undefine issue;
  endif;
  refresh_command := refresh_issue_valid;
  if refresh_issue_valid then
    assert !command_valid "two commands in one slot";
    refresh_command_bank := refresh_issue_bank;
    refresh_issue_valid := false;
    undefine refresh_issue_bank;
  endif;

  -- DEFER
  -- A drain of this bank in its compare cycle may still rewind, so it keeps its place in the count.
  if check_valid & defer & registered_count[h.bank] < QUEUE_DEPTH &
     !(drain_in_bank & registered_count[h.bank] + 1 >= QUEUE_DEPTH) then
    assert count[h.bank] < QUEUE_DEPTH "bank queue overflow on defer";
    queue[h.bank][(head[h.bank] + count[h.bank]) % QUEUE_DEPTH] := h;
    count[h.bank] := count[h.bank] + 1;
    for w: Way do
      if hit_mask[w] & window[w].valid then window[w].blocking := true; endif;
    endfor;
    undefine input[0];
    input_count := input_count - 1;
  endif;

  -- GRANTS
  if grant_refresh then
    closed[next_bank] := true;
    pending := pending - 1;
    round_mask[next_bank] := true;
    if forall x: Bank do round_mask[x] end then
      for x: Bank do round_mask[x] := false; endfor;
    endif;
    refresh_waiting := true;
    refresh_waiting_bank := next_bank;
    refresh_issue_valid := true;
    refresh_issue_bank := next_bank;
    next_valid := false;
    undefine next_bank;
    lead := 0;
  elsif grant_check then
    window[way].valid := true;
    window[way].known := true;
    window[way].blocking := false;
    window[way].request := h;
    issue_valid := true;
    issue := h;
    undefine input[0];
    input_count := input_count - 1;
  elsif grant_drain then
    window[way].valid := true;
    window[way].known := false;
    window[way].blocking := false;
    drain_valid := true;
    drain_way := way;
    drain_last := drain_bank;
    drain_slot := registered_head[drain_bank];
    drain_data := queue[drain_bank][registered_head[drain_bank]];
    if rewind & rewind_bank = drain_bank then
      -- Same-bank pick in the rewind cycle: cancelled next cycle, its step undone here.
      drain_cancelled := true;
    else
      drain_cancelled := false;
      head[drain_bank] := (head[drain_bank] + 1) % QUEUE_DEPTH;
      count[drain_bank] := count[drain_bank] - 1;
    endif;
  endif;

  -- STARVATION COUNT
  if grant_drain then
    starve := 0;
  elsif grant_check & drain_candidate & starve < DRAIN_STARVE_LIMIT then
    starve := starve + 1;
  endif;

  -- REFRESH STATE
  -- The counter hold and the lead both wait until no REFpb waits, so a bank chosen behind a
  -- waiting REFpb stays open until its lead starts.
  next_closed := !waiting & (next_valid | refresh_found);
  if next_valid & lead > 0 then
    lead := lead - 1;
  endif;
  if refresh_found then
    next_valid := true;
    next_bank := refresh_bank;
    lead := REFRESH_LEAD;
  endif;
  if waiting & next_valid then
    lead := REFRESH_LEAD + 1;
  endif;
  if due then
    pending := pending + 1;
  endif;

  -- SCHEDULER
  for x: Bank do
    if busy[x] > 0 then busy[x] := busy[x] - 1; endif;
  endfor;
  cpl_valid := false;
  undefine cpl_tag;
  if scheduler > 0 & scheduler <= TAGS then
    scheduled[scheduler - 1] := false;
    cpl_valid := true;
    cpl_tag := scheduler - 1;
  endif;
  cpl_refresh := false;
  if scheduler = TAGS + 1 then
    busy[scheduled_refresh_bank] := REFRESH_DURATION;
    scheduled_refresh := false;
    undefine scheduled_refresh_bank;
    cpl_refresh := true;
  endif;
  if command_valid & lead_watch then
    assert command.bank != lead_watch_bank "command to the next bank in its lead";
  endif;
  if command_valid then schedule(command); endif;
  if refresh_command then schedule_refresh(refresh_command_bank); endif;

  -- FRONT END
  -- The input register refills in the cycle it empties, as a deeper input buffer would.
  if arrival > 0 & input_count < INPUT_DEPTH then
    found := false;
    for t: Tag do
      if !found & ghost[t] = IDLE then
        found := true;
        new_tag := t;
      endif;
    endfor;
    ghost[new_tag] := WAITING;
    ghost_request[new_tag].bank := (arrival - 1) / 2;
    ghost_request[new_tag].write := (arrival - 1) % 2 = 1;
    ghost_request[new_tag].tag := new_tag;
    for u: Tag do
      older[u][new_tag] := ghost[u] != IDLE & u != new_tag;
    endfor;
    input[input_count] := ghost_request[new_tag];
    input_count := input_count + 1;
  endif;
end;
end;

-- PROPERTIES
invariant "queue count within depth"
  forall b: Bank do count[b] <= QUEUE_DEPTH end;

invariant "window tags unique"
  forall v: Way do forall w: Way do
    (v != w & window[v].valid & window[w].valid & window[v].known & window[w].known)
      -> window[v].request.tag != window[w].request.tag
  end end;

invariant "bank closed while the scheduler refreshes it"
  forall b: Bank do busy[b] > 0 -> closed[b] end;

invariant "waiting request held exactly once"
  forall t: Tag do ghost[t] = WAITING -> holders(t) = 1 end;

invariant "lead does not start while a REFpb waits"
  (next_valid & refresh_waiting) -> (lead = REFRESH_LEAD + 1 & !next_closed);

invariant "next bank closed from the start of its lead"
  (next_valid & lead <= REFRESH_LEAD) -> bank_closed(next_bank);

invariant "nothing granted to the next bank after the start of its lead"
  (next_valid & lead < REFRESH_LEAD) ->
    (!(issue_valid & issue.bank = next_bank) & !(drain_valid & !drain_cancelled & drain_data.bank = next_bank));
