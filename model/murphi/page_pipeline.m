-- Page pipeline of the top, cycle by cycle, with the slices and the L1 as its environment

const
  LOCAL_LEVELS : 1;
  PAGE_DEPTH : 1;
  MEM_DEPTH : 1;
  MAX_STACK : LOCAL_LEVELS + PAGE_DEPTH + MEM_DEPTH;
  SPILL_DEPTH : PAGE_DEPTH + MEM_DEPTH;
  SLICES : 2;
  SLOTS : 2;
  LAST_SLICE_SLOTS : 1;
  WRITE_TAGS : 1;
  L1_SLOTS : WRITE_TAGS + 1;

  -- Rules found by the models, each can be switched off to show its counterexample
  FILL_AFTER_SPILL : true;
  COMPLETION_AFTER_FILL : true;
  CLEAR_IN_PIPELINE : true;
  CLEAR_AFTER_ACKS : true;
  WRITE_TAG_FREE : true;
  RESPONSE_PORT_FREE : true;
  DEPTH_INTERLOCK : true;

  -- Marked entries multiply the states by eight, so the liveness run goes without them
  MARKED_ENTRIES : false;

  -- Stated rule, kept switchable to show that it is needed
  READ_AFTER_ACKS : true;

type
  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  l1_index_t : scalarset(L1_SLOTS);
  entry_t : 0..1;
  size_t : 0..MAX_STACK;
  level_t : 0..LOCAL_LEVELS;
  depth_t : 0..SPILL_DEPTH;
  page_index_t : 0..PAGE_DEPTH-1;
  mem_index_t : 0..MEM_DEPTH-1;
  tag_t : 0..WRITE_TAGS-1;
  requester_t : 0..2*SLICES-1;
  count_t : 0..L1_SLOTS;

  ray_state_t : enum { RUN, WAIT_FILL, DONE };
  fill_state_t : enum { NO_FILL, FILL_WANTED, FILL_ASKED };
  kind_t : enum { SPILL_REQ, FILL_REQ, CLEAR_REQ };
  action_t : enum { PUSH, PUSH_MARKED, POP, TERMINATE, COMPLETE };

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

  stage_t : record
    valid : boolean;
    kind : kind_t;
    slice : slice_t;
    slot : slot_t;
    entry : entry_t;
    depth : depth_t;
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

  -- Top: arbiter, read stage, write-back stage, page read data
  round_robin : requester_t;
  clear_stage : stage_t;
  read_stage : stage_t;
  write_stage : stage_t;
  page_data : stage_t;

  -- Top: tables
  depth : array [slice_t] of array [slot_t] of depth_t;
  pages : array [slice_t] of array [slot_t] of array [page_index_t] of entry_t;
  write_sequence : tag_t;
  writes_out : count_t;
  read_out : boolean;

  -- Memory behind the L1 port
  l1 : array [l1_index_t] of l1_request_t;
  memory : array [slice_t] of array [slot_t] of array [mem_index_t] of entry_t;

-- Procedures

procedure empty_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function same_ray(stage : stage_t; slice : slice_t; slot : slot_t) : boolean;
begin
  return stage.valid & stage.slice = slice & stage.slot = slot;
end;

function tag_busy(tag : tag_t) : boolean;
begin
  return exists i : l1_index_t do l1[i].valid & l1[i].write & l1[i].tag = tag end;
end;

function l1_full() : boolean;
begin
  return forall i : l1_index_t do l1[i].valid end;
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
-- entry, because the pipeline never looks at the data.
function marked_alive() : boolean;
begin
  return exists s : slice_t do exists k : slot_t do exists i : 0..MAX_STACK-1 do
    i < rays[s][k].size & rays[s][k].stack[i] = 1
  end end end;
end;

function in_flight(slice : slice_t; slot : slot_t) : boolean;
begin
  return spill_port[slice].valid & spill_port[slice].slot = slot
    | rays[slice][slot].fill != NO_FILL
    | same_ray(clear_stage, slice, slot)
    | same_ray(read_stage, slice, slot)
    | same_ray(write_stage, slice, slot)
    | same_ray(page_data, slice, slot);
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

-- L1 answer, taken before the pipeline moves in the same cycle

procedure l1_answer(response : l1_index_t);
begin
  alias answer : l1[response] do
    if answer.write then
      memory[answer.slice][answer.slot][answer.index] := answer.entry;
      writes_out := writes_out - 1;
    else
      if page_data.valid & page_data.slice = answer.slice then
        error "two fill responses for one slice in one cycle";
      end;
      if isundefined(memory[answer.slice][answer.slot][answer.index]) then
        error "stack read returned a beat that holds no written entry";
      end;
      read_out := false;
      deliver_fill(answer.slice, answer.slot, memory[answer.slice][answer.slot][answer.index]);
      undefine memory[answer.slice][answer.slot][answer.index];
    end;
    undefine answer;
    answer.valid := false;
  end;
end;

-- One clock cycle of the top

procedure top_cycle(l1_ready : boolean; writes_before : count_t; read_before : boolean);
var read_depth : depth_t;
    held : stage_t;
    done : boolean;
    d : depth_t;
    winner : requester_t;
    found : boolean;
    s : slice_t;
begin
  -- Values registered at the start of the cycle
  if read_stage.valid then
    read_depth := depth[read_stage.slice][read_stage.slot];
  end;
  held := write_stage;

  -- Page read data to the slice
  if page_data.valid then
    deliver_fill(page_data.slice, page_data.slot, page_data.entry);
    empty_stage(page_data);
  end;

  -- Write-back stage
  if write_stage.valid then
    alias w : write_stage do
      d := w.depth;
      done := false;
      switch w.kind
      case SPILL_REQ:
        if d < PAGE_DEPTH then
          pages[w.slice][w.slot][d] := w.entry;
          done := true;
        elsif l1_ready & !l1_full() & (!WRITE_TAG_FREE | !tag_busy(write_sequence)) then
          assert d < SPILL_DEPTH "spill beyond the last memory entry";
          l1_issue(true, w.slice, w.slot, d - PAGE_DEPTH, w.entry);
          write_sequence := (write_sequence + 1) % WRITE_TAGS;
          writes_out := writes_out + 1;
          done := true;
        end;
        if done then
          depth[w.slice][w.slot] := d + 1;
        end;
      case FILL_REQ:
        assert d > 0 "fill of a ray with no spilled entry";
        if d <= PAGE_DEPTH then
          if isundefined(pages[w.slice][w.slot][d - 1]) then
            error "fill read a page entry that holds no spilled entry";
          end;
          page_data.valid := true;
          page_data.kind := FILL_REQ;
          page_data.slice := w.slice;
          page_data.slot := w.slot;
          page_data.entry := pages[w.slice][w.slot][d - 1];
          undefine pages[w.slice][w.slot][d - 1];
          done := true;
        elsif l1_ready & !l1_full() & !read_before & (!READ_AFTER_ACKS | writes_before = 0) then
          l1_issue(false, w.slice, w.slot, d - 1 - PAGE_DEPTH, 0);
          read_out := true;
          done := true;
        end;
        if done then
          depth[w.slice][w.slot] := d - 1;
        end;
      case CLEAR_REQ:
        if !CLEAR_AFTER_ACKS | d <= PAGE_DEPTH | writes_before = 0 then
          depth[w.slice][w.slot] := 0;
          forget_ray(w.slice, w.slot);
          done := true;
        end;
      end;
      if done then
        empty_stage(write_stage);
      end;
    end;
  end;

  -- Read stage, held while the write-back stage holds the same ray
  if read_stage.valid & !write_stage.valid
     & !(DEPTH_INTERLOCK & same_ray(held, read_stage.slice, read_stage.slot)) then
    write_stage := read_stage;
    write_stage.depth := read_depth;
    empty_stage(read_stage);
  end;

  -- Arbiter: a clear first, then the slices' spill and fill ports in turn
  if !read_stage.valid then
    if clear_stage.valid then
      read_stage := clear_stage;
      empty_stage(clear_stage);
    else
      found := false;
      for n : requester_t do
        if !found then
          winner := (round_robin + n) % (2 * SLICES);
          s := winner / 2;
          if winner % 2 = 0 & spill_port[s].valid then
            read_stage.valid := true;
            read_stage.kind := SPILL_REQ;
            read_stage.slice := s;
            read_stage.slot := spill_port[s].slot;
            read_stage.entry := spill_port[s].entry;
            undefine spill_port[s];
            spill_port[s].valid := false;
            found := true;
          elsif winner % 2 = 1 & fill_port[s].valid then
            read_stage.valid := true;
            read_stage.kind := FILL_REQ;
            read_stage.slice := s;
            read_stage.slot := fill_port[s].slot;
            undefine fill_port[s];
            fill_port[s].valid := false;
            found := true;
          end;
        end;
      end;
      if found then
        round_robin := (winner + 1) % (2 * SLICES);
      end;
    end;
  end;
end;


function ray_allowed(s : slice_t; k : slot_t; a : action_t) : boolean;
begin
  if s = SLICES - 1 & k >= LAST_SLICE_SLOTS then
    return false;
  end;
  alias ray : rays[s][k] do
    switch a
    case PUSH:
      return ray.state = RUN;
    case PUSH_MARKED:
      return MARKED_ENTRIES & ray.state = RUN & ray.size < MAX_STACK & ray.local = LOCAL_LEVELS
        & !marked_alive();
    case POP:
      return ray.state = RUN & ray.local > 0;
    case TERMINATE:
      return ray.state = WAIT_FILL;
    case COMPLETE:
      return ray.state = DONE & (!COMPLETION_AFTER_FILL | ray.fill = NO_FILL);
    end;
  end;
  return false;
end;

-- Checked after the handshakes, so a port taken in this cycle can be loaded again
function ports_allowed(s : slice_t; k : slot_t; a : action_t) : boolean;
begin
  alias ray : rays[s][k] do
    switch a
    case PUSH, PUSH_MARKED:
      return ray.size = MAX_STACK | ray.local < LOCAL_LEVELS | !spill_port[s].valid;
    case COMPLETE:
      return !(spill_port[s].valid & spill_port[s].slot = k)
        & (!CLEAR_IN_PIPELINE | !clear_stage.valid);
    else
      return true;
    end;
  end;
  return false;
end;

-- One stack turn or completion of one ray
procedure slice_action(s : slice_t; k : slot_t; a : action_t);
var e : entry_t;
begin
  alias ray : rays[s][k] do
    switch a
    case PUSH, PUSH_MARKED:
      if ray.size = MAX_STACK then
        ray.state := DONE;
      elsif ray.local < LOCAL_LEVELS then
        ray.stack[ray.size] := 0;
        ray.size := ray.size + 1;
        ray.local := ray.local + 1;
      else
        e := (a = PUSH_MARKED ? 1 : 0);
        ray.stack[ray.size - LOCAL_LEVELS] := e;
        spill_port[s].valid := true;
        spill_port[s].slot := k;
        spill_port[s].entry := e;
        ray.stack[ray.size] := 0;
        ray.size := ray.size + 1;
      end;
    case POP:
      undefine ray.stack[ray.size - 1];
      ray.size := ray.size - 1;
      ray.local := ray.local - 1;
      if ray.local = 0 & ray.size > 0 then
        ray.state := WAIT_FILL;
        ray.fill := FILL_WANTED;
      end;
    case TERMINATE:
      ray.state := DONE;
      if ray.fill = FILL_WANTED then
        ray.fill := NO_FILL;
      end;
    case COMPLETE:
      if CLEAR_IN_PIPELINE then
        clear_stage.valid := true;
        clear_stage.kind := CLEAR_REQ;
        clear_stage.slice := s;
        clear_stage.slot := k;
      else
        depth[s][k] := 0;
        forget_ray(s, k);
      end;
      ray.state := RUN;
      ray.fill := NO_FILL;
      undefine ray.stack;
      ray.size := 0;
      ray.local := 0;
    end;
  end;
end;

-- Each slice offers one waiting fill request, lowest slot first
procedure slice_fill_requests();
var asked : boolean;
begin
  for s : slice_t do
    asked := fill_port[s].valid;
    for k : slot_t do
      if !asked & rays[s][k].fill = FILL_WANTED
         & (!FILL_AFTER_SPILL | !(spill_port[s].valid & spill_port[s].slot = k)) then
        fill_port[s].valid := true;
        fill_port[s].slot := k;
        rays[s][k].fill := FILL_ASKED;
        asked := true;
      end;
    end;
  end;
end;

-- An L1 answer may come in any cycle. A stack read's answer is held off while
-- the page pipeline returns a fill to the same slice, because the fill port has no ready.
function response_allowed(response : l1_index_t) : boolean;
begin
  return l1[response].valid
    & (!RESPONSE_PORT_FREE | l1[response].write
       | !(page_data.valid & page_data.slice = l1[response].slice));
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
  round_robin := 0;
  empty_stage(clear_stage);
  empty_stage(read_stage);
  empty_stage(write_stage);
  empty_stage(page_data);
  write_sequence := 0;
  writes_out := 0;
  read_out := false;
  for i : l1_index_t do
    undefine l1[i];
    l1[i].valid := false;
  end;
end;

-- The L1's request ready matters only while the write-back stage holds a memory access
function wants_l1() : boolean;
begin
  return write_stage.valid
    & (write_stage.kind = SPILL_REQ & write_stage.depth >= PAGE_DEPTH
       | write_stage.kind = FILL_REQ & write_stage.depth > PAGE_DEPTH);
end;

-- Environment of one cycle: the L1's request ready, at most one L1 answer, and
-- at most one stack turn or completion of one ray
ruleset l1_ready : boolean do
  rule "cycle"
    l1_ready | wants_l1()
  ==>
  begin
    top_cycle(l1_ready, writes_out, read_out);
    slice_fill_requests();
  end;

  ruleset response : l1_index_t do
    rule "cycle with an L1 answer"
      (l1_ready | wants_l1()) & response_allowed(response)
    ==>
    var writes_before : count_t;
        read_before : boolean;
    begin
      writes_before := writes_out;
      read_before := read_out;
      l1_answer(response);
      top_cycle(l1_ready, writes_before, read_before);
      slice_fill_requests();
    end;
  end;

  ruleset s : slice_t; k : slot_t; a : action_t do
    rule "cycle with a stack turn"
      (l1_ready | wants_l1()) & ray_allowed(s, k, a)
    ==>
    begin
      top_cycle(l1_ready, writes_out, read_out);
      if ports_allowed(s, k, a) then
        slice_action(s, k, a);
      end;
      slice_fill_requests();
    end;

    ruleset response : l1_index_t do
      rule "cycle with a stack turn and an L1 answer"
        (l1_ready | wants_l1()) & response_allowed(response) & ray_allowed(s, k, a)
      ==>
      var writes_before : count_t;
          read_before : boolean;
      begin
        writes_before := writes_out;
        read_before := read_out;
        l1_answer(response);
        top_cycle(l1_ready, writes_before, read_before);
        if ports_allowed(s, k, a) then
          slice_action(s, k, a);
        end;
        slice_fill_requests();
      end;
    end;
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

invariant "at most one stack read outstanding"
  read_out = (exists i : l1_index_t do l1[i].valid & !l1[i].write end);

liveness "every ray can complete and the pipeline can drain"
  forall s : slice_t do forall k : slot_t do
    rays[s][k].state = RUN & rays[s][k].size = 0 & !in_flight(s, k)
  end end;
