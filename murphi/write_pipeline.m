const
  BODY_WORDS: 2;
  QUEUE_WORDS: 2;
  MCRC_BYTE: 8;
  LATENCY_LIMIT: 2;

type
  class_t: enum { EXPRESS, PREEMPT };
  lane_t: 0..3;
  fill_t: 0..3;
  label_t: 0..7;
  byte_t: 0..MCRC_BYTE;
  tag_t: 0..1;
  body_t: 0..BODY_WORDS;
  queue_index_t: 0..QUEUE_WORDS - 1;
  queue_count_t: 0..QUEUE_WORDS;
  age_t: 0..7;

  -- how the mPacket ends: CRC field is the CRC, the mCRC, neither, or a control
  -- character other than /T/ cuts it
  ending_t: enum { END_CRC, END_MCRC, END_BAD, END_CUT };

  word_t: record
    lanes: array [lane_t] of byte_t;
    bytes: 1..4;
    first: boolean;
    tag: tag_t;
  end;

  writer_t: record
    open: boolean;
    tag: tag_t;
    next_tag: tag_t;
    words: 0..2;
    partial: array [lane_t] of byte_t;
    fill: fill_t;
    tail: array [lane_t] of byte_t;
    held: 0..4;
    queue: array [queue_index_t] of word_t;
    queued: queue_count_t;
    closing: boolean;
    closing_tag: tag_t;
    closing_left: queue_count_t;
    closing_end: label_t;
    closing_empty: boolean;
    closing_age: age_t;
    since_descriptor: 0..2;
    crc: tag_t;
    context: tag_t;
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
  packet_total: 4..4 * BODY_WORDS + 3;

  -- class select, registered the cycle after the delimiter
  class_select: class_t;

  -- end of an mPacket waiting one cycle for its CRC compare
  snap_valid: boolean;
  snap_class: class_t;
  snap_ending: ending_t;
  snap_tag: tag_t;

  writer: array [class_t] of writer_t;

  -- checker state
  frame_bytes: array [class_t] of label_t;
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
  assert writer[c].queued < QUEUE_WORDS "write queue overflow";
  w.lanes := writer[c].partial;
  w.bytes := bytes + 1;
  w.first := writer[c].words = 0;
  w.tag := writer[c].tag;
  writer[c].queue[writer[c].queued] := w;
  writer[c].queued := writer[c].queued + 1;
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

procedure take_byte(c: class_t; b: byte_t);
begin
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

procedure close_frame(c: class_t; age: age_t);
var left: queue_count_t;
begin
  assert writer[c].open "close without an open frame";
  assert !writer[c].closing "second close before the first descriptor";
  if writer[c].fill > 0 then
    queue_word(c, writer[c].fill - 1);
  end;
  left := 0;
  for i: queue_index_t do
    if i < writer[c].queued then
      if writer[c].queue[i].tag = writer[c].tag then
        left := left + 1;
      end;
    end;
  end;
  writer[c].closing := true;
  writer[c].closing_tag := writer[c].tag;
  writer[c].closing_left := left;
  writer[c].closing_end := frame_bytes[c];
  writer[c].closing_empty := writer[c].words = 0;
  writer[c].closing_age := age;
  writer[c].open := false;
  undefine writer[c].tag;
  undefine writer[c].words;
end;

-- the CRC compare of the mPacket that ended last cycle
procedure apply_outcome();
var c: class_t;
begin
  c := snap_class;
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
  snap_valid := false;
  undefine snap_class;
  undefine snap_ending;
  undefine snap_tag;
end;

-- one aligned word of the mPacket, or its end word with 0 to 3 bytes
procedure take_chunk();
var
  count: 0..4;
  b: byte_t;
  c: class_t;
begin
  c := packet_class;
  if body_left > 0 then
    count := 4;
  else
    count := end_bytes;
  end;
  if !ignored then
    assert class_select = c "word folded with the other class's state";
    assert writer[c].crc = packet_tag & writer[c].context = packet_tag "state token of another frame";
  end;
  for k: 0..3 do
    if k < count then
      if packet_ending = END_MCRC & sent + 4 >= packet_total then
        b := MCRC_BYTE;
      else
        b := frame_bytes[c];
      end;
      sent := sent + 1;
      if !ignored then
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
  for l: lane_t do
    if l < w.bytes then
      assert w.lanes[l] = (published[c] + l) % 8 "word does not hold the frame's bytes in order";
    end;
  end;
  published[c] := (published[c] + w.bytes) % 8;
  if writer[c].closing & w.tag = writer[c].closing_tag then
    writer[c].closing_left := writer[c].closing_left - 1;
  end;
  for i: 0..QUEUE_WORDS - 2 do
    writer[c].queue[i] := writer[c].queue[i + 1];
  end;
  undefine writer[c].queue[QUEUE_WORDS - 1];
  writer[c].queued := writer[c].queued - 1;
end;

-- at most one published word per class, then the descriptor of a frame whose
-- words are all published
procedure write_side();
var descriptor: boolean;
begin
  for c: class_t do
    if writer[c].queued > 0 then
      if !writer[c].queue[0].first
         | writer[c].since_descriptor = 2
           & (writer[c].closing -> writer[c].queue[0].tag = writer[c].closing_tag) then
        publish(c);
      end;
    end;
    descriptor := writer[c].closing & writer[c].closing_left = 0;
    if descriptor then
      if writer[c].closing_empty then
        assert writer[c].closing_end = 0 "frame bytes that never reached a word";
      else
        assert publish_tag[c] = writer[c].closing_tag & published[c] = writer[c].closing_end
          "descriptor before all of the frame's bytes were published";
      end;
      assert writer[c].closing_age <= LATENCY_LIMIT "descriptor later than the latency limit";
      writer[c].closing := false;
      undefine writer[c].closing_tag;
      undefine writer[c].closing_left;
      undefine writer[c].closing_end;
      undefine writer[c].closing_empty;
      undefine writer[c].closing_age;
    end;
    if descriptor then
      writer[c].since_descriptor := 1;
    elsif writer[c].since_descriptor < 2 then
      writer[c].since_descriptor := writer[c].since_descriptor + 1;
    end;
    if writer[c].closing & writer[c].closing_age < 7 then
      writer[c].closing_age := writer[c].closing_age + 1;
    end;
  end;
end;

procedure start_packet(c: class_t; resume: boolean; e: ending_t; n: body_t; r: fill_t);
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
    if writer[c].open then
      commit_tail(c);
      close_frame(c, 0);
    end;
    writer[c].open := true;
    writer[c].tag := writer[c].next_tag;
    writer[c].next_tag := (writer[c].next_tag + 1) % 2;
    writer[c].words := 0;
    writer[c].crc := writer[c].tag;
    writer[c].context := writer[c].tag;
    frame_bytes[c] := 0;
    packet_tag := writer[c].tag;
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
  for c: class_t do
    undefine writer[c];
    writer[c].open := false;
    writer[c].next_tag := 0;
    writer[c].fill := 0;
    writer[c].held := 0;
    writer[c].queued := 0;
    writer[c].closing := false;
    writer[c].since_descriptor := 2;
    frame_bytes[c] := 0;
    published[c] := 0;
    undefine publish_tag[c];
  end;
end;

-- one firing is one rx_clk cycle

rule "cycle without delimiter"
  true
==>
begin
  if snap_valid then
    apply_outcome();
  end;
  if in_packet then
    take_chunk();
  end;
  write_side();
end;

ruleset c: class_t; resume: boolean; e: ending_t; n: body_t; r: fill_t do
rule "cycle with delimiter"
  !in_packet & 4 * n + r >= 4 & (resume -> c = PREEMPT)
==>
begin
  if snap_valid then
    apply_outcome();
  end;
  start_packet(c, resume, e, n, r);
  write_side();
  class_select := c;
end;
end;

-- properties beyond the assertions

cover "continuation merged at byte offset 3"
  in_packet & !ignored & packet_class = PREEMPT & sent = 0 & writer[PREEMPT].fill = 3;
-- a first word still queued at the end of a cycle was held back by the
-- previous descriptor
cover "first word waits for the previous descriptor"
  writer[PREEMPT].queued > 0 & writer[PREEMPT].queue[0].first;
cover "descriptor due at the latency limit"
  writer[PREEMPT].closing & writer[PREEMPT].closing_age = LATENCY_LIMIT;
cover "express mPacket between two fragments"
  in_packet & packet_class = EXPRESS & sent = 0 & writer[PREEMPT].open & writer[PREEMPT].held = 0;
