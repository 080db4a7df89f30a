-- Replay filter pipeline

const
  ADDRS: 2;
  CRCS: 2;
  PACKETS: 4;
  PUSH_MAX: 5;

  -- Rule set under check. 0 is the plan, the others repeat a rejected rule:
  -- 1 a pending write is not forwarded to a later read
  -- 2 a write requested while a read is in flight is not forwarded
  -- 3 the CRC is written for a packet that was not stored whole
  -- 4 a write requested in the cycle of the read is not forwarded
  VARIANT: 0;

type
  addr_t: scalarset(ADDRS);
  crc_t: scalarset(CRCS);
  phase_t: 0..5;
  packets_t: 0..PACKETS;
  wait_t: 0..PUSH_MAX-1;
  lane_index_t: 0..1;
  input_t: enum {IDLE, WORD, TIMEOUT, CUT};

  write_t: record
    valid: boolean;
    addr: addr_t;
    crc: crc_t;
  end;

  lane_t: record
    valid: boolean;
    count: wait_t;
    live: boolean;
    addr: addr_t;
    crc: crc_t;
    good: boolean;
    verdict: boolean;
  end;

var
  -- decoder
  started: packets_t;
  phase: phase_t;
  packet_addr: addr_t;
  packet_crc: crc_t;
  packet_hdr_bad: boolean;
  start_q: boolean;
  start_addr: addr_t;
  start_hdr_bad: boolean;
  end_q: boolean;
  end_good: boolean;
  end_crc: crc_t;

  -- filter
  memory: array [addr_t] of crc_t;
  valid: array [addr_t] of boolean;
  macro_q: crc_t;
  macro_busy: boolean;
  read_q: crc_t;
  read_live: boolean;
  read_addr: addr_t;
  forward: write_t;
  pending: write_t;

  -- lane, packets between the compare and the queue push
  lane: array [lane_index_t] of lane_t;

  -- sequential reference
  logged_valid: array [addr_t] of boolean;
  logged_crc: array [addr_t] of crc_t;


procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.crc;
end;

procedure clear_lane(var entry: lane_t);
begin
  entry.valid := false;
  entry.count := 0;
  entry.live := false;
  undefine entry.addr;
  undefine entry.crc;
  entry.good := false;
  entry.verdict := false;
end;

ruleset first: crc_t; second: crc_t do
startstate "reset"
var chosen: boolean;
begin
  started := 0;
  phase := 0;
  undefine packet_addr;
  undefine packet_crc;
  packet_hdr_bad := false;
  start_q := false;
  undefine start_addr;
  start_hdr_bad := false;
  end_q := false;
  end_good := false;
  undefine end_crc;

  -- SRAM content after power-up is arbitrary
  chosen := false;
  for a: addr_t do
    valid[a] := false;
    if chosen then
      memory[a] := second;
    else
      memory[a] := first;
      chosen := true;
    endif;
  endfor;
  undefine macro_q;
  macro_busy := false;
  undefine read_q;
  read_live := false;
  undefine read_addr;
  clear_write(forward);
  clear_write(pending);

  for i: lane_index_t do
    clear_lane(lane[i]);
  endfor;

  for a: addr_t do
    logged_valid[a] := false;
    undefine logged_crc[a];
  endfor;
end;
endruleset;


-- one core cycle; every register takes its next value at the edge
ruleset input: input_t; a: addr_t; c: crc_t; bad: boolean; whole: boolean; push: boolean do
rule "cycle"
  (input != WORD | phase != 0 | started < PACKETS)
  & (input != TIMEOUT | phase >= 4)
  & (input != CUT | (phase >= 4 & started < PACKETS))
==>
var
  next_start_q: boolean;
  next_end_q: boolean;
  next_macro_q: crc_t;
  next_macro_busy: boolean;
  next_read_q: crc_t;
  reading: boolean;
  port_busy: boolean;
  value: crc_t;
  replay: boolean;
  request: write_t;
  expected: boolean;
  head: lane_t;
  tail: lane_index_t;
begin
  next_start_q := false;
  next_end_q := false;
  next_macro_busy := false;
  undefine next_macro_q;
  clear_write(request);

  -- read at the sequence word
  reading := start_q & !start_hdr_bad;
  port_busy := reading;
  if start_q then
    read_live := !start_hdr_bad;
    if reading then
      read_addr := start_addr;
      next_macro_q := memory[start_addr];
      next_macro_busy := true;
      if VARIANT != 1 & pending.valid & pending.addr = start_addr then
        cover true "pending write forwarded to a read";
        forward := pending;
      else
        clear_write(forward);
      endif;
    else
      undefine read_addr;
      clear_write(forward);
    endif;
  endif;

  -- macro output into the flip-flop beside the macro
  if macro_busy then
    next_read_q := macro_q;
  elsif isundefined(read_q) then
    undefine next_read_q;
  else
    next_read_q := read_q;
  endif;

  -- queue push of the oldest packet in the lane, checked against the sequential model
  head := lane[0];
  if head.valid & (push | head.count = PUSH_MAX - 1) then
    if head.good then
      expected := logged_valid[head.addr] & logged_crc[head.addr] = head.crc;
    else
      expected := false;
    endif;
    assert head.verdict = expected "replay verdict differs from the sequential model";
    if head.good & !head.verdict & (whole | VARIANT = 3) then
      request.valid := true;
      request.addr := head.addr;
      request.crc := head.crc;
      if whole then
        logged_valid[head.addr] := true;
        logged_crc[head.addr] := head.crc;
      endif;
    endif;
    lane[0] := lane[1];
    clear_lane(lane[1]);
  endif;
  for i: lane_index_t do
    if lane[i].valid & lane[i].count < PUSH_MAX - 1 then
      lane[i].count := lane[i].count + 1;
    endif;
  endfor;

  -- compare at the end of the packet
  if end_q then
    replay := false;
    if end_good then
      assert read_live & !macro_busy & !start_q "compare before the stored CRC is read";
      if valid[read_addr] then
        if forward.valid then
          value := forward.crc;
        else
          value := read_q;
        endif;
        replay := value = end_crc;
        cover replay & forward.valid "replay found through forwarding";
        cover replay & !forward.valid "replay found in the SRAM";
      endif;
    endif;
    assert !lane[1].valid "lane holds more than two packets";
    if lane[0].valid then
      tail := 1;
    else
      tail := 0;
    endif;
    lane[tail].valid := true;
    lane[tail].count := 0;
    lane[tail].live := read_live;
    if read_live then
      lane[tail].addr := read_addr;
    endif;
    lane[tail].crc := end_crc;
    lane[tail].good := end_good;
    lane[tail].verdict := replay;
    read_live := false;
  endif;

  -- write port: a read has priority, the registered request waits
  if !port_busy & pending.valid then
    memory[pending.addr] := pending.crc;
    clear_write(pending);
  endif;
  cover port_busy & pending.valid "pending write held by a read";

  -- register a new request and forward it to a read in flight
  if request.valid then
    valid[request.addr] := true;
    if (read_live | reading) & read_addr = request.addr then
      cover reading "request in the cycle of the read";
      cover !reading "request between read and compare";
      if !(VARIANT = 2 & !reading) & !(VARIANT = 4 & reading) then
        forward := request;
      endif;
    endif;
    assert !pending.valid "second write while one is pending";
    pending := request;
  endif;

  -- decoder words
  switch input
  case WORD:
    if phase = 0 then
      started := started + 1;
      packet_addr := a;
      packet_crc := c;
      packet_hdr_bad := false;
      phase := 1;
    elsif phase = 3 then
      packet_hdr_bad := bad;
      next_start_q := true;
      start_addr := packet_addr;
      start_hdr_bad := bad;
      phase := 4;
    elsif phase = 5 then
      next_end_q := true;
      end_good := !packet_hdr_bad & !bad;
      end_crc := packet_crc;
      phase := 0;
      undefine packet_addr;
      undefine packet_crc;
      packet_hdr_bad := false;
    else
      phase := phase + 1;
    endif;
  case TIMEOUT, CUT:
    next_end_q := true;
    end_good := false;
    end_crc := packet_crc;
    phase := 0;
    undefine packet_addr;
    undefine packet_crc;
    packet_hdr_bad := false;
    if input = CUT then
      started := started + 1;
      packet_addr := a;
      packet_crc := c;
      phase := 1;
    endif;
  else
  endswitch;

  start_q := next_start_q;
  end_q := next_end_q;
  if !next_end_q & !end_q then
    end_good := false;
    undefine end_crc;
  endif;
  if !next_start_q & !read_live then
    undefine start_addr;
    start_hdr_bad := false;
  endif;
  if next_macro_busy then
    macro_q := next_macro_q;
  else
    undefine macro_q;
  endif;
  macro_busy := next_macro_busy;
  if isundefined(next_read_q) then
    undefine read_q;
  else
    read_q := next_read_q;
  endif;
  if !read_live & !next_macro_busy & !macro_busy then
    undefine read_q;
    clear_write(forward);
  endif;
  if !read_live & !reading then
    undefine read_addr;
  endif;
end;
endruleset;


invariant "valid bits follow the sequential model"
  VARIANT = 3 | forall a: addr_t do valid[a] = logged_valid[a] endforall;

invariant "SRAM or pending write holds the logged CRC"
  VARIANT = 3 | forall a: addr_t do
    logged_valid[a] ->
      (pending.valid & pending.addr = a & pending.crc = logged_crc[a])
      | (!(pending.valid & pending.addr = a) & memory[a] = logged_crc[a])
  endforall;
