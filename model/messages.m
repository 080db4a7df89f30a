-- Merge window and partition messages

const
  LINKS: 2;
  STREAMS: 2;
  SEQS: 1;
  CRCS: 2;
  BANKS: 2;
  SPACE: 3;
  QUEUE: 2;
  SENDS: 1;
  WINDOW: 3;
  PACKETS: 3;
  LONGS: 2;
  ERRORS: 1;
  TIMEOUT_ON: true;
  STRICT_ONCE: false;

  -- the covers of history reuse are expected only in the run with 4 packets
  DEEP: false;

  -- Rule set under check. 0 is the plan, the others repeat a rejected rule:
  -- 1 copy rule on markers and on one link (DR-03)
  -- 3 order_ shows only the packet in progress (DR-05)
  -- 4 no reserved slot per link (DR-05)
  -- 5 age by arrival order (DR-05)
  -- 7 order_ ignored for an entry of another stream
  -- 8 CRC_ERR records compared as copies
  -- 9 order_ moves on at word 0, the landing register fills at word 1
  -- 10 a full landing register is not counted as a packet of its link
  -- 11 a long packet's bank is released at its end when its record
  --    carries no payload, although it holds the descriptor
  VARIANT: 0;

type
  link_t: 0..LINKS-1;
  stream_t: scalarset(STREAMS);
  seq_t: scalarset(SEQS);
  crc_t: scalarset(CRCS);
  errors_t: 0..ERRORS;
  bank_t: 0..BANKS-1;
  word_t: 0..SPACE-1;
  fill_t: 0..SPACE;
  slot_t: scalarset(WINDOW);
  time_t: 0..PACKETS;
  start_t: 0..PACKETS;
  long_count_t: 0..LONGS;
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  send_index_t: 0..SENDS-1;
  send_count_t: 0..SENDS;
  record_index_t: 0..1;
  record_count_t: 0..2;
  rank_t: 0..WINDOW-1;
  kind_t: enum {GOOD, CRCERR, MARKER, TRUNC, OVERFLOW};
  state_t: enum {EMPTY, PENDING, HISTORY};

  -- a packet as the partition knows it, and its descriptor
  packet_t: record
    stream: stream_t;
    seq: seq_t;
    crc: crc_t;
    time: time_t;
    kind: kind_t;
    placed: boolean;
    long: boolean;
    bank: bank_t;
    first: word_t;
    last: word_t;
    in_register: boolean;
  end;

  -- owner holds the timestamp of the packet whose slot covers the word
  bank_state_t: record
    packets: fill_t;
    fill: fill_t;
    closed: boolean;
    owner: array [word_t] of time_t;
  end;

  filter_t: record
    valid: boolean;
    crc: crc_t;
  end;

  address_t: record
    bank: bank_t;
    word: word_t;
  end;

  command_t: record
    valid: boolean;
    discard: boolean;
    bank: bank_t;
    word: word_t;
    time: time_t;
  end;

  link_state_t: record
    open: boolean;
    stopped: boolean;
    current: packet_t;
    banks: array [bank_t] of bank_state_t;
    open_bank: bank_t;
    register_full: boolean;
    count: count_t;
    queue: array [index_t] of packet_t;
    head_full: boolean;
    head: packet_t;
    credit: boolean;
    order_valid: boolean;
    order_time: time_t;
    order_stream: stream_t;
    sends: send_count_t;
    send_queue: array [send_index_t] of address_t;
    filter: array [stream_t] of array [seq_t] of filter_t;
    flight: boolean;
    flying: packet_t;
  end;

  landing_t: record
    full: boolean;
    packet: packet_t;
  end;

  entry_t: record
    state: state_t;
    link: link_t;
    stream: stream_t;
    seq: seq_t;
    crc: crc_t;
    time: time_t;
    kind: kind_t;
    bank: bank_t;
    word: word_t;
    rank: rank_t;
    age: rank_t;
  end;

  record_t: record
    link: link_t;
    time: time_t;
  end;

var
  now: time_t;
  started: start_t;
  longs: long_count_t;
  errors: errors_t;
  started_now: array [link_t] of boolean;
  links: array [link_t] of link_state_t;
  landing: array [link_t] of landing_t;
  window: array [slot_t] of entry_t;
  commands: array [link_t] of command_t;

  -- records with payload commanded and not yet drained, in output order
  records: record_count_t;
  formatter: array [record_index_t] of record_t;

  -- scoreboard
  logged: array [stream_t] of array [seq_t] of array [crc_t] of boolean;

function later(time_a: time_t; link_a: link_t; time_b: time_t; link_b: link_t): boolean;
begin
  return time_a > time_b | (time_a = time_b & link_a > link_b);
end;

function descriptor_only(kind: kind_t): boolean;
begin
  return kind = MARKER | kind = TRUNC | kind = OVERFLOW;
end;

-- window rules
function eligible(e: slot_t): boolean;
begin
  for l: link_t do
    if l != window[e].link then
      if links[l].order_valid
         & !later(links[l].order_time, l, window[e].time, window[e].link)
         & (VARIANT != 7 | links[l].order_stream = window[e].stream) then
        return false;
      endif;
      if landing[l].full & VARIANT != 10
         & !later(landing[l].packet.time, l, window[e].time, window[e].link) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function next_to_send(e: slot_t): boolean;
begin
  if window[e].state != PENDING | !eligible(e) then
    return false;
  endif;
  for o: slot_t do
    if o != e & window[o].state = PENDING & eligible(o) then
      if VARIANT = 5 then
        if window[o].rank < window[e].rank then
          return false;
        endif;
      elsif later(window[e].time, window[e].link, window[o].time, window[o].link) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function copyable(kind: kind_t): boolean;
begin
  if VARIANT = 1 then
    return true;
  elsif VARIANT = 8 then
    return kind = GOOD | kind = CRCERR;
  else
    return kind = GOOD;
  endif;
end;

function copy_of(l: link_t; d: packet_t): boolean;
begin
  for e: slot_t do
    if window[e].state != EMPTY
       & (window[e].link != l | VARIANT = 1)
       & window[e].stream = d.stream
       & window[e].seq = d.seq
       & window[e].crc = d.crc
       & copyable(window[e].kind)
       & copyable(d.kind) then
      return true;
    endif;
  endfor;
  return false;
end;

function pending_count(): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for e: slot_t do
    if window[e].state = PENDING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function history_count(): rank_t;
var n: 0..WINDOW;
begin
  n := 0;
  for e: slot_t do
    if window[e].state = HISTORY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_pending(l: link_t): boolean;
begin
  return exists e: slot_t do window[e].state = PENDING & window[e].link = l endexists;
end;

function slot_for(l: link_t): boolean;
var reserved: 0..LINKS;
begin
  if VARIANT = 4 then
    return pending_count() < WINDOW;
  endif;
  reserved := 0;
  for o: link_t do
    if o != l & !has_pending(o) then
      reserved := reserved + 1;
    endif;
  endfor;
  return WINDOW - pending_count() > reserved;
end;

function older(p: packet_t; s: stream_t; t: time_t; k: link_t; l: link_t): boolean;
begin
  return p.stream = s & later(t, k, p.time, l);
end;

-- a record of the same stream with an older timestamp is still to be sent
function older_record_left(e: slot_t): boolean;
var s: stream_t;
    t: time_t;
    k: link_t;
begin
  s := window[e].stream;
  t := window[e].time;
  k := window[e].link;
  for o: slot_t do
    if o != e & window[o].state = PENDING & window[o].stream = s
       & later(t, k, window[o].time, window[o].link) then
      return true;
    endif;
  endfor;
  for l: link_t do
    for i: index_t do
      if i < links[l].count & older(links[l].queue[i], s, t, k, l) then
        return true;
      endif;
    endfor;
    if links[l].open & older(links[l].current, s, t, k, l) then
      return true;
    endif;
    if links[l].head_full & older(links[l].head, s, t, k, l) then
      return true;
    endif;
    if links[l].flight & older(links[l].flying, s, t, k, l) then
      return true;
    endif;
    if landing[l].full & older(landing[l].packet, s, t, k, l) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(e: slot_t);
begin
  window[e].state := EMPTY;
  undefine window[e].link;
  undefine window[e].stream;
  undefine window[e].seq;
  undefine window[e].crc;
  undefine window[e].time;
  undefine window[e].kind;
  undefine window[e].bank;
  undefine window[e].word;
  undefine window[e].rank;
  undefine window[e].age;
end;

-- shift every live time so that the oldest is 0
procedure lower(var low: time_t; t: time_t);
begin
  if t < low then
    low := t;
  endif;
end;

procedure normalize();
var low: time_t;
begin
  low := now;
  for l: link_t do
    if links[l].open then
      lower(low, links[l].current.time);
    endif;
    for i: index_t do
      if i < links[l].count then
        lower(low, links[l].queue[i].time);
      endif;
    endfor;
    if links[l].head_full then
      lower(low, links[l].head.time);
    endif;
    if links[l].flight then
      lower(low, links[l].flying.time);
    endif;
    if links[l].order_valid then
      lower(low, links[l].order_time);
    endif;
    for b: bank_t do
      for w: word_t do
        if !isundefined(links[l].banks[b].owner[w]) then
          lower(low, links[l].banks[b].owner[w]);
        endif;
      endfor;
    endfor;
    if landing[l].full then
      lower(low, landing[l].packet.time);
    endif;
    if commands[l].valid then
      lower(low, commands[l].time);
    endif;
  endfor;
  for e: slot_t do
    if window[e].state = PENDING then
      lower(low, window[e].time);
    endif;
  endfor;
  for r: record_index_t do
    if r < records then
      lower(low, formatter[r].time);
    endif;
  endfor;
  if low = 0 then
    return;
  endif;

  now := now - low;
  for l: link_t do
    if links[l].open then
      links[l].current.time := links[l].current.time - low;
    endif;
    for i: index_t do
      if i < links[l].count then
        links[l].queue[i].time := links[l].queue[i].time - low;
      endif;
    endfor;
    if links[l].head_full then
      links[l].head.time := links[l].head.time - low;
    endif;
    if links[l].flight then
      links[l].flying.time := links[l].flying.time - low;
    endif;
    if links[l].order_valid then
      links[l].order_time := links[l].order_time - low;
    endif;
    for b: bank_t do
      for w: word_t do
        if !isundefined(links[l].banks[b].owner[w]) then
          links[l].banks[b].owner[w] := links[l].banks[b].owner[w] - low;
        endif;
      endfor;
    endfor;
    if landing[l].full then
      landing[l].packet.time := landing[l].packet.time - low;
    endif;
    if commands[l].valid then
      commands[l].time := commands[l].time - low;
    endif;
  endfor;
  for e: slot_t do
    if window[e].state = PENDING then
      window[e].time := window[e].time - low;
    endif;
  endfor;
  for r: record_index_t do
    if r < records then
      formatter[r].time := formatter[r].time - low;
    endif;
  endfor;
end;

-- order_ as the partition drives it
procedure update_order(l: link_t);
begin
  if VARIANT = 3 then
    links[l].order_valid := links[l].open;
  elsif links[l].head_full then
    links[l].order_valid := true;
    links[l].order_time := links[l].head.time;
    links[l].order_stream := links[l].head.stream;
    return;
  elsif links[l].count > 0 then
    -- keep the last values, never later than the oldest queued packet
    assert links[l].order_valid "order_ has no value to keep";
    return;
  else
    links[l].order_valid := links[l].open;
  endif;
  if links[l].order_valid then
    links[l].order_time := links[l].current.time;
    links[l].order_stream := links[l].current.stream;
  else
    undefine links[l].order_time;
    undefine links[l].order_stream;
  endif;
end;

-- partition space
function can_take(l: link_t; b: bank_t; size: fill_t): boolean;
begin
  return !links[l].banks[b].closed & links[l].banks[b].fill + size <= SPACE;
end;

function is_free(l: link_t; b: bank_t): boolean;
begin
  return links[l].banks[b].packets = 0;
end;

procedure take(l: link_t; b: bank_t; size: fill_t; var p: packet_t);
begin
  p.placed := true;
  p.bank := b;
  p.first := links[l].banks[b].fill;
  p.last := links[l].banks[b].fill + size - 1;
  for w: word_t do
    if w >= p.first & w <= p.last then
      links[l].banks[b].owner[w] := p.time;
    endif;
  endfor;
  links[l].banks[b].fill := links[l].banks[b].fill + size;
  links[l].banks[b].packets := links[l].banks[b].packets + 1;
  links[l].open_bank := b;
end;

-- open bank, lowest free bank, lowest other bank
procedure place(l: link_t; size: fill_t; var p: packet_t);
var found: boolean;
begin
  if !isundefined(links[l].open_bank) then
    if can_take(l, links[l].open_bank, size) then
      take(l, links[l].open_bank, size, p);
      return;
    endif;
  endif;
  for b: bank_t do
    if !p.placed & is_free(l, b) & can_take(l, b, size) then
      take(l, b, size, p);
    endif;
  endfor;
  for b: bank_t do
    if !p.placed & can_take(l, b, size) then
      cover true "slot placed in a set-aside bank";
      take(l, b, size, p);
    endif;
  endfor;
end;

-- a release must find the words still owned by the packet
procedure release(l: link_t; b: bank_t; first: word_t; last: word_t; t: time_t);
begin
  for w: word_t do
    if w >= first & w <= last then
      if isundefined(links[l].banks[b].owner[w]) then
        error "space released twice";
      endif;
      if links[l].banks[b].owner[w] != t then
        error "release frees the space of another packet";
      endif;
      undefine links[l].banks[b].owner[w];
    endif;
  endfor;
  links[l].banks[b].packets := links[l].banks[b].packets - 1;
  if links[l].banks[b].packets = 0 then
    links[l].banks[b].fill := 0;
    links[l].banks[b].closed := false;
  endif;
end;

procedure release_packet(l: link_t; p: packet_t);
begin
  release(l, p.bank, p.first, p.last, p.time);
end;

-- a payload is named by bank and first word, and word 0 only holds a long payload
procedure release_payload(l: link_t; b: bank_t; w: word_t; t: time_t);
begin
  if w = 0 then
    release(l, b, 0, SPACE - 1, t);
  else
    release(l, b, w - 1, w, t);
  endif;
end;

procedure finish(l: link_t; kind: kind_t);
var p: packet_t;
begin
  p := links[l].current;

  -- replay filter, whether or not the packet had space
  if kind = GOOD
     & links[l].filter[p.stream][p.seq].valid
     & links[l].filter[p.stream][p.seq].crc = p.crc then
    p.kind := MARKER;
  elsif p.kind != OVERFLOW then
    p.kind := kind;
  endif;

  cover p.kind = OVERFLOW "OVERFLOW for lack of space";
  cover LONGS < 2 | (p.long & links[l].register_full & links[l].count < QUEUE)
    "long packet's descriptor in its own bank";
  cover p.kind = TRUNC | ERRORS = 0 "packet truncated by the timeout";
  if links[l].count = QUEUE | !p.placed then
    -- no record: the slot is released and the packet counted
    cover links[l].count = QUEUE "address queue full at a packet end";
    cover !p.placed "no space for a descriptor";
    if p.placed then
      release_packet(l, p);
    endif;
  else
    if p.long then
      if descriptor_only(p.kind) then
        -- a record without payload keeps its descriptor in its own bank
        if VARIANT = 11 then
          release_packet(l, p);
        endif;
      elsif !links[l].register_full then
        links[l].register_full := true;
        p.in_register := true;
      else
        -- descriptor register taken: payload given up, descriptor in words 0 and 1
        p.kind := OVERFLOW;
        if VARIANT = 11 then
          release_packet(l, p);
        endif;
      endif;
    endif;
    if p.kind = GOOD then
      links[l].filter[p.stream][p.seq].valid := true;
      links[l].filter[p.stream][p.seq].crc := p.crc;
    endif;
    links[l].queue[links[l].count] := p;
    links[l].count := links[l].count + 1;
  endif;

  -- set the open bank aside while another bank is free
  if !isundefined(links[l].open_bank) then
    if exists b: bank_t do b != links[l].open_bank & is_free(l, b) endexists then
      undefine links[l].open_bank;
    endif;
  endif;

  links[l].open := false;
  links[l].stopped := false;
  undefine links[l].current;
  update_order(l);
  normalize();
end;

procedure pop(l: link_t);
begin
  for i: index_t do
    if i + 1 < links[l].count then
      links[l].queue[i] := links[l].queue[i + 1];
    endif;
  endfor;
  links[l].count := links[l].count - 1;
  undefine links[l].queue[links[l].count];
end;

-- a good record of this packet from another link is held in the window
function good_original(l: link_t; d: packet_t): boolean;
begin
  return exists e: slot_t do
        window[e].state != EMPTY & window[e].link != l & window[e].kind = GOOD
        & window[e].stream = d.stream & window[e].seq = d.seq & window[e].crc = d.crc
      endexists;
end;

function held_good(s: stream_t; q: seq_t; c: crc_t): boolean;
begin
  return exists e: slot_t do
      window[e].state = PENDING & window[e].kind = GOOD
      & window[e].stream = s & window[e].seq = q & window[e].crc = c
    endexists;
end;

procedure payload_address(d: packet_t; var b: bank_t; var w: word_t);
begin
  if descriptor_only(d.kind) then
    undefine b;
    undefine w;
  elsif d.long then
    b := d.bank;
    w := 0;
  else
    b := d.bank;
    w := d.last;
  endif;
end;

procedure enter(l: link_t; d: packet_t);
var chosen: boolean;
    reused: boolean;
    slot: slot_t;
begin
  -- drop a copy and discard its payload
  if copy_of(l, d) then
    assert good_original(l, d) "descriptor dropped as a copy without a good original";
    cover held_good(d.stream, d.seq, d.crc) "copy dropped against a waiting entry";
    cover !held_good(d.stream, d.seq, d.crc) "copy dropped against a history entry";
    assert !commands[l].valid "command channel busy";
    commands[l].valid := true;
    commands[l].discard := true;
    payload_address(d, commands[l].bank, commands[l].word);
    commands[l].time := d.time;
    return;
  endif;

  -- take a free slot, else the oldest history entry
  chosen := false;
  reused := false;
  for e: slot_t do
    if !chosen & window[e].state = EMPTY then
      slot := e;
      chosen := true;
    endif;
  endfor;
  if !chosen then
    for e: slot_t do
      if window[e].state = HISTORY & window[e].age = 0 then
        slot := e;
        chosen := true;
      endif;
    endfor;
    reused := chosen;
    if chosen then
      for e: slot_t do
        if window[e].state = HISTORY & e != slot then
          window[e].age := window[e].age - 1;
        endif;
      endfor;
    endif;
  endif;
  assert chosen "no slot for an accepted descriptor";
  cover reused | !DEEP "history entry reused";
  undefine window[slot].age;

  window[slot].state := PENDING;
  window[slot].link := l;
  window[slot].stream := d.stream;
  window[slot].seq := d.seq;
  window[slot].crc := d.crc;
  window[slot].time := d.time;
  window[slot].kind := d.kind;
  payload_address(d, window[slot].bank, window[slot].word);
  if VARIANT = 5 then
    window[slot].rank := pending_count() - 1;
  endif;
end;

function can_enter(l: link_t; d: packet_t): boolean;
begin
  if copy_of(l, d) then
    return !commands[l].valid;
  endif;
  return slot_for(l);
end;

function formatter_count(l: link_t): record_count_t;
var n: record_count_t;
begin
  n := 0;
  for r: record_index_t do
    if r < records & formatter[r].link = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- drain_hold: a queued send names the bank that the open packet writes
function drain_hold(l: link_t): boolean;
begin
  if !links[l].open | !links[l].current.placed then
    return false;
  endif;
  for i: send_index_t do
    if i < links[l].sends & links[l].send_queue[i].bank = links[l].current.bank then
      return true;
    endif;
  endfor;
  return false;
end;

startstate "reset"
begin
  now := 0;
  started := 0;
  longs := 0;
  errors := 0;
  records := 0;
  undefine formatter;
  for l: link_t do
    started_now[l] := false;
    links[l].open := false;
    links[l].stopped := false;
    undefine links[l].current;
    for b: bank_t do
      links[l].banks[b].packets := 0;
      links[l].banks[b].fill := 0;
      links[l].banks[b].closed := false;
      undefine links[l].banks[b].owner;
    endfor;
    undefine links[l].open_bank;
    links[l].register_full := false;
    links[l].count := 0;
    undefine links[l].queue;
    links[l].head_full := false;
    undefine links[l].head;
    links[l].credit := true;
    links[l].order_valid := false;
    undefine links[l].order_time;
    undefine links[l].order_stream;
    links[l].sends := 0;
    undefine links[l].send_queue;
    for s: stream_t do
      for q: seq_t do
        links[l].filter[s][q].valid := false;
        undefine links[l].filter[s][q].crc;
      endfor;
    endfor;
    links[l].flight := false;
    undefine links[l].flying;
    landing[l].full := false;
    undefine landing[l].packet;
    commands[l].valid := false;
    commands[l].discard := false;
    undefine commands[l].bank;
    undefine commands[l].word;
    undefine commands[l].time;
  endfor;
  for e: slot_t do
    clear_entry(e);
  endfor;
  for s: stream_t do
    for q: seq_t do
      for c: crc_t do
        logged[s][q][c] := false;
      endfor;
    endfor;
  endfor;
end;

-- advance the time base once a packet has been stamped with it
rule "tick"
  now < PACKETS & exists l: link_t do started_now[l] endexists
==>
begin
  now := now + 1;
  for l: link_t do
    started_now[l] := false;
  endfor;
  normalize();
end;

-- header checked: timestamp, and a slot or a whole bank for a long payload
ruleset l: link_t; s: stream_t; q: seq_t; c: crc_t; long: boolean do
rule "start"
  !links[l].open
  & started < PACKETS
  & !started_now[l]
  & (!long | longs < LONGS)
  & (!links[l].filter[s][q].valid | links[l].filter[s][q].crc = c)
==>
var p: packet_t;
begin
  started := started + 1;
  if long then
    longs := longs + 1;
  endif;
  started_now[l] := true;
  p.stream := s;
  p.seq := q;
  p.crc := c;
  p.time := now;
  p.kind := GOOD;
  p.placed := false;
  p.long := false;
  p.in_register := false;

  if long then
    for b: bank_t do
      if !p.placed & is_free(l, b) then
        p.placed := true;
        p.long := true;
        p.bank := b;
        p.first := 0;
        p.last := SPACE - 1;
        for w: word_t do
          links[l].banks[b].owner[w] := now;
        endfor;
        links[l].banks[b].fill := SPACE;
        links[l].banks[b].packets := 1;
      endif;
    endfor;
  else
    place(l, 2, p);
  endif;
  cover p.long | LONGS = 0 "long payload in a bank of its own";
  if !p.placed then
    p.kind := OVERFLOW;
    place(l, 1, p);
  endif;

  links[l].open := true;
  links[l].stopped := false;
  links[l].current := p;
  update_order(l);
end;
endruleset;

-- end word: good or CRC error, never in the cycle of the start
ruleset l: link_t; bad: boolean do
rule "end"
  links[l].open & !links[l].stopped & links[l].current.time < now
  & (!bad | errors < ERRORS)
==>
begin
  if bad then
    errors := errors + 1;
    finish(l, CRCERR);
  else
    finish(l, GOOD);
  endif;
end;
endruleset;

-- link stops in mid-packet
ruleset l: link_t do
rule "stop"
  links[l].open & !links[l].stopped & errors < ERRORS
==>
begin
  errors := errors + 1;
  links[l].stopped := true;
end;
endruleset;

-- open-packet timeout truncates the packet
ruleset l: link_t do
rule "timeout"
  TIMEOUT_ON & links[l].open & links[l].stopped & links[l].current.time < now
==>
begin
  finish(l, TRUNC);
end;
endruleset;

-- read the oldest descriptor back into the head register
ruleset l: link_t do
rule "read back"
  !links[l].head_full & links[l].count > 0
==>
var p: packet_t;
begin
  p := links[l].queue[0];
  if p.in_register then
    if !links[l].register_full then
      error "read-back of an empty descriptor register";
    endif;
    links[l].register_full := false;
  else
    if isundefined(links[l].banks[p.bank].owner[p.first]) then
      error "read-back of released space";
    endif;
    if links[l].banks[p.bank].owner[p.first] != p.time then
      error "read-back finds the descriptor of another packet";
    endif;
    cover links[l].banks[p.bank].closed "read-back from a bank under drain";
  endif;
  if descriptor_only(p.kind) & p.placed then
    release_packet(l, p);
  endif;
  pop(l);
  links[l].head := p;
  links[l].head_full := true;
  update_order(l);
  normalize();
end;
endruleset;

-- words 0 and 1 on desc_data, with the credit
ruleset l: link_t do
rule "descriptor"
  links[l].head_full & links[l].credit & !links[l].flight
==>
begin
  if VARIANT = 9 then
    links[l].flying := links[l].head;
    links[l].flight := true;
  else
    if landing[l].full then
      error "descriptor arrives at a full landing register";
    endif;
    landing[l].full := true;
    landing[l].packet := links[l].head;
  endif;
  links[l].credit := false;
  links[l].head_full := false;
  undefine links[l].head;
  update_order(l);
end;
endruleset;

-- rejected timing: word 1 reaches the landing register after order_ moved on
ruleset l: link_t do
rule "word 1"
  VARIANT = 9 & links[l].flight
==>
begin
  if landing[l].full then
    error "descriptor arrives at a full landing register";
  endif;
  landing[l].full := true;
  landing[l].packet := links[l].flying;
  links[l].flight := false;
  undefine links[l].flying;
end;
endruleset;

-- the window takes a landing register and desc_ready returns the credit
ruleset l: link_t do
rule "accept"
  landing[l].full & can_enter(l, landing[l].packet)
==>
begin
  enter(l, landing[l].packet);
  landing[l].full := false;
  undefine landing[l].packet;
  if links[l].credit then
    error "desc_ready while the partition holds its credit";
  endif;
  links[l].credit := true;
  normalize();
end;
endruleset;

-- recorder ready: the oldest entry that may leave is sent
ruleset e: slot_t do
rule "send"
  next_to_send(e)
  & (descriptor_only(window[e].kind)
     | (!commands[window[e].link].valid
        & records < 2 & formatter_count(window[e].link) < SENDS))
==>
var s: stream_t;
    q: seq_t;
    c: crc_t;
    l: link_t;
begin
  s := window[e].stream;
  q := window[e].seq;
  c := window[e].crc;
  l := window[e].link;

  assert !older_record_left(e)
    "records of one stream leave out of timestamp order";

  if window[e].kind = GOOD then
    assert !logged[s][q][c] | !STRICT_ONCE "packet logged twice in full";
    cover logged[s][q][c] | PACKETS < 5 "late copy logged again";
    logged[s][q][c] := true;
  elsif window[e].kind = MARKER then
    assert logged[s][q][c] | held_good(s, q, c) "marker of a packet that is not logged in full";
    cover held_good(s, q, c) "marker sent while its original waits";
  endif;

  -- send command, and the record joins the formatter's drains
  if !descriptor_only(window[e].kind) then
    cover records = 1 "command issued while another record drains";
    commands[l].valid := true;
    commands[l].discard := false;
    commands[l].bank := window[e].bank;
    commands[l].word := window[e].word;
    commands[l].time := window[e].time;
    formatter[records].link := l;
    formatter[records].time := window[e].time;
    records := records + 1;
  endif;

  -- ranks of later arrivals move up
  if VARIANT = 5 then
    for o: slot_t do
      if window[o].state = PENDING & window[o].rank > window[e].rank then
        window[o].rank := window[o].rank - 1;
      endif;
    endfor;
  endif;

  -- only a copy candidate stays as history
  if copyable(window[e].kind) then
    window[e].age := history_count();
    window[e].state := HISTORY;
    undefine window[e].bank;
    undefine window[e].word;
    undefine window[e].rank;
    undefine window[e].time;
  else
    clear_entry(e);
  endif;
  normalize();
end;
endruleset;

-- partition registers a send or discard command
ruleset l: link_t do
rule "command"
  commands[l].valid
==>
var b: bank_t;
    w: word_t;
begin
  if isundefined(commands[l].bank) then
    error "command names no payload";
  endif;
  b := commands[l].bank;
  w := commands[l].word;
  if isundefined(links[l].banks[b].owner[w]) then
    error "command names released space";
  endif;
  if links[l].banks[b].owner[w] != commands[l].time then
    error "command names the payload of another packet";
  endif;

  if commands[l].discard then
    release_payload(l, b, w, commands[l].time);
  else
    if links[l].sends = SENDS then
      error "send command while the partition holds all its sends";
    endif;
    links[l].banks[b].closed := true;
    links[l].send_queue[links[l].sends].bank := b;
    links[l].send_queue[links[l].sends].word := w;
    links[l].sends := links[l].sends + 1;
    cover drain_hold(l) "send names the bank being written";
  endif;

  commands[l].valid := false;
  commands[l].discard := false;
  undefine commands[l].bank;
  undefine commands[l].word;
  undefine commands[l].time;
  normalize();
end;
endruleset;

-- credits of the formatter's oldest record, the last one ends the send
-- The first credit follows its command by at least 5 cycles, so the command is registered.
ruleset l: link_t do
rule "drain"
  records > 0 & formatter[0].link = l & !drain_hold(l)
  & !(commands[l].valid & !commands[l].discard & commands[l].time = formatter[0].time)
==>
var b: bank_t;
    w: word_t;
begin
  if links[l].sends = 0 then
    error "credit without a queued send";
  endif;
  b := links[l].send_queue[0].bank;
  w := links[l].send_queue[0].word;
  if isundefined(links[l].banks[b].owner[w]) then
    error "payload read from released space";
  endif;
  if links[l].banks[b].owner[w] != formatter[0].time then
    error "payload of another packet under this descriptor";
  endif;
  release_payload(l, b, w, formatter[0].time);

  for i: send_index_t do
    if i + 1 < links[l].sends then
      links[l].send_queue[i] := links[l].send_queue[i + 1];
    endif;
  endfor;
  links[l].sends := links[l].sends - 1;
  undefine links[l].send_queue[links[l].sends];

  for r: record_index_t do
    if r + 1 < records then
      formatter[r] := formatter[r + 1];
    endif;
  endfor;
  records := records - 1;
  undefine formatter[records];
  normalize();
end;
endruleset;

-- everything sent and drained
function quiet(): boolean;
begin
  return (forall l: link_t do
            !links[l].open & links[l].count = 0 & !links[l].head_full
            & !links[l].flight & !landing[l].full & !commands[l].valid
          endforall)
         & records = 0
         & (forall e: slot_t do window[e].state != PENDING endforall);
end;

rule "idle"
  quiet()
==>
begin
end;

cover "window full of waiting entries"
  forall e: slot_t do window[e].state = PENDING endforall;

cover "entry held back by another link"
  exists e: slot_t do window[e].state = PENDING & !eligible(e) endexists;

cover "entry held back by a landing register only"
  exists e: slot_t do
    window[e].state = PENDING
    & forall l: link_t do
        l = window[e].link | !links[l].order_valid
        | later(links[l].order_time, l, window[e].time, window[e].link)
      endforall
    & !eligible(e)
  endexists;

cover "bank shared by two packets"
  exists l: link_t do exists b: bank_t do links[l].banks[b].packets = 2 endexists endexists;

cover "drain held by a packet being written"
  exists l: link_t do records > 0 & formatter[0].link = l & drain_hold(l) endexists;

invariant "no space leaks when quiet"
  quiet()
  ->
  (forall l: link_t do
     !links[l].register_full & links[l].sends = 0
     & forall b: bank_t do links[l].banks[b].packets = 0 endforall
   endforall);
