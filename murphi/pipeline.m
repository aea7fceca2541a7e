const
  DEPTH: 4;
  PTRS: 8;
  FIFO_DEPTH: 8;
  DRAIN_CYCLES: 5;

  -- rule added to the specification
  ISSUE_AHEAD: true;

type
  ptr_t: 0..PTRS-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..FIFO_DEPTH;
  drain_t: 0..DRAIN_CYCLES+1;
  cell_t: enum { FREE, WRITTEN, PUBLISHED, READ };
  mode_t: enum { RUN, DRAIN };

  stage_t: record
    valid: boolean;
    address: ptr_t;
  end;

var
  -- link side
  wptr: ptr_t;
  wptr_pub: ptr_t;
  wptr_moved: boolean;
  rptr_sync1: ptr_t;
  rptr_sync2: ptr_t;
  holding: boolean;
  link_ticked: boolean;

  -- memory
  cell: array[slot_t] of cell_t;
  owner: array[slot_t] of ptr_t;

  -- core side
  mode: mode_t;
  wptr_sync1: ptr_t;
  wptr_sync2: ptr_t;
  occupancy: 0..PTRS-1;
  rptr: ptr_t;
  rptr_pub: ptr_t;
  rptr_moved: boolean;
  issue: boolean;
  load: stage_t;
  dout: stage_t;
  capture: stage_t;
  transport: stage_t;
  credits: fill_t;
  fifo: fill_t;
  returned: boolean;
  expected: ptr_t;
  drained: drain_t;

function slot(p: ptr_t): slot_t;
begin
  return p % DEPTH;
end;

function distance(behind: ptr_t; ahead: ptr_t): ptr_t;
begin
  return (ahead + PTRS - behind) % PTRS;
end;

function in_flight(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if issue then count := count + 1; endif;
  if load.valid then count := count + 1; endif;
  if dout.valid then count := count + 1; endif;
  if capture.valid then count := count + 1; endif;
  if transport.valid then count := count + 1; endif;
  return count;
end;

procedure publish_wptr(value: ptr_t);
begin
  while wptr_pub != value do
    assert cell[slot(wptr_pub)] = WRITTEN "write pointer passes a word that was not written";
    cell[slot(wptr_pub)] := PUBLISHED;
    wptr_pub := (wptr_pub + 1) % PTRS;
    wptr_moved := true;
  endwhile;
end;

procedure publish_rptr(value: ptr_t);
begin
  while rptr_pub != value do
    if cell[slot(rptr_pub)] = READ | cell[slot(rptr_pub)] = PUBLISHED & mode = DRAIN then
      cell[slot(rptr_pub)] := FREE;
      undefine owner[slot(rptr_pub)];
    else
      error "read pointer passes a word that was not read";
    endif;
    rptr_pub := (rptr_pub + 1) % PTRS;
    rptr_moved := true;
  endwhile;
end;

-- one link edge between two core edges at most, since the link period is longer
ruleset word: boolean; late: boolean do
  rule "link edge"
    !link_ticked & (rptr_moved | !late)
  ==>
  begin
    -- a Gray pointer that changed since the last edge may be caught an edge late
    rptr_sync2 := rptr_sync1;
    if !late then rptr_sync1 := rptr_pub; endif;
    rptr_moved := false;

    publish_wptr(wptr);

    if word & !holding & distance(rptr_sync2, wptr) < DEPTH then
      assert cell[slot(wptr)] = FREE "word overwritten before its read was published";
      cell[slot(wptr)] := WRITTEN;
      owner[slot(wptr)] := wptr;
      wptr := (wptr + 1) % PTRS;
    endif;
    link_ticked := true;
  endrule;
endruleset;

ruleset pop: boolean; late: boolean; fault: boolean do
  rule "core edge"
    (wptr_moved | !late) & (fifo > 0 | !pop) & (mode = RUN | !fault)
  ==>
  var
    decide: boolean;
  begin
    -- word fifo write
    if transport.valid then
      assert transport.address = expected "word lost, repeated or out of order";
      assert fifo < FIFO_DEPTH "word fifo overflow";
      fifo := fifo + 1;
      expected := (expected + 1) % PTRS;
    endif;

    transport := capture;
    capture := dout;

    -- read pointer published one cycle after the read edge
    if dout.valid then
      publish_rptr((dout.address + 1) % PTRS);
    endif;

    -- sram read edge
    if load.valid then
      assert cell[slot(load.address)] = PUBLISHED "word read before its write was published";
      assert owner[slot(load.address)] = load.address "word read from an older lap";
      cell[slot(load.address)] := READ;
    endif;
    dout := load;

    -- bank pointer copies and read enable
    load.valid := issue;
    if issue then
      load.address := rptr;
      rptr := (rptr + 1) % PTRS;
    else
      undefine load.address;
    endif;

    -- issue decision from registered occupancy and credits
    decide := mode = RUN & occupancy > 0 & credits > 0;
    issue := decide;

    -- credits
    if decide then credits := credits - 1; endif;
    if returned then
      assert credits < FIFO_DEPTH "credit count above the fifo depth";
      credits := credits + 1;
    endif;
    returned := pop;
    if pop then fifo := fifo - 1; endif;

    -- registered occupancy, net of the issue just decided
    if ISSUE_AHEAD then
      occupancy := distance((rptr + (decide ? 1 : 0)) % PTRS, wptr_sync2);
    else
      occupancy := distance(rptr, wptr_sync2);
    endif;

    -- write pointer synchronizer
    wptr_sync2 := wptr_sync1;
    if !late then wptr_sync1 := wptr_pub; endif;
    wptr_moved := false;

    -- realignment
    if fault then
      mode := DRAIN;
      drained := 0;
    elsif mode = DRAIN & drained <= DRAIN_CYCLES then
      drained := drained + 1;
    endif;

    link_ticked := false;
  endrule;
endruleset;

rule "writer holds"
  mode = DRAIN & !holding
==>
  holding := true;
endrule;

-- the flush waits for an empty pipeline and a settled write pointer
rule "flush"
  mode = DRAIN & in_flight() = 0 & holding
  & wptr_pub = wptr & wptr_sync1 = wptr & wptr_sync2 = wptr
==>
  rptr := wptr_sync2;
  publish_rptr(rptr);
  occupancy := 0;
  fifo := 0;
  credits := FIFO_DEPTH;
  returned := false;
  expected := rptr;
  undefine drained;
  mode := RUN;
endrule;

-- realign falls only after the writer has seen the flushed read pointer
rule "writer resumes"
  mode = RUN & holding & rptr_sync1 = rptr_pub & rptr_sync2 = rptr_pub
==>
  holding := false;
endrule;

startstate
begin
  wptr := 0;
  wptr_pub := 0;
  wptr_moved := false;
  rptr_sync1 := 0;
  rptr_sync2 := 0;
  holding := false;
  link_ticked := false;
  for s: slot_t do
    cell[s] := FREE;
    undefine owner[s];
  endfor;
  mode := RUN;
  wptr_sync1 := 0;
  wptr_sync2 := 0;
  occupancy := 0;
  rptr := 0;
  rptr_pub := 0;
  rptr_moved := false;
  issue := false;
  load.valid := false;
  undefine load.address;
  dout.valid := false;
  undefine dout.address;
  capture.valid := false;
  undefine capture.address;
  transport.valid := false;
  undefine transport.address;
  credits := FIFO_DEPTH;
  fifo := 0;
  returned := false;
  expected := 0;
  undefine drained;
endstartstate;

invariant "credits account for every word in flight or in the fifo"
  credits + in_flight() + fifo + (returned ? 1 : 0) = FIFO_DEPTH;

invariant "pipeline drains at a flush"
  mode = DRAIN & drained > DRAIN_CYCLES -> in_flight() = 0;

liveness "realignment flushes"
  mode = RUN;
