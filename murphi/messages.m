const
  WORDS: 2;
  FRAME_WORDS: 3;
  TAGS: 2;
  EVENTS_IN_FLIGHT: 1;

type
  pointer_t: 0..2 * WORDS - 1;
  slot_t: 0..WORDS - 1;
  entry_pointer_t: 0..1;
  tag_t: 0..TAGS - 1;
  length_t: 0..FRAME_WORDS;
  index_t: 0..FRAME_WORDS - 1;
  frame_count_t: scalarset(4);
  frag_count_t: 0..3;
  event_count_t: 0..1;

  ending_t: enum { END_CRC, END_MCRC, END_BAD };
  mpacket_t: enum { NO_MPACKET, FRAGMENT, VERIFY_RESPOND, IGNORED };
  life_t: enum { UNUSED, STARTED, CLOSED, QUEUED };

  rx_state_t: enum { RX_DOWN, RX_UP_WAIT, RX_RUN };
  core_state_t: enum { CORE_RESET, CORE_SETTLE, CORE_RUN, CORE_DRAIN, CORE_WAIT_UP };

  word_t: record
    tag: tag_t;
    index: index_t;
  end;

  descriptor_t: record
    tag: tag_t;
    last: pointer_t;
  end;

var
  -- receive side
  rx_reset: boolean;
  rx_state: rx_state_t;
  port_up: boolean;
  flushed_sync: boolean;
  mpacket: mpacket_t;
  frame_count: frame_count_t;
  frag_count: frag_count_t;
  open: boolean;
  open_tag: tag_t;
  open_length: length_t;
  pending: boolean;
  held: descriptor_t;
  next_tag: tag_t;
  wptr: pointer_t;
  entry_wptr: entry_pointer_t;
  rptr_sync: pointer_t;
  entry_rptr_sync: entry_pointer_t;
  events: event_count_t;

  -- storage written on rx_clk, read on core_clk
  sram: array [slot_t] of word_t;
  entry: descriptor_t;

  -- core side
  core_state: core_state_t;
  flushed: boolean;
  port_up_sync: boolean;
  rptr: pointer_t;
  entry_rptr: entry_pointer_t;
  wptr_sync: pointer_t;
  entry_wptr_sync: entry_pointer_t;
  in_frame: boolean;
  read_tag: tag_t;
  read_count: length_t;
  events_sync: event_count_t;

  -- checker state
  life: array [tag_t] of life_t;
  next_delivery: tag_t;
  events_owed: 0..EVENTS_IN_FLIGHT;
  core_was_reset: boolean;
  resets_over: boolean;

function advance(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * WORDS);
end;

function used(w: pointer_t; r: pointer_t): pointer_t;
begin
  return (w + 2 * WORDS - r) % (2 * WORDS);
end;

function event_distance(later: event_count_t; earlier: event_count_t): event_count_t;
begin
  return (later + 2 - earlier) % 2;
end;

function accepting(): boolean;
begin
  return rx_state = RX_RUN & !flushed_sync;
end;

function event_room(): boolean;
begin
  return event_distance(events, events_sync) < EVENTS_IN_FLIGHT;
end;

function entry_full(): boolean;
begin
  return entry_wptr != entry_rptr_sync;
end;

function entry_visible(): boolean;
begin
  return entry_rptr != entry_wptr_sync;
end;

function reading(): boolean;
begin
  return core_state = CORE_RUN | core_state = CORE_DRAIN;
end;

function copies_settled(): boolean;
begin
  return wptr_sync = wptr & entry_wptr_sync = entry_wptr & events_sync = events;
end;

procedure count_event();
begin
  events := (events + 1) % 2;
  if events_owed < EVENTS_IN_FLIGHT then
    events_owed := events_owed + 1;
  end;
end;

procedure push(d: descriptor_t);
begin
  assert core_was_reset | isundefined(entry.tag) "descriptor entry overwritten before it was taken";
  entry := d;
  entry_wptr := (entry_wptr + 1) % 2;
  life[d.tag] := QUEUED;
end;

procedure close_frame();
var d: descriptor_t;
begin
  assert open "close without an open frame";
  assert !pending "close while a descriptor is pending";
  assert life[open_tag] = STARTED "frame closed twice";
  d.tag := open_tag;
  d.last := wptr;
  if entry_full() then
    pending := true;
    held := d;
    life[d.tag] := CLOSED;
  else
    push(d);
  end;
  open := false;
  undefine open_tag;
  undefine open_length;
  undefine frame_count;
  undefine frag_count;
end;

procedure start_frame(f: frame_count_t);
begin
  if pending then
    count_event();
    mpacket := IGNORED;
  else
    assert core_was_reset | life[next_tag] = UNUSED "frame tag reused while in flight";
    open := true;
    open_tag := next_tag;
    open_length := 0;
    next_tag := (next_tag + 1) % TAGS;
    life[open_tag] := STARTED;
    frame_count := f;
    frag_count := 0;
    mpacket := FRAGMENT;
  end;
end;

procedure write_word();
var s: slot_t;
begin
  s := wptr % WORDS;
  assert core_was_reset | isundefined(sram[s].tag) "published word written again before it was read";
  sram[s].tag := open_tag;
  sram[s].index := open_length;
  open_length := open_length + 1;
  wptr := advance(wptr);
end;

procedure drop_frames();
begin
  open := false;
  pending := false;
  undefine open_tag;
  undefine open_length;
  undefine held;
  undefine frame_count;
  undefine frag_count;
  if mpacket != NO_MPACKET then
    mpacket := IGNORED;
  end;
end;

procedure clear_reader();
begin
  rptr := 0;
  entry_rptr := 0;
  wptr_sync := 0;
  entry_wptr_sync := 0;
  in_frame := false;
  undefine read_tag;
  undefine read_count;
end;

procedure end_read_frame();
begin
  assert read_tag = next_delivery "frame delivered out of order";
  next_delivery := (next_delivery + 1) % TAGS;
  life[read_tag] := UNUSED;
  in_frame := false;
  undefine read_tag;
  undefine read_count;
end;

startstate
begin
  rx_reset := true;
  rx_state := RX_DOWN;
  port_up := false;
  flushed_sync := false;
  mpacket := NO_MPACKET;
  drop_frames();
  next_tag := 0;
  wptr := 0;
  entry_wptr := 0;
  rptr_sync := 0;
  entry_rptr_sync := 0;
  events := 0;
  for s: slot_t do
    undefine sram[s];
  end;
  undefine entry;
  core_state := CORE_RESET;
  flushed := true;
  port_up_sync := false;
  clear_reader();
  events_sync := 0;
  for t: tag_t do
    life[t] := UNUSED;
  end;
  next_delivery := 0;
  events_owed := 0;
  core_was_reset := true;
  resets_over := false;
end;

-- line delimiters

-- express frames are not stored, because with both classes stored the state
-- space passes 10^8, and an express mPacket only occupies the line
rule "line SMD-E"
  !rx_reset & mpacket = NO_MPACKET
==>
begin
  mpacket := IGNORED;
end;

ruleset f: frame_count_t do
rule "line SMD-S"
  !rx_reset & mpacket = NO_MPACKET & (pending | open & entry_full() -> event_room())
==>
begin
  if accepting() then
    if open then
      close_frame();
    end;
    start_frame(f);
  else
    mpacket := IGNORED;
  end;
end;
end;

ruleset f: frame_count_t; g: frag_count_t do
rule "line SMD-C"
  !rx_reset & mpacket = NO_MPACKET & (!open -> event_room())
==>
begin
  if !accepting() then
    mpacket := IGNORED;
  elsif !open then
    count_event();
    mpacket := IGNORED;
  elsif f = frame_count & g = frag_count then
    frag_count := (frag_count + 1) % 4;
    mpacket := FRAGMENT;
  else
    close_frame();
    mpacket := IGNORED;
  end;
end;
end;

rule "line SMD-V or SMD-R"
  !rx_reset & mpacket = NO_MPACKET
==>
begin
  mpacket := accepting() ? VERIFY_RESPOND : IGNORED;
end;

rule "line erred SMD"
  !rx_reset & mpacket = NO_MPACKET & event_room()
==>
begin
  if accepting() then
    count_event();
  end;
  mpacket := IGNORED;
end;

-- line data words

rule "line word"
  !rx_reset & mpacket = FRAGMENT
==>
begin
  if rx_state != RX_RUN then
    error "fragment data outside RUN";
  elsif flushed_sync then
    mpacket := IGNORED;
  elsif !open then
    error "fragment data without an open frame";
  elsif open_length = FRAME_WORDS then
    close_frame();
    mpacket := IGNORED;
  elsif used(wptr, rptr_sync) >= WORDS then
    close_frame();
    mpacket := IGNORED;
  else
    write_word();
  end;
end;

-- line terminate or error

ruleset e: ending_t do
rule "line end of mPacket"
  !rx_reset & (mpacket = FRAGMENT | mpacket = VERIFY_RESPOND)
  & (mpacket = VERIFY_RESPOND & e = END_MCRC -> event_room())
==>
begin
  if accepting() then
    switch mpacket
    case FRAGMENT:
      if !open then
        error "end of fragment without an open frame";
      elsif e != END_MCRC then
        close_frame();
      end;
    case VERIFY_RESPOND:
      if e = END_MCRC then
        count_event();
      end;
    end;
  end;
  mpacket := NO_MPACKET;
end;
end;

rule "line end of ignored mPacket"
  !rx_reset & mpacket = IGNORED
==>
begin
  mpacket := NO_MPACKET;
end;

-- receive side

rule "rx push pending descriptor"
  !rx_reset & accepting() & pending & !entry_full()
==>
begin
  push(held);
  pending := false;
  undefine held;
end;

-- the flushed synchronizer is on the reset too, so a stale 1 left from UP_WAIT
-- cannot clear the pointers after release
rule "rx reset asserted"
  !rx_reset & !resets_over
==>
begin
  rx_reset := true;
  rx_state := RX_DOWN;
  port_up := false;
  flushed_sync := false;
  drop_frames();
end;

-- the PCS holds the reset for 16 rx cycles after the clock restarts, far
-- longer than the core side takes to see port_up fall
rule "rx reset released"
  rx_reset & !port_up_sync
==>
begin
  rx_reset := false;
end;

rule "rx sees flushed in RUN"
  !rx_reset & rx_state = RX_RUN & flushed_sync
==>
begin
  rx_state := RX_DOWN;
  port_up := false;
  drop_frames();
end;

rule "rx clears and comes up"
  !rx_reset & rx_state = RX_DOWN & flushed_sync
==>
begin
  if !core_was_reset then
    for t: tag_t do
      assert life[t] != QUEUED "descriptor written before the stop was not delivered";
    end;
    for s: slot_t do
      assert isundefined(sram[s].tag) "published word left unread by the flush";
    end;
  end;
  wptr := 0;
  entry_wptr := 0;
  events := 0;
  for s: slot_t do
    undefine sram[s];
  end;
  undefine entry;
  for t: tag_t do
    life[t] := UNUSED;
  end;
  next_tag := 0;
  next_delivery := 0;
  events_owed := 0;
  core_was_reset := false;
  rx_state := RX_UP_WAIT;
  port_up := true;
end;

rule "rx sees flushed fall"
  !rx_reset & rx_state = RX_UP_WAIT & !flushed_sync
==>
begin
  rx_state := RX_RUN;
end;

-- synchronizers

rule "sync flushed into rx"
  !rx_reset & flushed_sync != flushed
==>
begin
  flushed_sync := flushed;
end;

rule "sync read pointers into rx"
  rptr_sync != rptr | entry_rptr_sync != entry_rptr
==>
begin
  rptr_sync := rptr;
  entry_rptr_sync := entry_rptr;
end;

-- the cleared event counts leave the receive side with the rising port_up and
-- take one flop fewer, so they are loaded before port_up is seen high
rule "sync port_up into core"
  core_state != CORE_RESET & port_up_sync != port_up
  & (port_up -> events_sync = events)
==>
begin
  port_up_sync := port_up;
end;

-- a frame's first word is published two rx cycles after the previous
-- descriptor, so the word pointer copy is never newer than the entry count copy
rule "sync write pointer into core"
  reading() & (wptr_sync != wptr | entry_wptr_sync != entry_wptr)
==>
begin
  wptr_sync := wptr;
  entry_wptr_sync := entry_wptr;
end;

rule "sync entry count into core"
  reading() & entry_wptr_sync != entry_wptr
==>
begin
  entry_wptr_sync := entry_wptr;
end;

rule "sync event counts into core"
  core_state != CORE_RESET & events_sync != events
==>
begin
  if reading() then
    assert event_distance(events, events_sync) <= events_owed "event counted that happened before a reset";
    events_owed := events_owed - event_distance(events, events_sync);
  elsif event_distance(events, events_sync) >= events_owed then
    events_owed := 0;
  else
    events_owed := events_owed - event_distance(events, events_sync);
  end;
  events_sync := events;
end;

-- core-side reader

rule "reader takes word"
  reading() & rptr != wptr_sync & !(entry_visible() & rptr = entry.last)
==>
var s: slot_t;
begin
  s := rptr % WORDS;
  assert !isundefined(sram[s].tag) "reader took a word that was not published";
  if in_frame then
    assert sram[s].tag = read_tag & sram[s].index = read_count "word out of frame or byte order";
    read_count := read_count + 1;
  else
    assert sram[s].index = 0 "frame starts with a later word";
    in_frame := true;
    read_tag := sram[s].tag;
    read_count := 1;
  end;
  undefine sram[s];
  rptr := advance(rptr);
end;

rule "reader ends frame at its descriptor"
  reading() & entry_visible() & rptr = entry.last
==>
begin
  assert life[entry.tag] = QUEUED "descriptor for a frame that is not queued";
  if in_frame then
    assert entry.tag = read_tag "descriptor does not match the frame's words";
  else
    read_tag := entry.tag;
  end;
  end_read_frame();
  undefine entry;
  entry_rptr := (entry_rptr + 1) % 2;
end;

rule "reader ends open frame as stopped"
  core_state = CORE_DRAIN & copies_settled()
  & !entry_visible() & rptr = wptr_sync & in_frame
==>
begin
  assert life[read_tag] = STARTED | life[read_tag] = CLOSED "stopped frame had its descriptor written";
  end_read_frame();
end;

-- core-side handshake

rule "core sees port_up fall"
  core_state = CORE_RUN & !port_up_sync
==>
begin
  core_state := CORE_DRAIN;
end;

rule "core flush done"
  core_state = CORE_DRAIN & copies_settled()
  & !entry_visible() & rptr = wptr_sync & !in_frame
==>
begin
  clear_reader();
  flushed := true;
  core_state := CORE_WAIT_UP;
end;

rule "core sees port_up rise"
  core_state = CORE_WAIT_UP & port_up_sync
==>
begin
  flushed := false;
  core_state := CORE_RUN;
end;

-- 32 cycles of SETTLE outlast a running receive side seeing flushed and
-- dropping port_up, and the port_up and event count synchronizers
rule "core settle ends"
  core_state = CORE_SETTLE & rx_state != RX_RUN & port_up_sync = port_up & events_sync = events
==>
begin
  if port_up_sync then
    flushed := false;
    core_state := CORE_RUN;
  else
    core_state := CORE_WAIT_UP;
  end;
end;

rule "core reset asserted"
  core_state != CORE_RESET & !resets_over
==>
begin
  core_state := CORE_RESET;
  flushed := true;
  port_up_sync := false;
  clear_reader();
  events_sync := 0;
  events_owed := 0;
  for s: slot_t do
    undefine sram[s];
  end;
  undefine entry;
  for t: tag_t do
    if life[t] = QUEUED then
      life[t] := UNUSED;
    end;
  end;
  core_was_reset := true;
end;

rule "core reset released"
  core_state = CORE_RESET
==>
begin
  core_state := CORE_SETTLE;
end;

-- properties

-- from any state, once no reset asserts again, both sides reach RUN
rule "no further resets"
  !resets_over
==>
begin
  resets_over := true;
end;

liveness "port returns to running"
  resets_over & !rx_reset & rx_state = RX_RUN & core_state = CORE_RUN;

cover "third continuation expected" open & frag_count = 3;
cover "descriptor pending" pending;
cover "frame delivered after the stop" core_state = CORE_DRAIN & rx_reset & entry_visible();
cover "stopped frame ended" core_state = CORE_DRAIN & in_frame & copies_settled() & rptr = wptr_sync;
cover "word written at the wrap" wptr = 0 & rptr = 2 * WORDS - 1 & in_frame;
