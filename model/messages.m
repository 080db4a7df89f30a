-- Merge window and partition messages

const
  LINKS: 2;
  STREAMS: 2;
  SEQS: 1;
  CRCS: 2;
  BANKS: 2;
  QUEUE: 3;
  WINDOW: 3;
  PACKETS: 5;
  ERRORS: 1;
  TIMEOUT_ON: true;
  STRICT_ONCE: false;

  -- Rule set under check. 0 is the plan, the others repeat a rejected rule:
  -- 1 copy rule on markers and on one link, commands by lane (DR-03)
  -- 2 commands by lane (DR-04)
  -- 3 order_ shows only the packet in progress (DR-05)
  -- 4 no reserved slot per link (DR-05)
  -- 5 age by arrival order (DR-05)
  -- 6 order_ released when a timeout truncates the open packet
  -- 7 order_ ignored for an entry of another stream
  -- 8 CRC_ERR records compared as copies
  -- 9 descriptor in flight to the window after order_ has moved on
  VARIANT: 0;

type
  link_t: 0..LINKS-1;
  stream_t: scalarset(STREAMS);
  seq_t: scalarset(SEQS);
  crc_t: scalarset(CRCS);
  errors_t: 0..ERRORS;
  bank_t: scalarset(BANKS);
  slot_t: scalarset(WINDOW);
  time_t: 0..PACKETS;
  start_t: 0..PACKETS;
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  rank_t: 0..WINDOW-1;
  kind_t: enum {GOOD, CRCERR, MARKER, TRUNC, OVERFLOW};
  phase_t: enum {FREE, WRITING, QUEUED};
  state_t: enum {EMPTY, PENDING, HISTORY};

  packet_t: record
    stream: stream_t;
    seq: seq_t;
    crc: crc_t;
    time: time_t;
    kind: kind_t;
    bank: bank_t;
    released: boolean;
  end;

  line_t: record
    phase: phase_t;
    stream: stream_t;
    time: time_t;
  end;

  filter_t: record
    valid: boolean;
    crc: crc_t;
  end;

  command_t: record
    valid: boolean;
    discard: boolean;
    bank: bank_t;
    stream: stream_t;
    time: time_t;
  end;

  link_state_t: record
    open: boolean;
    stopped: boolean;
    current: packet_t;
    count: count_t;
    queue: array [index_t] of packet_t;
    lines: array [bank_t] of line_t;
    filter: array [stream_t] of array [seq_t] of filter_t;
    flight: boolean;
    flying: packet_t;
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
    rank: rank_t;
    age: rank_t;
  end;

var
  now: time_t;
  started: start_t;
  errors: errors_t;
  started_now: array [link_t] of boolean;
  links: array [link_t] of link_state_t;
  window: array [slot_t] of entry_t;
  commands: array [link_t] of command_t;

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

function by_lane(): boolean;
begin
  return VARIANT = 1 | VARIANT = 2;
end;

-- order_ port of a link
function order_valid(l: link_t): boolean;
begin
  if VARIANT = 3 then
    return links[l].open;
  endif;
  for i: index_t do
    if i < links[l].count & !links[l].queue[i].released then
      return true;
    endif;
  endfor;
  return links[l].open;
end;

function order_time(l: link_t): time_t;
begin
  if VARIANT != 3 then
    for i: index_t do
      if i < links[l].count & !links[l].queue[i].released then
        return links[l].queue[i].time;
      endif;
    endfor;
  endif;
  return links[l].current.time;
end;

function order_stream(l: link_t): stream_t;
begin
  for i: index_t do
    if i < links[l].count & !links[l].queue[i].released then
      return links[l].queue[i].stream;
    endif;
  endfor;
  return links[l].current.stream;
end;

-- window rules
function eligible(e: slot_t): boolean;
begin
  for l: link_t do
    if l != window[e].link & order_valid(l) then
      if !later(order_time(l), l, window[e].time, window[e].link) then
        if VARIANT != 7 | order_stream(l) = window[e].stream then
          return false;
        endif;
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
      if i < links[l].count & links[l].queue[i].stream = s
         & later(t, k, links[l].queue[i].time, l) then
        return true;
      endif;
    endfor;
    if links[l].open & links[l].current.stream = s
       & later(t, k, links[l].current.time, l) then
      return true;
    endif;
    if links[l].flight & links[l].flying.stream = s
       & later(t, k, links[l].flying.time, l) then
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
  undefine window[e].rank;
  undefine window[e].age;
end;

-- shift every live time so that the oldest is 0
procedure normalize();
var low: time_t;
begin
  low := now;
  for l: link_t do
    if links[l].open & links[l].current.time < low then
      low := links[l].current.time;
    endif;
    for i: index_t do
      if i < links[l].count & links[l].queue[i].time < low then
        low := links[l].queue[i].time;
      endif;
    endfor;
    if links[l].flight & links[l].flying.time < low then
      low := links[l].flying.time;
    endif;
    for b: bank_t do
      if links[l].lines[b].phase != FREE & links[l].lines[b].time < low then
        low := links[l].lines[b].time;
      endif;
    endfor;
    if commands[l].valid & commands[l].time < low then
      low := commands[l].time;
    endif;
  endfor;
  for e: slot_t do
    if window[e].state = PENDING & window[e].time < low then
      low := window[e].time;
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
    if links[l].flight then
      links[l].flying.time := links[l].flying.time - low;
    endif;
    for b: bank_t do
      if links[l].lines[b].phase != FREE then
        links[l].lines[b].time := links[l].lines[b].time - low;
      endif;
    endfor;
    if commands[l].valid then
      commands[l].time := commands[l].time - low;
    endif;
  endfor;
  for e: slot_t do
    if window[e].state = PENDING then
      window[e].time := window[e].time - low;
    endif;
  endfor;
end;

-- partition side
procedure free_line(l: link_t; b: bank_t);
begin
  links[l].lines[b].phase := FREE;
  undefine links[l].lines[b].stream;
  undefine links[l].lines[b].time;
end;

procedure finish(l: link_t; kind: kind_t);
var p: packet_t;
begin
  p := links[l].current;

  -- replay filter, whether or not the packet had a bank
  if kind = GOOD
     & links[l].filter[p.stream][p.seq].valid
     & links[l].filter[p.stream][p.seq].crc = p.crc then
    p.kind := MARKER;
  elsif p.kind != OVERFLOW then
    p.kind := kind;
  endif;

  -- the last queue entry is kept for a descriptor-only record
  if links[l].count = QUEUE - 1 & (p.kind = GOOD | p.kind = CRCERR) then
    cover true "payload given up at a nearly full queue";
    p.kind := OVERFLOW;
  endif;

  cover p.kind = OVERFLOW "no bank at a start word or nearly full queue";
  cover p.kind = TRUNC "packet truncated by the timeout";
  if links[l].count = QUEUE then
    -- queue full: the packet is lost and counted
    cover true "descriptor queue full at a packet end";
    if !isundefined(p.bank) then
      free_line(l, p.bank);
    endif;
  else
    if p.kind = GOOD | p.kind = CRCERR then
      links[l].lines[p.bank].phase := QUEUED;
    elsif !isundefined(p.bank) then
      free_line(l, p.bank);
      undefine p.bank;
    endif;
    if p.kind = GOOD then
      links[l].filter[p.stream][p.seq].valid := true;
      links[l].filter[p.stream][p.seq].crc := p.crc;
    endif;
    p.released := (VARIANT = 6 & kind = TRUNC);
    links[l].queue[links[l].count] := p;
    links[l].count := links[l].count + 1;
  endif;

  links[l].open := false;
  links[l].stopped := false;
  undefine links[l].current;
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

procedure enter(l: link_t; d: packet_t);
var chosen: boolean;
    slot: slot_t;
begin
  -- drop a copy and discard its line
  if copy_of(l, d) then
    assert good_original(l, d) "descriptor dropped as a copy without a good original";
    cover held_good(d.stream, d.seq, d.crc) "copy dropped against a waiting entry";
    cover !held_good(d.stream, d.seq, d.crc) "copy dropped against a history entry";
    assert !commands[l].valid "command channel busy";
    commands[l].valid := true;
    commands[l].discard := true;
    if isundefined(d.bank) then
      undefine commands[l].bank;
    else
      commands[l].bank := d.bank;
    endif;
    commands[l].stream := d.stream;
    commands[l].time := d.time;
    return;
  endif;

  -- take a free slot, else the oldest history entry
  chosen := false;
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
    cover chosen "history entry reused";
    if chosen then
      for e: slot_t do
        if window[e].state = HISTORY & e != slot then
          window[e].age := window[e].age - 1;
        endif;
      endfor;
    endif;
  endif;
  assert chosen "no slot for an accepted descriptor";
  undefine window[slot].age;

  window[slot].state := PENDING;
  window[slot].link := l;
  window[slot].stream := d.stream;
  window[slot].seq := d.seq;
  window[slot].crc := d.crc;
  window[slot].time := d.time;
  window[slot].kind := d.kind;
  if isundefined(d.bank) then
    undefine window[slot].bank;
  else
    window[slot].bank := d.bank;
  endif;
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

startstate "reset"
begin
  now := 0;
  started := 0;
  errors := 0;
  for l: link_t do
    started_now[l] := false;
    links[l].open := false;
    links[l].stopped := false;
    undefine links[l].current;
    links[l].count := 0;
    undefine links[l].queue;
    for b: bank_t do
      links[l].lines[b].phase := FREE;
      undefine links[l].lines[b].stream;
      undefine links[l].lines[b].time;
    endfor;
    for s: stream_t do
      for q: seq_t do
        links[l].filter[s][q].valid := false;
        undefine links[l].filter[s][q].crc;
      endfor;
    endfor;
    links[l].flight := false;
    undefine links[l].flying;
    commands[l].valid := false;
    commands[l].discard := false;
    undefine commands[l].bank;
    undefine commands[l].stream;
    undefine commands[l].time;
  endfor;
  for e: slot_t do
    window[e].state := EMPTY;
    undefine window[e].link;
    undefine window[e].stream;
    undefine window[e].seq;
    undefine window[e].crc;
    undefine window[e].time;
    undefine window[e].kind;
    undefine window[e].bank;
    undefine window[e].rank;
    undefine window[e].age;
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

-- start word: timestamp, bank from the pool or OVERFLOW
ruleset l: link_t; s: stream_t; q: seq_t; c: crc_t do
rule "start"
  !links[l].open
  & started < PACKETS
  & !started_now[l]
  & (!links[l].filter[s][q].valid | links[l].filter[s][q].crc = c)
==>
var found: boolean;
begin
  started := started + 1;
  links[l].open := true;
  links[l].stopped := false;
  started_now[l] := true;
  links[l].current.stream := s;
  links[l].current.seq := q;
  links[l].current.crc := c;
  links[l].current.time := now;
  links[l].current.released := false;
  found := false;
  for b: bank_t do
    if !found & links[l].lines[b].phase = FREE then
      found := true;
      links[l].lines[b].phase := WRITING;
      links[l].lines[b].stream := s;
      links[l].lines[b].time := now;
      links[l].current.bank := b;
      links[l].current.kind := GOOD;
    endif;
  endfor;
  if !found then
    links[l].current.kind := OVERFLOW;
  endif;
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

-- desc_ handshake: the window takes the oldest queued descriptor
ruleset l: link_t do
rule "accept"
  VARIANT != 9
  & links[l].count > 0
  & can_enter(l, links[l].queue[0])
==>
var d: packet_t;
begin
  d := links[l].queue[0];
  pop(l);
  enter(l, d);
  normalize();
end;
endruleset;

-- rejected timing: order_ moves on at the handshake, the entry is written later
ruleset l: link_t do
rule "handshake"
  VARIANT = 9 & links[l].count > 0 & !links[l].flight
==>
begin
  links[l].flying := links[l].queue[0];
  links[l].flight := true;
  pop(l);
end;
endruleset;

ruleset l: link_t do
rule "entry written"
  VARIANT = 9 & links[l].flight & can_enter(l, links[l].flying)
==>
begin
  enter(l, links[l].flying);
  links[l].flight := false;
  undefine links[l].flying;
  normalize();
end;
endruleset;

-- recorder ready: the oldest entry that may leave is sent
ruleset e: slot_t do
rule "send"
  next_to_send(e)
  & (descriptor_only(window[e].kind) | !commands[window[e].link].valid)
==>
var s: stream_t;
    q: seq_t;
    c: crc_t;
begin
  s := window[e].stream;
  q := window[e].seq;
  c := window[e].crc;

  assert !older_record_left(e)
    "records of one stream leave out of timestamp order";

  if window[e].kind = GOOD then
    assert !logged[s][q][c] | !STRICT_ONCE "packet logged twice in full";
    cover logged[s][q][c] "late copy logged again";
    logged[s][q][c] := true;
  elsif window[e].kind = MARKER then
    assert logged[s][q][c] | held_good(s, q, c) "marker of a packet that is not logged in full";
    cover held_good(s, q, c) "marker sent while its original waits";
  endif;

  if !descriptor_only(window[e].kind) then
    commands[window[e].link].valid := true;
    commands[window[e].link].discard := false;
    commands[window[e].link].bank := window[e].bank;
    commands[window[e].link].stream := s;
    commands[window[e].link].time := window[e].time;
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
    undefine window[e].rank;
    undefine window[e].time;
  else
    clear_entry(e);
  endif;
  normalize();
end;
endruleset;

-- partition takes a drain or discard command
ruleset l: link_t do
rule "command"
  commands[l].valid
==>
var found: boolean;
    line: bank_t;
begin
  found := false;
  if by_lane() then
    -- the lane head is its oldest queued line
    for b: bank_t do
      if links[l].lines[b].phase = QUEUED & links[l].lines[b].stream = commands[l].stream then
        if !found then
          line := b;
          found := true;
        elsif links[l].lines[b].time < links[l].lines[line].time then
          line := b;
        endif;
      endif;
    endfor;
    if !found then
      error "command finds no queued line in its lane";
    endif;
  else
    if isundefined(commands[l].bank) then
      error "command names no bank";
    endif;
    line := commands[l].bank;
    if links[l].lines[line].phase != QUEUED then
      error "command names a bank that holds no queued line";
    endif;
  endif;

  if commands[l].discard then
    assert links[l].lines[line].time = commands[l].time "discard removes the line of another packet";
  else
    assert links[l].lines[line].time = commands[l].time "line sent under the descriptor of another packet";
  endif;

  free_line(l, line);
  commands[l].valid := false;
  commands[l].discard := false;
  undefine commands[l].bank;
  undefine commands[l].stream;
  undefine commands[l].time;
  normalize();
end;
endruleset;

-- everything sent and drained
rule "idle"
  (forall l: link_t do
     !links[l].open & links[l].count = 0
     & !links[l].flight & !commands[l].valid
   endforall)
  & (forall e: slot_t do window[e].state != PENDING endforall)
==>
begin
end;

cover "window full of waiting entries"
  forall e: slot_t do window[e].state = PENDING endforall;

cover "entry held back by another link"
  exists e: slot_t do window[e].state = PENDING & !eligible(e) endexists;

invariant "no line leaks when idle"
  ((forall l: link_t do
      !links[l].open & links[l].count = 0
      & !links[l].flight & !commands[l].valid
    endforall)
   & (forall e: slot_t do window[e].state != PENDING endforall))
  ->
  (forall l: link_t do forall b: bank_t do links[l].lines[b].phase = FREE endforall endforall);
