-- Stack spill and fill between the slices, the top and memory, message level

const
  LOCAL_LEVELS : 1;
  PAGE_DEPTH : 1;
  MEM_DEPTH : 1;
  MAX_STACK : LOCAL_LEVELS + PAGE_DEPTH + MEM_DEPTH;
  SPILL_DEPTH : PAGE_DEPTH + MEM_DEPTH;
  WRITE_TAGS : 1;
  L1_SLOTS : WRITE_TAGS + 1;

  -- Rules found by the models, each can be switched off to show its counterexample
  FILL_AFTER_SPILL : true;
  COMPLETION_AFTER_FILL : true;
  CLEAR_FIRST : true;
  CLEAR_AFTER_ACKS : true;
  WRITE_TAG_FREE : true;

  -- Stated rule, kept switchable to show that it is needed
  READ_AFTER_ACKS : true;

type
  slice_t : scalarset(2);
  slot_t : scalarset(2);
  l1_index_t : scalarset(L1_SLOTS);
  entry_t : 0..1;
  size_t : 0..MAX_STACK;
  level_t : 0..LOCAL_LEVELS;
  depth_t : 0..SPILL_DEPTH;
  page_index_t : 0..PAGE_DEPTH-1;
  mem_index_t : 0..MEM_DEPTH-1;
  tag_t : 0..WRITE_TAGS-1;
  count_t : 0..L1_SLOTS;

  ray_state_t : enum { RUN, WAIT_FILL, DONE };
  fill_state_t : enum { NO_FILL, FILL_WANTED, FILL_ASKED };

  ray_t : record
    state : ray_state_t;
    fill : fill_state_t;
    stack : array [0..MAX_STACK-1] of entry_t;
    size : size_t;
    local : level_t;
  end;

  spill_port_t : record
    valid : boolean;
    slot : slot_t;
    entry : entry_t;
  end;

  fill_port_t : record
    valid : boolean;
    slot : slot_t;
  end;

  clear_t : record
    valid : boolean;
    slice : slice_t;
    slot : slot_t;
  end;

  l1_request_t : record
    valid : boolean;
    write : boolean;
    slice : slice_t;
    slot : slot_t;
    index : mem_index_t;
    entry : entry_t;
    tag : tag_t;
  end;

var
  -- Slices
  rays : array [slice_t] of array [slot_t] of ray_t;
  spill_port : array [slice_t] of spill_port_t;
  fill_port : array [slice_t] of fill_port_t;

  -- Top
  depth : array [slice_t] of array [slot_t] of depth_t;
  pages : array [slice_t] of array [slot_t] of array [page_index_t] of entry_t;
  clearing : clear_t;
  write_sequence : tag_t;
  writes_out : count_t;
  read_out : boolean;

  -- Memory behind the L1 port
  l1 : array [l1_index_t] of l1_request_t;
  memory : array [slice_t] of array [slot_t] of array [mem_index_t] of entry_t;

-- L1 requests

function l1_full() : boolean;
begin
  return forall i : l1_index_t do l1[i].valid end;
end;

function l1_writes() : count_t;
var n : count_t;
begin
  n := 0;
  for i : l1_index_t do
    if l1[i].valid & l1[i].write then
      n := n + 1;
    end;
  end;
  return n;
end;

function tag_busy(tag : tag_t) : boolean;
begin
  return exists i : l1_index_t do l1[i].valid & l1[i].write & l1[i].tag = tag end;
end;

procedure l1_issue(write : boolean; slice : slice_t; slot : slot_t; index : mem_index_t; entry : entry_t);
var placed : boolean;
begin
  placed := false;
  for i : l1_index_t do
    if !placed & !l1[i].valid then
      l1[i].valid := true;
      l1[i].write := write;
      l1[i].slice := slice;
      l1[i].slot := slot;
      l1[i].index := index;
      if write then
        l1[i].entry := entry;
        l1[i].tag := write_sequence;
      end;
      placed := true;
    end;
  end;
  assert placed "no free L1 slot";
end;

-- Fill response into the slice, always taken

procedure deliver_fill(slice : slice_t; slot : slot_t; entry : entry_t);
begin
  alias ray : rays[slice][slot] do
    if ray.fill != FILL_ASKED | fill_port[slice].valid & fill_port[slice].slot = slot then
      error "fill response that the ray does not expect";
    end;
    assert ray.local = 0 & ray.size > 0 "fill response with local levels in use";
    assert entry = ray.stack[ray.size - 1] "fill returned an entry other than the newest spilled one";
    ray.stack[ray.size - 1] := 0;
    ray.fill := NO_FILL;
    ray.local := 1;
    if ray.state = WAIT_FILL then
      ray.state := RUN;
    end;
  end;
end;

-- Stack contents of a finished ray are dead, so the model forgets them
procedure forget_ray(slice : slice_t; slot : slot_t);
var writing : boolean;
begin
  undefine pages[slice][slot];
  for m : mem_index_t do
    writing := exists i : l1_index_t do
      l1[i].valid & l1[i].write & l1[i].slice = slice & l1[i].slot = slot & l1[i].index = m
    end;
    if !writing then
      undefine memory[slice][slot][m];
    end;
  end;
end;

-- Entries are 0 except for at most one marked entry (1) between its spill and
-- its fill. One marked entry is enough to catch a lost, duplicated or reordered
-- entry, because the protocol never looks at the data.
function marked_alive() : boolean;
begin
  return exists s : slice_t do exists k : slot_t do exists i : 0..MAX_STACK-1 do
    i < rays[s][k].size & rays[s][k].stack[i] = 1
  end end end;
end;

function fill_may_ask(s : slice_t; k : slot_t) : boolean;
begin
  return !fill_port[s].valid
    & (!FILL_AFTER_SPILL | !(spill_port[s].valid & spill_port[s].slot = k));
end;

function in_flight(slice : slice_t; slot : slot_t) : boolean;
begin
  return spill_port[slice].valid & spill_port[slice].slot = slot
    | rays[slice][slot].fill != NO_FILL
    | clearing.valid & clearing.slice = slice & clearing.slot = slot;
end;

startstate
begin
  for s : slice_t do
    for k : slot_t do
      rays[s][k].state := RUN;
      rays[s][k].fill := NO_FILL;
      undefine rays[s][k].stack;
      rays[s][k].size := 0;
      rays[s][k].local := 0;
      depth[s][k] := 0;
      undefine pages[s][k];
      undefine memory[s][k];
    end;
    undefine spill_port[s];
    spill_port[s].valid := false;
    undefine fill_port[s];
    fill_port[s].valid := false;
  end;
  undefine clearing;
  clearing.valid := false;
  write_sequence := 0;
  writes_out := 0;
  read_out := false;
  for i : l1_index_t do
    undefine l1[i];
    l1[i].valid := false;
  end;
end;

-- Slice: traversal as seen by the stack

ruleset s : slice_t; k : slot_t do
  alias ray : rays[s][k] do

    rule "push"
      ray.state = RUN & ray.size < MAX_STACK & ray.local < LOCAL_LEVELS
    ==>
    begin
      ray.stack[ray.size] := 0;
      ray.size := ray.size + 1;
      ray.local := ray.local + 1;
    end;

    ruleset mark : entry_t do
      rule "push and spill the oldest local level"
        ray.state = RUN & ray.size < MAX_STACK & ray.local = LOCAL_LEVELS
        & !spill_port[s].valid & (mark = 0 | !marked_alive())
      ==>
      begin
        ray.stack[ray.size - LOCAL_LEVELS] := mark;
        spill_port[s].valid := true;
        spill_port[s].slot := k;
        spill_port[s].entry := mark;
        ray.stack[ray.size] := 0;
        ray.size := ray.size + 1;
      end;
    end;

    rule "push overflows"
      ray.state = RUN & ray.size = MAX_STACK
    ==>
    begin
      ray.state := DONE;
    end;

    rule "pop"
      ray.state = RUN & ray.local > 0
    ==>
    begin
      undefine ray.stack[ray.size - 1];
      ray.size := ray.size - 1;
      ray.local := ray.local - 1;
      if ray.local = 0 & ray.size > 0 then
        ray.state := WAIT_FILL;
        ray.fill := FILL_WANTED;
        if fill_may_ask(s, k) then
          fill_port[s].valid := true;
          fill_port[s].slot := k;
          ray.fill := FILL_ASKED;
        end;
      end;
    end;

    rule "ask for a fill"
      ray.fill = FILL_WANTED & fill_may_ask(s, k)
    ==>
    begin
      fill_port[s].valid := true;
      fill_port[s].slot := k;
      ray.fill := FILL_ASKED;
    end;

    -- A hit update with the terminate bit can end a ray whose fill is on its way
    rule "terminate while waiting for a fill"
      ray.state = WAIT_FILL
    ==>
    begin
      ray.state := DONE;
      if ray.fill = FILL_WANTED then
        ray.fill := NO_FILL;
      end;
    end;

    -- The top takes the completion, and the next ray enters the slot at once
    rule "completion"
      ray.state = DONE & !clearing.valid
      & !(spill_port[s].valid & spill_port[s].slot = k)
      & (!COMPLETION_AFTER_FILL | ray.fill = NO_FILL)
    ==>
    begin
      clearing.valid := true;
      clearing.slice := s;
      clearing.slot := k;
      ray.state := RUN;
      ray.fill := NO_FILL;
      undefine ray.stack;
      ray.size := 0;
      ray.local := 0;
    end;

  end;
end;

-- Top: spill and fill requests, after any waiting clear

ruleset s : slice_t do
  rule "spill to a page"
    spill_port[s].valid & (!CLEAR_FIRST | !clearing.valid)
    & depth[s][spill_port[s].slot] < PAGE_DEPTH
  ==>
  var k : slot_t;
  begin
    k := spill_port[s].slot;
    pages[s][k][depth[s][k]] := spill_port[s].entry;
    depth[s][k] := depth[s][k] + 1;
    undefine spill_port[s];
    spill_port[s].valid := false;
  end;

  rule "spill to memory"
    spill_port[s].valid & (!CLEAR_FIRST | !clearing.valid)
    & depth[s][spill_port[s].slot] >= PAGE_DEPTH
    & !l1_full() & (!WRITE_TAG_FREE | !tag_busy(write_sequence))
  ==>
  var k : slot_t;
  begin
    k := spill_port[s].slot;
    assert depth[s][k] < SPILL_DEPTH "spill beyond the last memory entry";
    l1_issue(true, s, k, depth[s][k] - PAGE_DEPTH, spill_port[s].entry);
    write_sequence := (write_sequence + 1) % WRITE_TAGS;
    writes_out := writes_out + 1;
    depth[s][k] := depth[s][k] + 1;
    undefine spill_port[s];
    spill_port[s].valid := false;
  end;

  rule "fill from a page"
    fill_port[s].valid & (!CLEAR_FIRST | !clearing.valid)
    & depth[s][fill_port[s].slot] <= PAGE_DEPTH
  ==>
  var k : slot_t;
      d : depth_t;
  begin
    k := fill_port[s].slot;
    d := depth[s][k];
    assert d > 0 "fill of a ray with no spilled entry";
    if isundefined(pages[s][k][d - 1]) then
      error "fill read a page entry that holds no spilled entry";
    end;
    depth[s][k] := d - 1;
    undefine fill_port[s];
    fill_port[s].valid := false;
    deliver_fill(s, k, pages[s][k][d - 1]);
    undefine pages[s][k][d - 1];
  end;

  rule "fill from memory"
    fill_port[s].valid & (!CLEAR_FIRST | !clearing.valid)
    & depth[s][fill_port[s].slot] > PAGE_DEPTH
    & !read_out & !l1_full() & (!READ_AFTER_ACKS | writes_out = 0)
  ==>
  var k : slot_t;
  begin
    k := fill_port[s].slot;
    l1_issue(false, s, k, depth[s][k] - 1 - PAGE_DEPTH, 0);
    read_out := true;
    depth[s][k] := depth[s][k] - 1;
    undefine fill_port[s];
    fill_port[s].valid := false;
  end;
end;

-- A clear of a ray with entries in memory waits for the write acknowledgements,
-- because a late write of the old ray could otherwise land after the next ray's
-- write to the same address.
rule "clear"
  clearing.valid
  & (!CLEAR_AFTER_ACKS | depth[clearing.slice][clearing.slot] <= PAGE_DEPTH | writes_out = 0)
==>
begin
  depth[clearing.slice][clearing.slot] := 0;
  forget_ray(clearing.slice, clearing.slot);
  undefine clearing;
  clearing.valid := false;
end;

-- Memory: any outstanding request may be done and answered next

ruleset i : l1_index_t do
  rule "L1 answers"
    l1[i].valid
  ==>
  var s : slice_t;
      k : slot_t;
      m : mem_index_t;
      e : entry_t;
  begin
    s := l1[i].slice;
    k := l1[i].slot;
    m := l1[i].index;
    if l1[i].write then
      memory[s][k][m] := l1[i].entry;
      writes_out := writes_out - 1;
    else
      if isundefined(memory[s][k][m]) then
        error "stack read returned a beat that holds no written entry";
      end;
      e := memory[s][k][m];
      undefine memory[s][k][m];
      read_out := false;
      deliver_fill(s, k, e);
    end;
    undefine l1[i];
    l1[i].valid := false;
  end;
end;

-- Invariants

ruleset s : slice_t; k : slot_t do
  invariant "depth table equals the spilled part of the stack"
    in_flight(s, k) | depth[s][k] = rays[s][k].size - rays[s][k].local;

  invariant "a running ray without local entries is waiting for a fill or empty"
    rays[s][k].state != RUN | rays[s][k].local > 0 | rays[s][k].size = 0;
end;

ruleset i : l1_index_t; j : l1_index_t do
  invariant "no two outstanding writes share a tag"
    i = j | !(l1[i].valid & l1[j].valid & l1[i].write & l1[j].write)
    | l1[i].tag != l1[j].tag;
end;

invariant "write counter matches outstanding writes"
  writes_out = l1_writes();

liveness "every ray can complete and the top can drain"
  forall s : slice_t do forall k : slot_t do
    rays[s][k].state = RUN & rays[s][k].size = 0 & !in_flight(s, k)
  end end;
