const
  DEPTH: 2;
  PTRS: 4;
  FRAME_WORDS: 3;
  FRAMES: 2;
  STREAM: FRAMES * FRAME_WORDS;
  LINK_SKEW: 1;
  SKEW: 1;
  PATIENCE: 12;

  -- rules added to the specification
  ZERO_AFTER_LIVE: true;
  REQUEST_WAIT: true;
  ARM_AFTER_POINTER: true;
  HOLD_BEFORE_POINTER: true;
  HALF_FLUSH_WAIT: true;

type
  half_t: enum { LINK_A, LINK_B };
  ptr_t: 0..PTRS-1;
  slot_t: 0..DEPTH-1;
  stream_t: 0..STREAM-1;
  lead_t: 0..LINK_SKEW;

  word_t: record
    frame: 0..FRAMES-1;
    position: 0..FRAME_WORDS-1;
  end;

  writer_t: enum { WR_CLEAR, WR_OFFER, WR_HOLD, WR_ARMED, WR_WRITE };
  reader_t: enum { RD_DOWN, RD_REQUEST, RD_FLUSH, RD_ARM, RD_START, RD_RUN,
                   RD_HALF_REQUEST, RD_HALF_FLUSH };

  link_t: record
    state: writer_t;
    down: boolean;
    live: boolean;
    hold: boolean;
    asked: boolean;
    wptr: ptr_t;
    clear_seen: boolean;
    realign_seen: boolean;
    rptr_seen: ptr_t;
  end;

  side_t: record
    up: boolean;
    clear_high: boolean;
    rptr: ptr_t;
    live_seen: boolean;
    hold_seen: boolean;
    wptr_seen: ptr_t;
  end;

var
  link: array[half_t] of link_t;
  side: array[half_t] of side_t;
  reader: reader_t;
  realign: array[half_t] of boolean;
  lone: half_t;
  half_done: boolean;
  expected: array[half_t] of stream_t;
  buffer: array[half_t] of array[slot_t] of word_t;
  source: stream_t;
  lead: lead_t;
  wrong_pairs: 0..DEPTH+1;
  calm: boolean;
  patience: 0..PATIENCE;

-- link B trails link A by up to LINK_SKEW words, and the mirror case is symmetric
function stream_index(x: half_t): stream_t;
begin
  if x = LINK_A then return source; endif;
  return (source + STREAM - lead) % STREAM;
end;

function may_arrive(x: half_t): boolean;
begin
  return x = LINK_A & lead < LINK_SKEW | x = LINK_B & lead > 0;
end;

function other(x: half_t): half_t;
begin
  if x = LINK_A then return LINK_B; else return LINK_A; endif;
end;

function writing(x: half_t): boolean;
begin
  return link[x].state = WR_ARMED | link[x].state = WR_WRITE;
end;

function checking(): boolean;
begin
  return reader = RD_ARM | reader = RD_START | reader = RD_RUN;
end;

function halving(): boolean;
begin
  return reader = RD_HALF_REQUEST | reader = RD_HALF_FLUSH;
end;

function settled_wptr(x: half_t): boolean;
begin
  return !isundefined(side[x].wptr_seen) & side[x].wptr_seen = link[x].wptr;
end;

function seen_wptr(x: half_t): ptr_t;
begin
  assert !isundefined(side[x].wptr_seen) "reader uses a write pointer while it changes";
  return side[x].wptr_seen;
end;

function occupancy(x: half_t): ptr_t;
begin
  return (seen_wptr(x) + PTRS - side[x].rptr) % PTRS;
end;

function writer_full(x: half_t): boolean;
begin
  return (link[x].wptr + PTRS - link[x].rptr_seen) % PTRS >= DEPTH;
end;

function realign_high(x: half_t): boolean;
begin
  return !isundefined(link[x].realign_seen) & link[x].realign_seen;
end;

-- a pointer jump changes several Gray bits at once, and the other side may
-- sample any mix until its synchronizer settles
procedure move_wptr(x: half_t; value: ptr_t);
begin
  if value != link[x].wptr & value != (link[x].wptr + 1) % PTRS then
    if !isundefined(side[x].wptr_seen) then
      if side[x].wptr_seen != value then undefine side[x].wptr_seen; endif;
    endif;
  endif;
  link[x].wptr := value;
end;

procedure move_rptr(x: half_t; value: ptr_t);
begin
  if value != side[x].rptr & value != (side[x].rptr + 1) % PTRS then
    if !isundefined(link[x].rptr_seen) then
      if link[x].rptr_seen != value then undefine link[x].rptr_seen; endif;
    endif;
  endif;
  side[x].rptr := value;
end;

procedure forget(x: half_t);
begin
  for s: slot_t do undefine buffer[x][s]; endfor;
end;

-- writer
procedure link_reset(x: half_t);
begin
  link[x].state := WR_CLEAR;
  link[x].down := true;
  link[x].live := false;
  link[x].hold := false;
  undefine link[x].asked;
  link[x].clear_seen := false;
  undefine link[x].realign_seen;
  undefine link[x].rptr_seen;
end;

procedure enter_hold(x: half_t);
begin
  link[x].state := WR_HOLD;
  link[x].asked := realign_high(x);
  undefine link[x].rptr_seen;
end;

procedure write_word(x: half_t);
var
  s: slot_t;
  index: stream_t;
begin
  s := link[x].wptr % DEPTH;
  if reader = RD_DOWN | reader = RD_REQUEST | reader = RD_FLUSH | halving() & x = lone then
    -- the next flush discards it, so it is kept as unwritten
    undefine buffer[x][s];
  else
    assert isundefined(buffer[x][s].position) "word overwritten before it was read";
    index := stream_index(x);
    buffer[x][s].frame := index / FRAME_WORDS;
    buffer[x][s].position := index % FRAME_WORDS;
  endif;
  move_wptr(x, (link[x].wptr + 1) % PTRS);
end;

procedure deliver(x: half_t; full: boolean);
begin
  if link[x].state = WR_ARMED & stream_index(x) % FRAME_WORDS != 0 then
    return;
  endif;
  if full then
    enter_hold(x);
  else
    write_word(x);
    link[x].state := WR_WRITE;
  endif;
end;

-- reader
procedure realign_both();
begin
  for x: half_t do
    realign[x] := true;
    undefine expected[x];
  endfor;
  wrong_pairs := 0;
  half_done := false;
  undefine lone;
end;

procedure start_request();
begin
  reader := RD_REQUEST;
  realign_both();
end;

procedure start_half_request(x: half_t);
begin
  reader := RD_HALF_REQUEST;
  realign[x] := true;
  realign[other(x)] := false;
  lone := x;
  half_done := true;
end;

procedure half_down(x: half_t);
begin
  side[x].up := false;
  side[x].clear_high := true;
  move_rptr(x, 0);
  forget(x);
  reader := RD_DOWN;
  realign_both();
end;

procedure core_reset();
begin
  reader := RD_DOWN;
  realign_both();
  for x: half_t do
    side[x].up := false;
    side[x].clear_high := true;
    move_rptr(x, 0);
    side[x].live_seen := false;
    side[x].hold_seen := false;
    side[x].wptr_seen := 0;
    forget(x);
  endfor;
end;

procedure core_sees_live(x: half_t);
begin
  side[x].live_seen := link[x].live;
  if !link[x].live & side[x].up then half_down(x); endif;
end;

procedure writer_clears(x: half_t);
begin
  link[x].state := WR_CLEAR;
  link[x].live := false;
  link[x].hold := false;
  undefine link[x].asked;
  undefine link[x].realign_seen;
  undefine link[x].rptr_seen;
  if !ZERO_AFTER_LIVE then
    move_wptr(x, 0);
    forget(x);
  endif;
end;

-- synchronizer guards
-- live and hold rise two link cycles after the pointer settles, and an armed
-- writer publishes its first word three link cycles after hold falls
function sees_wptr(x: half_t): boolean;
begin
  return (isundefined(side[x].wptr_seen) | side[x].wptr_seen != link[x].wptr)
         & !(HOLD_BEFORE_POINTER & writing(x) & side[x].hold_seen & !link[x].hold);
end;

function sees_live(x: half_t): boolean;
begin
  return side[x].live_seen != link[x].live & (!link[x].live | settled_wptr(x));
end;

function sees_hold(x: half_t): boolean;
begin
  return side[x].hold_seen != link[x].hold & (!link[x].hold | settled_wptr(x));
end;

function sees_rptr(x: half_t): boolean;
begin
  return writing(x) & (isundefined(link[x].rptr_seen) | link[x].rptr_seen != side[x].rptr);
end;

function sees_clear(x: half_t): boolean;
begin
  return link[x].clear_seen != side[x].clear_high;
end;

function sees_realign(x: half_t): boolean;
begin
  return link[x].state != WR_CLEAR & link[x].state != WR_OFFER
         & (isundefined(link[x].realign_seen) | link[x].realign_seen != realign[x]);
end;

function sync_pending(): boolean;
begin
  return exists x: half_t do
    sees_wptr(x) | sees_live(x) | sees_hold(x) | sees_rptr(x) | sees_clear(x) | sees_realign(x)
  endexists;
end;

-- writer guards
function can_leave_reset(x: half_t): boolean;
begin
  return link[x].down & link[x].clear_seen;
end;

function can_zero(x: half_t): boolean;
begin
  return link[x].state = WR_CLEAR & link[x].clear_seen & link[x].wptr != 0;
end;

-- a live pulse lasts at least two link cycles, so the core never misses it
function can_offer(x: half_t): boolean;
begin
  return link[x].state = WR_CLEAR & !link[x].down & link[x].clear_seen
         & link[x].wptr = 0 & !side[x].live_seen;
end;

function can_hold_first(x: half_t): boolean;
begin
  return link[x].state = WR_OFFER & !link[x].clear_seen;
end;

function must_clear(x: half_t): boolean;
begin
  return (link[x].state = WR_HOLD | writing(x)) & link[x].clear_seen;
end;

function must_hold(x: half_t): boolean;
begin
  return writing(x) & link[x].realign_seen;
end;

-- a hold pulse outlasts the synchronizer, since an overflow takes a buffer of writes
function can_raise_hold(x: half_t): boolean;
begin
  return link[x].state = WR_HOLD & !link[x].hold & !side[x].hold_seen;
end;

function can_arm(x: half_t): boolean;
begin
  return link[x].state = WR_HOLD & link[x].asked & !link[x].realign_seen & !link[x].down;
end;

-- reader guards
function can_take_up(x: half_t): boolean;
begin
  return !side[x].up & side[x].live_seen & seen_wptr(x) = 0;
end;

-- the rule counts cycles, so it may also fire on a single word once the other
-- link has passed that word and the core sees the other half as it is
function sees_skew(x: half_t): boolean;
begin
  return checking() & occupancy(other(x)) = 0 & occupancy(x) > 0
         & (occupancy(x) > SKEW | settled_wptr(other(x)) & (x = LINK_B | lead = 0));
end;

-- the request wait outlasts the realign and hold synchronizers, so a hold seen
-- when it ends comes from a writer that has seen realign and stopped
function held(x: half_t): boolean;
begin
  return side[x].hold_seen & (!REQUEST_WAIT | link[x].hold & realign_high(x));
end;

function can_request(): boolean;
begin
  return reader = RD_DOWN & side[LINK_A].up & side[LINK_B].up;
end;

function can_flush(): boolean;
begin
  return reader = RD_REQUEST & side[LINK_A].up & side[LINK_B].up
         & held(LINK_A) & held(LINK_B);
end;

function can_start(): boolean;
begin
  return reader = RD_START & !side[LINK_A].hold_seen & !side[LINK_B].hold_seen
         & occupancy(LINK_A) > 0 & occupancy(LINK_B) > 0;
end;

-- the half realignment takes the hold level as it is seen
function can_half_flush(): boolean;
begin
  return reader = RD_HALF_REQUEST & side[lone].hold_seen & occupancy(other(lone)) = 0;
end;

-- the half flush lasts eight cycles, as the full one does, so the writer sees realign
function can_move_half(): boolean;
begin
  return reader = RD_HALF_FLUSH & occupancy(other(lone)) = 0
         & (!HALF_FLUSH_WAIT | realign_high(lone));
end;

-- until realign falls, words in the other half end the half realignment
function can_give_up(): boolean;
begin
  return (halving() | reader = RD_ARM & !isundefined(lone)) & occupancy(other(lone)) > 0;
end;

function can_read(): boolean;
begin
  return reader = RD_RUN & occupancy(LINK_A) > 0 & occupancy(LINK_B) > 0;
end;

function control_pending(): boolean;
begin
  return can_request() | can_flush() | reader = RD_FLUSH | reader = RD_ARM
    | can_start() | can_read() | can_half_flush() | can_move_half() | can_give_up()
    | exists x: half_t do
        can_leave_reset(x) | can_zero(x) | can_offer(x) | can_hold_first(x)
        | must_hold(x) | can_raise_hold(x)
        | can_arm(x) | can_take_up(x) | sees_skew(x)
      endexists;
end;

-- sources
ruleset x: half_t; full: boolean do
  -- a read pointer in mid-change may be seen as any value
  rule "word arrives"
    may_arrive(x)
    & (writing(x) & (isundefined(link[x].rptr_seen) | writer_full(x) = full)
       | !writing(x) & !full)
    & (!calm | !sync_pending() & !control_pending())
  ==>
    if writing(x) then deliver(x, full); endif;
    if x = LINK_A then
      source := (source + 1) % STREAM;
      lead := lead + 1;
    else
      lead := lead - 1;
    endif;
    if calm then
      if reader = RD_RUN then
        patience := 0;
      else
        assert patience < PATIENCE "no realignment completes after the last drop";
        patience := patience + 1;
      endif;
    endif;
  endrule;
endruleset;

-- drops
ruleset x: half_t do
  rule "link reset or lock loss"
    !calm & !(link[x].down & link[x].state = WR_CLEAR & !link[x].clear_seen)
  ==>
    link_reset(x);
  endrule;
endruleset;

rule "core reset"
  !calm
==>
  core_reset();
endrule;

-- from here on both links stay up, and every synchronizer and state machine
-- settles before the next word
rule "no more drops"
  !calm & !sync_pending() & !control_pending()
==>
  calm := true;
  patience := 0;
endrule;

-- synchronizers
ruleset x: half_t do
  rule "core sees write pointer"
    sees_wptr(x)
  ==>
    side[x].wptr_seen := link[x].wptr;
  endrule;

  rule "core sees live"
    sees_live(x)
  ==>
    core_sees_live(x);
  endrule;

  rule "core sees hold"
    sees_hold(x)
  ==>
    side[x].hold_seen := link[x].hold;
    if link[x].hold & (checking() | halving() & x != lone) then start_request(); endif;
  endrule;

  rule "link sees read pointer"
    sees_rptr(x)
  ==>
    link[x].rptr_seen := side[x].rptr;
  endrule;

  rule "link sees clear"
    sees_clear(x)
  ==>
    link[x].clear_seen := side[x].clear_high;
    if must_clear(x) then writer_clears(x); endif;
  endrule;

  rule "link sees realign"
    sees_realign(x)
  ==>
    link[x].realign_seen := realign[x];
    if link[x].state = WR_HOLD & realign[x] then link[x].asked := true; endif;
  endrule;
endruleset;

-- writer
ruleset x: half_t do
  rule "link domain leaves reset"
    can_leave_reset(x)
  ==>
    link[x].down := false;
  endrule;

  -- live fell at least two link cycles earlier (link control waits after a reset),
  -- so the core sees it low before the jump
  rule "writer zeroes its pointer"
    can_zero(x)
  ==>
    if side[x].live_seen then core_sees_live(x); endif;
    move_wptr(x, 0);
    forget(x);
  endrule;

  rule "writer offers the half"
    can_offer(x)
  ==>
    link[x].live := true;
    link[x].state := WR_OFFER;
  endrule;

  rule "writer starts in hold"
    can_hold_first(x)
  ==>
    enter_hold(x);
  endrule;

  rule "writer holds for realignment"
    must_hold(x)
  ==>
    enter_hold(x);
  endrule;

  rule "writer raises hold"
    can_raise_hold(x)
  ==>
    link[x].hold := true;
  endrule;

  rule "writer arms"
    can_arm(x)
  ==>
    link[x].state := WR_ARMED;
    link[x].hold := false;
    undefine link[x].asked;
    -- realign falls two core cycles after the flushed read pointer is published
    if ARM_AFTER_POINTER then
      link[x].rptr_seen := side[x].rptr;
    endif;
  endrule;
endruleset;

-- reader
ruleset x: half_t do
  rule "reader takes a half up"
    can_take_up(x)
  ==>
    side[x].up := true;
    side[x].clear_high := false;
  endrule;

  -- before RUN the half holding words alone is realigned by itself, once
  rule "reader sees skew"
    sees_skew(x)
  ==>
    if reader != RD_RUN & !half_done then
      start_half_request(x);
    else
      start_request();
    endif;
  endrule;
endruleset;

rule "reader requests realignment"
  can_request()
==>
  start_request();
endrule;

rule "reader flushes"
  can_flush()
==>
  reader := RD_FLUSH;
endrule;

rule "reader moves its pointers"
  reader = RD_FLUSH
==>
  for x: half_t do
    move_rptr(x, seen_wptr(x));
    forget(x);
  endfor;
  reader := RD_ARM;
endrule;

rule "reader waits for the lone hold"
  can_half_flush()
==>
  reader := RD_HALF_FLUSH;
endrule;

rule "reader moves the lone pointer"
  can_move_half()
==>
  assert !writing(lone) & settled_wptr(lone) "lone half flushed while its writer writes";
  move_rptr(lone, seen_wptr(lone));
  forget(lone);
  reader := RD_ARM;
endrule;

rule "reader gives up the half realignment"
  can_give_up()
==>
  start_request();
endrule;

rule "reader arms"
  reader = RD_ARM
==>
  for x: half_t do realign[x] := false; endfor;
  undefine lone;
  reader := RD_START;
endrule;

rule "reader starts"
  can_start()
==>
  for x: half_t do
    assert !isundefined(buffer[x][side[x].rptr % DEPTH].position) "first word read before it was written";
    assert buffer[x][side[x].rptr % DEPTH].position = 0 "first word is not a frame start";
    expected[x] := buffer[x][side[x].rptr % DEPTH].frame * FRAME_WORDS;
  endfor;
  -- RUN never reads it, and clearing it here merges states
  half_done := false;
  reader := RD_RUN;
endrule;

rule "reader reads both halves"
  can_read()
==>
var
  a: word_t;
  b: word_t;
  word: word_t;
  index: stream_t;
begin
  for x: half_t do
    assert !isundefined(buffer[x][side[x].rptr % DEPTH].position) "word read before it was written";
    word := buffer[x][side[x].rptr % DEPTH];
    index := word.frame * FRAME_WORDS + word.position;
    assert index = expected[x] "word read out of stream order";
    expected[x] := (index + 1) % STREAM;
  endfor;
  a := buffer[LINK_A][side[LINK_A].rptr % DEPTH];
  b := buffer[LINK_B][side[LINK_B].rptr % DEPTH];
  for x: half_t do
    undefine buffer[x][side[x].rptr % DEPTH];
    move_rptr(x, (side[x].rptr + 1) % PTRS);
  endfor;
  if a.position != b.position then
    start_request();
  elsif a.frame != b.frame then
    -- equal markers, so only the skew or overflow rule can find this
    assert wrong_pairs < DEPTH + 1 "words of different frames read together without an error";
    wrong_pairs := wrong_pairs + 1;
  endif;
endrule;

startstate
begin
  for x: half_t do
    link_reset(x);
    link[x].wptr := 0;
    side[x].up := false;
    side[x].clear_high := true;
    side[x].rptr := 0;
    side[x].live_seen := false;
    side[x].hold_seen := false;
    side[x].wptr_seen := 0;
    forget(x);
  endfor;
  reader := RD_DOWN;
  realign_both();
  source := 0;
  lead := 0;
  wrong_pairs := 0;
  calm := false;
  patience := 0;
endstartstate;

invariant "occupancy never above the depth"
  forall x: half_t do
    (checking() | halving()) & !isundefined(side[x].wptr_seen)
    -> (side[x].wptr_seen + PTRS - side[x].rptr) % PTRS <= DEPTH
       & (link[x].wptr + PTRS - side[x].rptr) % PTRS <= DEPTH
  endforall;

-- the half realignment must be exercised
cover "half realignment requested"
  reader = RD_HALF_REQUEST;

cover "lone half flushed"
  reader = RD_ARM & !isundefined(lone);

cover "half realignment given up"
  halving() & !isundefined(side[other(lone)].wptr_seen) & occupancy(other(lone)) > 0;

cover "run starts after a half realignment"
  reader = RD_START & half_done & !side[LINK_A].hold_seen & !side[LINK_B].hold_seen
  & forall x: half_t do
      !isundefined(side[x].wptr_seen) & occupancy(x) > 0
    endforall;
