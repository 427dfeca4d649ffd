const
  BODY_WORDS: 1;
  QUEUE_WORDS: 4;
  PORT_WORDS: 2;
  ENTRIES: 2;
  MCRC_BYTE: 8;
  LATENCY_LIMIT: 2;

type
  class_t: enum { EXPRESS, PREEMPT };
  lane_t: 0..3;
  fill_t: 0..3;
  label_t: 0..7;
  byte_t: 0..MCRC_BYTE;
  tag_t: 0..3;
  body_t: 0..BODY_WORDS;
  queue_index_t: 0..QUEUE_WORDS - 1;
  queue_count_t: 0..QUEUE_WORDS;
  slot_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  age_t: 0..7;

  -- how the mPacket ends: its CRC field is kept (a CRC, or a field that
  -- matches neither), it is an mCRC, or a control character other than /T/
  -- cuts it
  ending_t: enum { END_CRC, END_MCRC, END_CUT };

  word_t: record
    start: label_t;
    bytes: 1..4;
    first: boolean;
    tag: tag_t;
  end;

  -- a closed frame: its tag and whether it has no word
  close_t: record
    tag: tag_t;
    empty: boolean;
  end;

  -- vector names the frame whose bytes the header context held at the store
  entry_t: record
    stored: boolean;
    tag: tag_t;
    vector: tag_t;
    empty: boolean;
  end;

  writer_t: record
    open: boolean;
    tag: tag_t;
    next_tag: tag_t;
    words: 0..2;
    reached: boolean;
    partial: array [lane_t] of byte_t;
    fill: fill_t;
    tail: array [lane_t] of byte_t;
    held: 0..4;
    queue: array [queue_index_t] of word_t;
    queued: queue_count_t;
    crc: tag_t;
    context: tag_t;
    incoming: tag_t;

    -- last-close record, kept while its frame waits for an entry
    last_close: close_t;
    waiting: boolean;

    -- descriptor FIFO write side
    store_pending: boolean;
    store_slot: slot_t;
    ahead: entry_count_t;
    write_index: slot_t;
    counted: entry_count_t;
    close_fresh: boolean;
    since_descriptor: 0..2;
    entries: array [slot_t] of entry_t;

    -- descriptor FIFO read side
    read_index: slot_t;
    read_tag: tag_t;

    -- latency of a close that nothing holds up
    timed: boolean;
    timed_age: age_t;
  end;

var
  -- line after the lane aligner
  in_packet: boolean;
  ignored: boolean;
  packet_class: class_t;
  packet_ending: ending_t;
  packet_tag: tag_t;
  body_left: body_t;
  end_bytes: fill_t;
  sent: 0..4 * BODY_WORDS + 3;
  packet_total: 0..4 * BODY_WORDS + 3;

  -- class select, registered the cycle after the delimiter
  class_select: class_t;

  -- end of an mPacket waiting one cycle for its CRC compare
  snap_valid: boolean;
  snap_class: class_t;
  snap_ending: ending_t;
  snap_tag: tag_t;
  snap_cut: boolean;
  snap_close: close_t;

  writer: array [class_t] of writer_t;

  -- close of this cycle, cleared at the end of every cycle
  close_valid: array [class_t] of boolean;
  close_now: array [class_t] of close_t;
  close_age: array [class_t] of age_t;
  first_written: array [class_t] of tag_t;
  port_words: array [class_t] of 0..PORT_WORDS;
  at_outcome: boolean;
  backlog: array [class_t] of queue_count_t;
  beyond_bound: boolean;

  -- checker state
  frame_bytes: array [class_t] of label_t;
  written: array [class_t] of label_t;
  published: array [class_t] of label_t;
  publish_tag: array [class_t] of tag_t;

procedure clear_word(var w: array [lane_t] of byte_t);
begin
  for l: lane_t do
    undefine w[l];
  end;
end;

procedure queue_word(c: class_t; bytes: lane_t);
var w: word_t;
begin
  if at_outcome then
    assert port_words[c] < PORT_WORDS "more words at a CRC outcome than the write port and skid take";
    port_words[c] := port_words[c] + 1;
  end;
  if writer[c].words = 0 then
    written[c] := 0;
  end;
  for l: lane_t do
    if l <= bytes then
      assert writer[c].partial[l] = (written[c] + l) % 8 "word does not hold the frame's bytes in order";
    end;
  end;
  w.start := written[c];
  written[c] := (written[c] + bytes + 1) % 8;
  w.bytes := bytes + 1;
  w.first := writer[c].words = 0;
  w.tag := writer[c].tag;
  if writer[c].queued = QUEUE_WORDS then
    beyond_bound := true;
  else
    writer[c].queue[writer[c].queued] := w;
    writer[c].queued := writer[c].queued + 1;
  end;
  if !w.first then
    assert !isundefined(writer[c].context) & writer[c].context = w.tag
           | !isundefined(writer[c].incoming) & writer[c].incoming = w.tag
           | !isundefined(first_written[c]) & first_written[c] = w.tag
      "word folded into another frame's header context";
  end;
  if writer[c].words < 2 then
    writer[c].words := writer[c].words + 1;
  end;
  clear_word(writer[c].partial);
  writer[c].fill := 0;
end;

-- a byte leaves the held tail and joins the partial word at the byte offset
procedure commit_byte(c: class_t; b: byte_t);
begin
  assert b != MCRC_BYTE "mCRC byte committed to the frame";
  writer[c].partial[writer[c].fill] := b;
  if writer[c].fill = 3 then
    queue_word(c, 3);
  else
    writer[c].fill := writer[c].fill + 1;
  end;
end;

-- The frame's first four bytes complete its first word, which is written at
-- once and reaches the header context two edges later.
procedure take_byte(c: class_t; b: byte_t);
begin
  if !writer[c].reached & writer[c].fill + writer[c].held = 3 then
    writer[c].reached := true;
    first_written[c] := writer[c].tag;
  end;
  if writer[c].held = 4 then
    commit_byte(c, writer[c].tail[0]);
    for l: 0..2 do
      writer[c].tail[l] := writer[c].tail[l + 1];
    end;
    writer[c].tail[3] := b;
  else
    writer[c].tail[writer[c].held] := b;
    writer[c].held := writer[c].held + 1;
  end;
end;

procedure drop_tail(c: class_t);
begin
  clear_word(writer[c].tail);
  writer[c].held := 0;
end;

procedure commit_tail(c: class_t);
begin
  for l: lane_t do
    if l < writer[c].held then
      commit_byte(c, writer[c].tail[l]);
    end;
  end;
  drop_tail(c);
end;

-- the open frame leaves the writer with its last partial word
procedure detach_frame(c: class_t; var frame: close_t);
begin
  assert writer[c].open "close without an open frame";
  if writer[c].fill > 0 then
    queue_word(c, writer[c].fill - 1);
    if !writer[c].reached then
      first_written[c] := writer[c].tag;
    end;
  end;
  if writer[c].words = 0 then
    assert frame_bytes[c] = 0 "frame bytes that never reached a word";
  else
    assert written[c] = frame_bytes[c] "frame bytes that never reached a word";
  end;
  frame.tag := writer[c].tag;
  frame.empty := writer[c].words = 0;
  undefine frame_bytes[c];
  writer[c].open := false;
  undefine writer[c].tag;
  undefine writer[c].words;
  undefine writer[c].reached;
  undefine written[c];
end;

procedure close_record(c: class_t; frame: close_t; age: age_t);
begin
  assert !close_valid[c] "two closes of one class in a cycle";
  assert !writer[c].waiting "frame closed while another frame of its class waits";
  close_valid[c] := true;
  close_now[c] := frame;
  close_age[c] := age;
end;

procedure close_frame(c: class_t; age: age_t);
var frame: close_t;
begin
  detach_frame(c, frame);
  close_record(c, frame, age);
end;

-- the CRC compare of the mPacket that ended last cycle
procedure apply_outcome();
var c: class_t;
begin
  c := snap_class;
  at_outcome := true;
  -- a frame cut by a delimiter in its end word left the writer at the cut
  if snap_cut then
    close_record(c, snap_close, 1);
  else
    assert writer[c].crc = snap_tag "compare read another frame's CRC state";
    if !writer[c].open then
      error "CRC outcome without an open frame";
    end;
    switch snap_ending
    case END_MCRC:
      drop_tail(c);
      if c = EXPRESS then
        close_frame(c, 1);
      end;
    else
      commit_tail(c);
      close_frame(c, 1);
    end;
  end;
  at_outcome := false;
  snap_valid := false;
  snap_cut := false;
  undefine snap_close;
  undefine snap_class;
  undefine snap_ending;
  undefine snap_tag;
end;

-- one aligned word of the mPacket, or its end word with 0 to 3 bytes
procedure take_chunk(cut: boolean);
var
  count: 0..4;
  b: byte_t;
  c: class_t;
  frame: close_t;
begin
  c := packet_class;
  if body_left > 0 then
    count := 4;
  else
    count := end_bytes;
  end;
  if !ignored then
    assert class_select = c "word folded with the other class's state";
    assert writer[c].crc = packet_tag "word folded into another frame's CRC state";
  end;
  for k: 0..3 do
    if k < count then
      sent := sent + 1;
      if !ignored then
        if packet_ending = END_MCRC & sent + 3 >= packet_total then
          b := MCRC_BYTE;
        else
          b := frame_bytes[c];
        end;
        if b != MCRC_BYTE then
          frame_bytes[c] := (frame_bytes[c] + 1) % 8;
        end;
        take_byte(c, b);
      end;
    end;
  end;
  if body_left > 0 then
    body_left := body_left - 1;
  else
    if !ignored then
      snap_valid := true;
      snap_class := c;
      snap_ending := packet_ending;
      snap_tag := packet_tag;
      if cut then
        commit_tail(c);
        detach_frame(c, frame);
        snap_cut := true;
        snap_close := frame;
      end;
    end;
    in_packet := false;
    ignored := false;
    undefine packet_class;
    undefine packet_ending;
    undefine packet_tag;
    undefine body_left;
    undefine end_bytes;
    undefine sent;
    undefine packet_total;
  end;
end;

procedure publish(c: class_t);
var w: word_t;
begin
  w := writer[c].queue[0];
  if w.first then
    assert writer[c].since_descriptor = 2 "first word less than two cycles after the previous descriptor";
    published[c] := 0;
    publish_tag[c] := w.tag;
  else
    assert publish_tag[c] = w.tag "word of another frame";
  end;
  assert w.start = published[c] "word published out of order";
  published[c] := (published[c] + w.bytes) % 8;
  for i: 0..QUEUE_WORDS - 2 do
    writer[c].queue[i] := writer[c].queue[i + 1];
  end;
  undefine writer[c].queue[QUEUE_WORDS - 1];
  writer[c].queued := writer[c].queued - 1;
end;

-- Per class: at most one published word, the count step of the head entry, the
-- entry write decided last cycle and the store decision of this cycle. Every
-- decision reads the state at the start of the cycle.
procedure write_side(c: class_t);
var
  space: boolean;
  store: boolean;
  commit: boolean;
  bypass: boolean;
  head_valid: boolean;
  head: close_t;
  left: queue_count_t;
  slot: slot_t;
begin
  if beyond_bound then
    return;
  end;

  -- oldest closed frame without its count step
  bypass := writer[c].store_pending & writer[c].store_slot = writer[c].write_index;
  head_valid := true;
  if writer[c].ahead > 0 then
    if bypass then
      head := writer[c].last_close;
    else
      assert writer[c].entries[writer[c].write_index].stored "head entry neither stored nor being stored";
      head.tag := writer[c].entries[writer[c].write_index].tag;
      head.empty := writer[c].entries[writer[c].write_index].empty;
    end;
  elsif writer[c].waiting then
    head := writer[c].last_close;
  elsif close_valid[c] then
    head := close_now[c];
  else
    head_valid := false;
  end;

  -- the publish stops at the head's end
  if writer[c].queued > 0 then
    if !writer[c].queue[0].first
       | writer[c].since_descriptor = 2
         & (head_valid -> writer[c].queue[0].tag = head.tag) then
      publish(c);
    end;
  end;

  -- count step of the head, in close order
  left := 0;
  if head_valid then
    for i: queue_index_t do
      if i < writer[c].queued then
        if writer[c].queue[i].tag = head.tag then
          left := left + 1;
        end;
      end;
    end;
  end;
  commit := writer[c].ahead > 0 & !writer[c].close_fresh & left = 0;
  if commit then
    assert writer[c].entries[writer[c].write_index].stored | bypass
      "descriptor counted before its entry was stored";
    -- no word of the head is left, so every byte of it is published
    if !head.empty then
      assert publish_tag[c] = head.tag "descriptor before the frame's words were published";
      undefine publish_tag[c];
      undefine published[c];
    end;
    if writer[c].timed then
      assert writer[c].timed_age <= LATENCY_LIMIT "descriptor later than the latency limit";
      writer[c].timed := false;
      undefine writer[c].timed_age;
    end;
  end;

  -- a close takes an entry if one is free: counted and not freed, plus stored ahead
  space := writer[c].counted + writer[c].ahead < ENTRIES;
  store := space & (close_valid[c] | writer[c].waiting);

  -- entry write decided last cycle, from the last-close record and the header context
  if writer[c].store_pending then
    slot := writer[c].store_slot;
    assert !writer[c].entries[slot].stored "descriptor entry written before the reader freed it";
    writer[c].entries[slot].stored := true;
    writer[c].entries[slot].tag := writer[c].last_close.tag;
    writer[c].entries[slot].empty := writer[c].last_close.empty;
    -- a frame without bytes shows an all-zero vector, and a frame whose only
    -- word was written at its close shows it from the write register
    if writer[c].last_close.empty
       | !isundefined(writer[c].incoming) & writer[c].incoming = writer[c].last_close.tag then
      writer[c].entries[slot].vector := writer[c].last_close.tag;
    else
      assert !isundefined(writer[c].context) "header vector read before any frame reached the context";
      writer[c].entries[slot].vector := writer[c].context;
    end;
  end;

  -- latency is checked for a close with nothing ahead of it, the previous
  -- descriptor at least two cycles back and every earlier word published
  if close_valid[c] & store & writer[c].ahead = 0 & !writer[c].waiting
     & writer[c].since_descriptor = 2 & backlog[c] = 0 then
    writer[c].timed := true;
    writer[c].timed_age := close_age[c] + 1;
  elsif writer[c].timed & writer[c].timed_age < 7 then
    writer[c].timed_age := writer[c].timed_age + 1;
  end;

  -- registers at the edge
  writer[c].close_fresh := close_valid[c] & close_age[c] = 0 & store
                           & writer[c].ahead = (commit ? 1 : 0);
  if store then
    writer[c].store_slot := (writer[c].write_index + writer[c].ahead) % ENTRIES;
    writer[c].store_pending := true;
  else
    undefine writer[c].store_slot;
    writer[c].store_pending := false;
  end;
  if commit then
    undefine writer[c].entries[writer[c].write_index].empty;
    writer[c].write_index := (writer[c].write_index + 1) % ENTRIES;
    writer[c].counted := writer[c].counted + 1;
  end;
  writer[c].ahead := writer[c].ahead + (store ? 1 : 0) - (commit ? 1 : 0);
  if store then
    writer[c].waiting := false;
  elsif close_valid[c] then
    writer[c].waiting := true;
  end;
  if close_valid[c] then
    writer[c].last_close := close_now[c];
  elsif !writer[c].waiting & !writer[c].store_pending then
    undefine writer[c].last_close;
  end;
  if commit then
    writer[c].since_descriptor := 1;
  elsif writer[c].since_descriptor < 2 then
    writer[c].since_descriptor := writer[c].since_descriptor + 1;
  end;

  -- a new frame's first word reaches the context two edges after its write
  if !isundefined(writer[c].incoming) then
    writer[c].context := writer[c].incoming;
  end;
  if isundefined(first_written[c]) then
    undefine writer[c].incoming;
  else
    writer[c].incoming := first_written[c];
    undefine first_written[c];
  end;

  close_valid[c] := false;
  undefine close_now[c];
  undefine close_age[c];
  port_words[c] := 0;
end;

procedure shift_tag(var t: tag_t; k: tag_t);
begin
  if !isundefined(t) then
    t := (t + 4 - k) % 4;
  end;
end;

-- Tags only name frames for the checks, so each class's tags are renumbered at
-- the end of every cycle to make its next tag 0. States that differ only in the
-- numbering become one.
procedure renumber(c: class_t);
var k: tag_t;
begin
  k := writer[c].next_tag;
  if k != 0 then
    shift_tag(writer[c].tag, k);
    writer[c].next_tag := 0;
    shift_tag(writer[c].crc, k);
    shift_tag(writer[c].context, k);
    shift_tag(writer[c].incoming, k);
    for i: queue_index_t do
      shift_tag(writer[c].queue[i].tag, k);
    end;
    shift_tag(writer[c].last_close.tag, k);
    for s: slot_t do
      shift_tag(writer[c].entries[s].tag, k);
      shift_tag(writer[c].entries[s].vector, k);
    end;
    shift_tag(writer[c].read_tag, k);
    shift_tag(publish_tag[c], k);
    if !isundefined(packet_class) then
      if packet_class = c then
        shift_tag(packet_tag, k);
      end;
    end;
    if snap_valid then
      if snap_class = c then
        shift_tag(snap_tag, k);
        shift_tag(snap_close.tag, k);
      end;
    end;
  end;
end;

procedure free_entry(c: class_t);
var s: slot_t;
begin
  s := writer[c].read_index;
  assert writer[c].entries[s].stored "reader found an entry that was never stored";
  assert writer[c].entries[s].tag = writer[c].read_tag "descriptor out of close order";
  assert writer[c].entries[s].vector = writer[c].entries[s].tag "descriptor carries another frame's header vector";
  undefine writer[c].entries[s];
  writer[c].entries[s].stored := false;
  writer[c].read_index := (s + 1) % ENTRIES;
  writer[c].read_tag := (writer[c].read_tag + 1) % 4;
  writer[c].counted := writer[c].counted - 1;
end;

-- the express reader keeps up and frees each entry at its count step
procedure end_cycle();
begin
  for c: class_t do
    write_side(c);
    if c = EXPRESS & writer[c].counted > 0 & !beyond_bound then
      free_entry(c);
    end;
    renumber(c);
    undefine backlog[c];
  end;
end;

procedure begin_cycle();
begin
  for c: class_t do
    backlog[c] := writer[c].queued;
  end;
end;

-- A start is refused while a frame of its class waits, or when the frames that
-- close in this cycle or through the cut find every entry taken.
procedure start_packet(c: class_t; resume: boolean; e: ending_t; n: body_t; r: fill_t; writing: boolean);
var
  taken: 0..2 * ENTRIES;
  closes: 0..2;
  refuse: boolean;
  open: boolean;
  outcome: boolean;
begin
  in_packet := true;
  ignored := false;
  packet_class := c;
  packet_ending := e;
  body_left := n;
  end_bytes := r;
  sent := 0;
  packet_total := 4 * n + r;
  if resume then
    if writer[c].open then
      packet_tag := writer[c].tag;
    else
      ignored := true;
      undefine packet_tag;
    end;
  else
    taken := writer[c].counted + writer[c].ahead;
    open := writer[c].open;
    outcome := close_valid[c];
    refuse := writer[c].waiting
              | taken >= ENTRIES & (outcome | writing | open)
              | outcome & writing & taken + 1 >= ENTRIES;
    if refuse then
      closes := (outcome ? 1 : 0) + (writing | open ? 1 : 0);
      assert writer[c].waiting | taken + closes > ENTRIES
        "frame refused although its closes find an entry";
    end;
    if open then
      commit_tail(c);
      close_frame(c, 0);
    end;
    if refuse then
      ignored := true;
      undefine packet_tag;
    else
      writer[c].open := true;
      writer[c].tag := writer[c].next_tag;
      writer[c].next_tag := (writer[c].next_tag + 1) % 4;
      writer[c].words := 0;
      writer[c].reached := false;
      writer[c].crc := writer[c].tag;
      frame_bytes[c] := 0;
      packet_tag := writer[c].tag;
    end;
  end;
end;

startstate
begin
  in_packet := false;
  ignored := false;
  undefine packet_class;
  undefine packet_ending;
  undefine packet_tag;
  undefine body_left;
  undefine end_bytes;
  undefine sent;
  undefine packet_total;
  class_select := EXPRESS;
  snap_valid := false;
  undefine snap_class;
  undefine snap_ending;
  undefine snap_tag;
  snap_cut := false;
  undefine snap_close;
  at_outcome := false;
  beyond_bound := false;
  for c: class_t do
    undefine writer[c];
    writer[c].open := false;
    writer[c].next_tag := 0;
    writer[c].fill := 0;
    writer[c].held := 0;
    writer[c].queued := 0;
    writer[c].waiting := false;
    writer[c].store_pending := false;
    writer[c].ahead := 0;
    writer[c].write_index := 0;
    writer[c].counted := 0;
    writer[c].close_fresh := false;
    writer[c].since_descriptor := 2;
    for s: slot_t do
      writer[c].entries[s].stored := false;
    end;
    writer[c].read_index := 0;
    writer[c].read_tag := 0;
    writer[c].timed := false;
    close_valid[c] := false;
    undefine close_now[c];
    undefine close_age[c];
    undefine first_written[c];
    undefine backlog[c];
    port_words[c] := 0;
    undefine frame_bytes[c];
    undefine written[c];
    undefine published[c];
    undefine publish_tag[c];
  end;
end;

-- one firing of these two rules is one rx_clk cycle

rule "cycle without delimiter"
  true
==>
begin
  begin_cycle();
  if snap_valid then
    apply_outcome();
  end;
  if in_packet then
    take_chunk(false);
  end;
  end_cycle();
end;

-- the delimiter can share its word with the end word of an mPacket that it cuts
ruleset c: class_t; resume: boolean; e: ending_t; n: body_t; r: fill_t do
rule "cycle with delimiter"
  (!in_packet | body_left = 0 & packet_ending = END_CUT)
  & (4 * n + r >= 4 | e = END_CUT)
  & (resume -> c = PREEMPT)
  & (c = EXPRESS -> e = END_CRC)
==>
var writing: boolean;
begin
  begin_cycle();
  writing := in_packet & !ignored & packet_class = c;
  if snap_valid then
    apply_outcome();
  end;
  if in_packet then
    take_chunk(true);
  end;
  start_packet(c, resume, e, n, r, writing);
  end_cycle();
  class_select := c;
end;
end;

-- the core reads the preemptable head descriptor and frees its entry at any time
rule "reader frees a preemptable entry"
  writer[PREEMPT].counted > 0
==>
begin
  free_entry(PREEMPT);
end;

-- properties beyond the assertions

-- A run of cut frames of a few bytes closes a frame a cycle, faster than the
-- count steps, so its unpublished words are unbounded. Traces that exceed the
-- queue are not explored further.
assume "unpublished words within the queue" !beyond_bound;

liveness "every closed frame is counted"
  !writer[EXPRESS].waiting & writer[EXPRESS].ahead = 0
  & !writer[PREEMPT].waiting & writer[PREEMPT].ahead = 0;

cover "continuation merged at byte offset 3"
  in_packet & !ignored & packet_class = PREEMPT & sent = 0 & writer[PREEMPT].fill = 3;
-- a first word still queued at the end of a cycle was held back by the
-- previous count step or by the head
cover "first word waits for the previous descriptor"
  writer[PREEMPT].queued > 0 & writer[PREEMPT].queue[0].first;
cover "descriptor due at the latency limit"
  writer[PREEMPT].timed & writer[PREEMPT].timed_age = LATENCY_LIMIT;
cover "express mPacket between two fragments"
  in_packet & packet_class = EXPRESS & sent = 0 & writer[PREEMPT].open & writer[PREEMPT].held = 0;
cover "two entries stored ahead of the count"
  writer[PREEMPT].ahead = 2;
cover "frame waits for an entry"
  writer[PREEMPT].waiting;
cover "mPacket ignored while a frame waits"
  in_packet & ignored & packet_class = PREEMPT & sent = 0 & writer[PREEMPT].waiting;
cover "head entry read while it is being written"
  writer[PREEMPT].store_pending & writer[PREEMPT].ahead = 1
  & writer[PREEMPT].store_slot = writer[PREEMPT].write_index;
