-- SIZES
const
  TAGS: 3;
  IDS: 2;
  SRAMS: 2;

type
  Tag: 0..TAGS-1;
  Id: 0..IDS-1;
  Sram: 0..SRAMS-1;
  Port: 0..1;
  Pick: record
    valid: boolean;
    tag: Tag;
  end;
  RecordRead: record            -- pick with its record data
    valid: boolean;
    tag: Tag;
    id: Id;
    linked: boolean;            -- successor known since the pick
  end;
  Allocation: record
    valid: boolean;
    tag: Tag;
    id: Id;
  end;

-- STATE
var
  -- ordering partition
  allocated: array [Tag] of boolean;
  done: array [Tag] of boolean;
  blocked: array [Tag] of boolean;
  offered: array [Tag] of boolean;
  link: array [Tag] of Tag;
  link_valid: array [Tag] of boolean;
  record_id: array [Tag] of Id;        -- SRAM record
  tail: array [Id] of Tag;
  tail_valid: array [Id] of boolean;
  release_start: Sram;
  released_1: array [Port] of RecordRead; -- picked one cycle ago, SRAM read data
  released_2: array [Port] of RecordRead; -- picked two cycles ago, tail clear this cycle
  credit: array [Sram] of 0..1;
  free_valid: array [Sram] of boolean; -- offer register
  free_tag: array [Sram] of Tag;

  -- front end
  buffer_valid: array [Sram] of boolean;
  buffer_tag: array [Sram] of Tag;
  last_sram_valid: array [Id] of boolean;
  last_sram: array [Id] of Sram;
  alloc: array [Port] of Allocation;   -- allocation register

  -- scoreboard
  live: array [Tag] of boolean;
  ghost_id: array [Tag] of Id;
  older: array [Tag] of array [Tag] of boolean;

-- FUNCTIONS
function sram_of(t: Tag): Sram;
begin
  return t % SRAMS;
end;

function releasable(t: Tag): boolean;
begin
  return allocated[t] & done[t] & !blocked[t];
end;

function released_lately(t: Tag; now: array [Port] of Pick): boolean;
begin
  return exists p: Port do
    (now[p].valid & now[p].tag = t) |
    (released_1[p].valid & released_1[p].tag = t) |
    (released_2[p].valid & released_2[p].tag = t)
  end;
end;

-- Front-end tag choice: not the SRAM of the ID's last tag nor the older port's, lowest first.
function sram_choice(last_valid: boolean; last: Sram; excluded_valid: boolean; excluded: Sram): 0..SRAMS;
begin
  for k: Sram do
    if buffer_valid[k] & !(last_valid & last = k) & !(excluded_valid & excluded = k) then
      return k;
    endif;
  endfor;
  return SRAMS;
end;

function first_choice(id: Id): 0..SRAMS;
begin
  if last_sram_valid[id] then
    return sram_choice(true, last_sram[id], false, 0);
  endif;
  return sram_choice(false, 0, false, 0);
end;

function second_choice(first_id: Id; second_id: Id; first: Sram): 0..SRAMS;
begin
  if first_id = second_id then
    return sram_choice(true, first, true, first);
  elsif last_sram_valid[second_id] then
    return sram_choice(true, last_sram[second_id], true, first);
  endif;
  return sram_choice(false, 0, true, first);
end;

-- In order: a request that cannot get a tag holds back the younger one.
function front_end_ready(requests: 0..2; first_id: Id; second_id: Id): boolean;
var first: 0..SRAMS;
begin
  if requests = 0 then return true; endif;
  first := first_choice(first_id);
  if first = SRAMS then return false; endif;
  if requests = 1 then return true; endif;
  return second_choice(first_id, second_id, first) != SRAMS;
end;

-- INITIAL STATE
startstate "reset"
begin
  for t: Tag do
    allocated[t] := false;
    done[t] := false;
    blocked[t] := false;
    offered[t] := false;
    undefine link[t];
    link_valid[t] := false;
    undefine record_id[t];
    live[t] := false;
    undefine ghost_id[t];
    for u: Tag do older[t][u] := false; endfor;
  endfor;
  for i: Id do
    undefine tail[i];
    tail_valid[i] := false;
    last_sram_valid[i] := false;
    undefine last_sram[i];
  endfor;
  release_start := 0;
  for p: Port do
    released_1[p].valid := false;
    undefine released_1[p].tag;
    undefine released_1[p].id;
    undefine released_1[p].linked;
    released_2[p].valid := false;
    undefine released_2[p].tag;
    undefine released_2[p].id;
    undefine released_2[p].linked;
    alloc[p].valid := false;
    undefine alloc[p].tag;
    undefine alloc[p].id;
  endfor;
  for k: Sram do
    credit[k] := 1;
    free_valid[k] := false;
    undefine free_tag[k];
    buffer_valid[k] := false;
    undefine buffer_tag[k];
  endfor;
end;

-- ONE CLOCK CYCLE
-- requests: 0 none, 1 one, 2 two; completion: 0 none, else tag + 1
ruleset requests: 0..2; first_id: Id; second_id: Id; completion: 0..TAGS do
rule "cycle"
  (requests >= 1 | first_id = 0) &
  (requests = 2 | second_id = 0) &
  (completion = 0 | (allocated[completion - 1] & !done[completion - 1])) &
  front_end_ready(requests, first_id, second_id)
==>
var
  candidate: array [Sram] of Pick;
  pick: array [Port] of Pick;
  first_sram: Sram;
  other: Sram;
  successor: Tag;
  t: Tag;
  k: Sram;
  new_tag: array [Port] of Tag;
  new_sram: array [Port] of Sram;
  tail_read_valid: array [Port] of boolean;
  tail_read: array [Port] of Tag;
  tail_found_valid: array [Port] of boolean; -- before the compare with the picks
  tail_found: array [Port] of Tag;
  pick_linked: array [Port] of boolean;
begin
  -- FRONT END TAG CHOICE, from this cycle's buffers
  if requests >= 1 then
    new_sram[0] := first_choice(first_id);
    new_tag[0] := buffer_tag[new_sram[0]];
  endif;
  if requests = 2 then
    new_sram[1] := second_choice(first_id, second_id, new_sram[0]);
    new_tag[1] := buffer_tag[new_sram[1]];
  endif;

  -- RELEASE PICK
  for s: Sram do
    candidate[s].valid := false;
    for u: Tag do
      if !candidate[s].valid & sram_of(u) = s & releasable(u) then
        candidate[s].valid := true;
        candidate[s].tag := u;
      endif;
    endfor;
  endfor;
  for p: Port do
    pick[p].valid := false;
  endfor;
  if candidate[release_start].valid then
    first_sram := release_start;
  else
    first_sram := 1 - release_start;
  endif;
  other := 1 - first_sram;
  if candidate[first_sram].valid then
    pick[0] := candidate[first_sram];
    if link_valid[pick[0].tag] & allocated[link[pick[0].tag]] & done[link[pick[0].tag]] then
      successor := link[pick[0].tag];
      assert sram_of(successor) != first_sram "successor in the same SRAM";
      pick[1].valid := true;
      pick[1].tag := successor;
    elsif candidate[other].valid then
      pick[1] := candidate[other];
    endif;
  endif;

  -- TAIL READ for this cycle's allocations, before any update
  for p: Port do
    tail_read_valid[p] := false;
    tail_found_valid[p] := false;
    if alloc[p].valid then
      alias id: alloc[p].id do
        if p = 1 & alloc[0].valid & alloc[0].id = id then
          tail_read_valid[p] := true;
          tail_read[p] := alloc[0].tag;
        elsif tail_valid[id] then
          tail_found_valid[p] := true;
          tail_found[p] := tail[id];
          if !released_lately(tail[id], pick) then
            tail_read_valid[p] := true;
            tail_read[p] := tail[id];
          endif;
        endif;
      endalias;
    endif;
  endfor;

  -- RELEASE, checked against acceptance order
  for p: Port do
    pick_linked[p] := false;
    if pick[p].valid then
      t := pick[p].tag;
      pick_linked[p] := link_valid[t];
      assert live[t] & done[t] "release of a tag that is not complete";
      for u: Tag do
        assert !(live[u] & older[u][t] & ghost_id[u] = ghost_id[t]) "per-ID release order broken";
      endfor;
      if link_valid[t] then
        blocked[link[t]] := false;
      endif;
      allocated[t] := false;
      done[t] := false;
      blocked[t] := false;
      link_valid[t] := false;
      undefine link[t];
      live[t] := false;
      for u: Tag do
        older[t][u] := false;
        older[u][t] := false;
      endfor;
    endif;
  endfor;
  if pick[0].valid then
    release_start := 1 - first_sram;
  endif;
  if pick[0].valid & pick[1].valid then
    assert sram_of(pick[0].tag) != sram_of(pick[1].tag) "two record reads in one SRAM";
  endif;

  -- TAIL CLEAR two cycles after the release, when nothing is linked behind the tag
  for p: Port do
    if released_2[p].valid then
      alias id: released_2[p].id do
        assert (!released_2[p].linked) = (tail_valid[id] & tail[id] = released_2[p].tag)
          "tail clear differs from the tail compare";
        if !released_2[p].linked then
          tail_valid[id] := false;
          undefine tail[id];
        endif;
      endalias;
    endif;
  endfor;

  -- RECORD READ PIPELINE
  for p: Port do
    released_2[p] := released_1[p];
    released_1[p].valid := pick[p].valid;
    if pick[p].valid then
      released_1[p].tag := pick[p].tag;
      released_1[p].id := record_id[pick[p].tag];
      released_1[p].linked := pick_linked[p];
      undefine record_id[pick[p].tag];
    else
      undefine released_1[p].tag;
      undefine released_1[p].id;
      undefine released_1[p].linked;
    endif;
  endfor;

  -- LATE LINK
  -- An allocation that finds a picked tag as its ID's tail does not link behind it, but the
  -- tail has moved on, so the tag counts as linked for its tail clear.
  for p: Port do
    if tail_found_valid[p] then
      for q: Port do
        if released_1[q].valid & released_1[q].tag = tail_found[p] then
          released_1[q].linked := true;
        endif;
        if released_2[q].valid & released_2[q].tag = tail_found[p] then
          released_2[q].linked := true;
        endif;
      endfor;
    endif;
  endfor;

  -- ALLOCATION; a new tail wins over a tail clear of the same cycle
  for p: Port do
    if alloc[p].valid then
      t := alloc[p].tag;
      assert !allocated[t] "tag allocated twice";
      assert offered[t] "tag allocated without an offer";
      allocated[t] := true;
      offered[t] := false;
      done[t] := false;
      record_id[t] := alloc[p].id;
      credit[sram_of(t)] := credit[sram_of(t)] + 1;
      if tail_read_valid[p] then
        blocked[t] := true;
        link[tail_read[p]] := t;
        link_valid[tail_read[p]] := true;
      else
        blocked[t] := false;
      endif;
      tail[alloc[p].id] := t;
      tail_valid[alloc[p].id] := true;
    endif;
  endfor;

  -- COMPLETIONS
  if completion > 0 then
    done[completion - 1] := true;
  endif;

  -- FREE SUPPLY
  for s: Sram do
    if requests >= 1 & new_sram[0] = s then
      buffer_valid[s] := false;
      undefine buffer_tag[s];
    endif;
    if requests = 2 & new_sram[1] = s then
      buffer_valid[s] := false;
      undefine buffer_tag[s];
    endif;
  endfor;
  for s: Sram do
    if free_valid[s] then
      assert !buffer_valid[s] "front-end tag buffer overrun";
      assert !live[free_tag[s]] "free tag still in use";
      buffer_valid[s] := true;
      buffer_tag[s] := free_tag[s];
    endif;
    free_valid[s] := false;
    undefine free_tag[s];
  endfor;
  for s: Sram do
    if credit[s] > 0 then
      for u: Tag do
        if !free_valid[s] & sram_of(u) = s & !allocated[u] & !offered[u] & !(exists p: Port do pick[p].valid & pick[p].tag = u end) then
          free_valid[s] := true;
          free_tag[s] := u;
          offered[u] := true;
          credit[s] := credit[s] - 1;
        endif;
      endfor;
    endif;
  endfor;

  -- FRONT END ALLOCATION
  for p: Port do
    alloc[p].valid := p < requests;
    if p < requests then
      t := new_tag[p];
      alloc[p].tag := t;
      alloc[p].id := (p = 0 ? first_id : second_id);
      last_sram_valid[alloc[p].id] := true;
      last_sram[alloc[p].id] := sram_of(t);
      live[t] := true;
      ghost_id[t] := alloc[p].id;
      for u: Tag do
        older[u][t] := live[u] & u != t;
      endfor;
    else
      undefine alloc[p].tag;
      undefine alloc[p].id;
    endif;
  endfor;
end;
end;

-- PROPERTIES
invariant "blocked tag has a live predecessor"
  forall t: Tag do
    blocked[t] -> exists u: Tag do allocated[u] & link_valid[u] & link[u] = t end
  end;

invariant "one predecessor per tag"
  forall u: Tag do forall v: Tag do
    (u != v & link_valid[u] & link_valid[v]) -> link[u] != link[v]
  end end;

liveness "every tag released"
  forall t: Tag do !live[t] end;
