// Logger front end top-level testbench
`timescale 1ps/1ps

module plf_tb;
  import plf_ref_pkg::*;
  import plf_score_pkg::*;

  localparam int     CORE_RESET_CYCLES = 8;
  localparam int     LINK_RESET_CYCLES = 4;
  localparam longint CORE_START_PS = 3000;
  localparam longint SETTLE_PS = 48 * 10_000 + 80_000;
  localparam longint CROSSING_MARGIN_PS = 250_000;
  localparam int     READY_MARGIN_CYCLES = 64;
  localparam int     REG_TIMEOUT_CYCLES = 200;
  localparam int     LINE = 2048;
  localparam int     WAKE_WINDOW_CYCLES = 12;
  localparam int     REGIONS = LINKS + 1;
  localparam int     TOP_REGION = LINKS;
  localparam logic [31:0] ID_VALUE = 32'h504C_4601;
  localparam logic [47:0] TIME_CARRY_40 = 48'h0100_0000_0000;
  localparam int     CARRY_START_CYCLES = 1024;
  localparam int     CARRY_LEAD_CYCLES = 80;

  // top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_IDLE = 12'h002;
  localparam logic [11:0] REG_GATES = 12'h003;
  localparam logic [11:0] REG_RECORDS = 12'h010;
  localparam logic [11:0] REG_COPIES = 12'h011;

  // link registers
  localparam logic [7:0] LINK_CTRL = 8'h00;
  localparam logic [7:0] LINK_TIMEOUT = 8'h01;
  localparam logic [7:0] LINK_HDR_ERRORS = 8'h02;
  localparam logic [7:0] LINK_CRC_ERRORS = 8'h03;
  localparam logic [7:0] LINK_DROPPED = 8'h04;

  typedef enum int {READY_ALWAYS, READY_ONE_IN_16, READY_RANDOM, READY_STALL} ready_mode_t;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [15:0] data;
    int          packet;
    logic        first;
    logic        last;
  } drive_entry_t;

  // ports
  logic              core_clk;
  logic              core_rst_n;
  logic [LINKS-1:0]  lnk_clk;
  logic [LINKS-1:0]  lnk_rst_n;
  logic [15:0]       lnk_data [LINKS];
  logic [LINKS-1:0]  lnk_valid;
  logic [LINKS-1:0]  lnk_sop;
  logic [LINKS-1:0]  lnk_eop;
  logic [63:0]       rec_data;
  logic              rec_valid;
  logic              rec_first;
  logic              rec_last;
  logic              rec_ready;
  logic [47:0]       time_base;
  logic              reg_req;
  logic              reg_write;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              scan_en;
  logic [20:0]       scan_in;
  logic [20:0]       scan_out;

  plf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_clk0   (lnk_clk[0]),
    .lnk_rst_n0 (lnk_rst_n[0]),
    .lnk0_data  (lnk_data[0]),
    .lnk0_valid (lnk_valid[0]),
    .lnk0_sop   (lnk_sop[0]),
    .lnk0_eop   (lnk_eop[0]),
    .lnk_clk1   (lnk_clk[1]),
    .lnk_rst_n1 (lnk_rst_n[1]),
    .lnk1_data  (lnk_data[1]),
    .lnk1_valid (lnk_valid[1]),
    .lnk1_sop   (lnk_sop[1]),
    .lnk1_eop   (lnk_eop[1]),
    .lnk_clk2   (lnk_clk[2]),
    .lnk_rst_n2 (lnk_rst_n[2]),
    .lnk2_data  (lnk_data[2]),
    .lnk2_valid (lnk_valid[2]),
    .lnk2_sop   (lnk_sop[2]),
    .lnk2_eop   (lnk_eop[2]),
    .lnk_clk3   (lnk_clk[3]),
    .lnk_rst_n3 (lnk_rst_n[3]),
    .lnk3_data  (lnk_data[3]),
    .lnk3_valid (lnk_valid[3]),
    .lnk3_sop   (lnk_sop[3]),
    .lnk3_eop   (lnk_eop[3]),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_first  (rec_first),
    .rec_last   (rec_last),
    .rec_ready  (rec_ready),
    .time_base  (time_base),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench state
  plf_ref         model;
  plf_scoreboard  scoreboard;
  plf_packet      packets[$];
  drive_entry_t   link_queue[LINKS][$];
  int             driven_packet[LINKS];
  int             last_started[LINKS];
  bit             driven_first[LINKS];
  bit             driven_last[LINKS];
  int             reset_left[LINKS];
  bit             reset_on[LINKS];
  bit             keep_driving[LINKS];
  bit             flush_on_reset[LINKS];
  bit             capture_on[LINKS];
  longint         settle_until_ps[LINKS];
  longint         link_edges[LINKS];
  logic [15:0]    seq_next[LINKS][8];
  int             core_reset_left;
  bit             core_reset_on;
  longint         core_settle_until_ps;
  longint         core_edges;
  longint         core_period_ps;
  logic [47:0]    time_base_start;
  logic [63:0]    rng;
  logic [63:0]    ready_rng;
  ready_mode_t    ready_mode;
  int             ready_percent;
  bit             ready_check;
  int             idle_between;
  int             idle_within;
  logic [63:0]    partial[$];
  int             partial_length;
  bit             hold_pending;
  logic [66:0]    held_word;
  bit             reg_busy;
  bit             reg_ack_last;
  bit             finished;
  bit             powered;
  string          test;
  int             seed;
  longint         run_start_edges;
  event           core_released;
  event           link_released[LINKS];

  // start words that cross while a stopped region wakes
  bit             asleep[LINKS];
  longint         wake_ps[LINKS];

  // idle output cycles inside each record, by packet
  int             inner_gaps;
  int             record_gaps[int];

  // gated region clocks, driven only where the clock probe is bound in
  // The probe counts only with +clock_probe as well: netlist runs fill the
  // bench's undriven variables with random values, region_probe_on too.
  logic [REGIONS-1:0] region_clk_probe;
  logic               region_probe_on;
  longint             region_edges[REGIONS];

  function automatic bit probe_bound();
    return region_probe_on === 1'b1 && $test$plusargs("clock_probe");
  endfunction

  // random numbers, repeatable in every simulator
  function automatic int unsigned random_int();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_int() % (32'(high - low + 1)));
  endfunction

  function automatic longint link_period(int link);
    return 10000 - 2 * link;
  endfunction

  function automatic longint period_from_plusargs();
    real period_ns;
    longint period;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    period = longint'(period_ns * 1000.0);
    return period - period % 2;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f us", $realtime / 1.0e6);
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("[%s] %s", now(), text);
  endfunction

  function automatic void error(string text);
    if (!finished)
      scoreboard.error(text);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    core_period_ps = period_from_plusargs();
    #(CORE_START_PS);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps / 2);
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : link_clock
    initial begin
      lnk_clk[link] = 1'b0;
      #(2300 + 1900 * link);
      forever begin
        lnk_clk[link] = 1'b1;
        #(link_period(link) / 2);
        lnk_clk[link] = 1'b0;
        #(link_period(link) / 2);
      end
    end
  end

  // Count the region clocks' edges
  for (genvar region = 0; region < REGIONS; region++) begin : region_clock_count
    always @(posedge region_clk_probe[region])
      region_edges[region]++;
  end

  // time base, reset and recorder ready
  always @(posedge core_clk) begin
    time_base <= time_base + 48'd1;
    core_edges++;
    if (core_reset_left > 0) begin
      if (!core_reset_on)
        begin_core_reset();
      core_reset_left--;
    end else if (core_reset_on) begin
      core_reset_on = 0;
      core_rst_n <= 1'b1;
      core_settle_until_ps = $time + SETTLE_PS;
      -> core_released;
    end
    case (ready_mode)
      READY_ALWAYS: rec_ready <= 1'b1;
      READY_ONE_IN_16: rec_ready <= (core_edges % 16) != 15;
      READY_RANDOM: begin
        ready_rng = ready_rng ^ (ready_rng << 13);
        ready_rng = ready_rng ^ (ready_rng >> 7);
        ready_rng = ready_rng ^ (ready_rng << 17);
        rec_ready <= (ready_rng[31:0] % 100) < 32'(ready_percent);
      end
      default: rec_ready <= 1'b0;
    endcase
  end

  function automatic void begin_core_reset();
    core_reset_on = 1;
    core_rst_n <= 1'b0;
    if (powered) begin
      note("core reset asserted");
      scoreboard.core_reset();
    end
    partial.delete();
    hold_pending = 0;
  endfunction

  // Assert the core reset now, between edges, for at least cycles edges
  function automatic void assert_core_reset(int cycles);
    core_reset_left = cycles;
    begin_core_reset();
  endfunction

  // link drivers
  for (genvar link = 0; link < LINKS; link++) begin : link_driver
    always @(posedge lnk_clk[link]) begin
      drive_entry_t entry;
      link_edges[link]++;

      // the word driven at the last edge is sampled at this one
      if (driven_packet[link] >= 0) begin
        if (packets[driven_packet[link]].words_sampled < HEADER_WORDS)
          packets[driven_packet[link]].header_ps[packets[driven_packet[link]].words_sampled] = $time;
        packets[driven_packet[link]].words_sampled++;
        if (driven_first[link])
          packet_sampled(packets[driven_packet[link]]);
        if (driven_last[link])
          packets[driven_packet[link]].end_ps = $time;
      end
      driven_packet[link] = -1;
      driven_first[link] = 0;
      driven_last[link] = 0;

      // link reset of a requested length
      if (reset_left[link] > 0) begin
        if (!reset_on[link])
          begin_link_reset(link);
        reset_left[link]--;
      end else if (reset_on[link]) begin
        reset_on[link] = 0;
        lnk_rst_n[link] <= 1'b1;
        settle_until_ps[link] = $time + SETTLE_PS;
        -> link_released[link];
      end

      // next word
      if ((reset_on[link] && !keep_driving[link]) || link_queue[link].size() == 0) begin
        lnk_valid[link] <= 1'b0;
        lnk_sop[link] <= 1'b0;
        lnk_eop[link] <= 1'b0;
      end else begin
        entry = link_queue[link].pop_front();
        if (entry.first)
          packet_starts(packets[entry.packet]);
        lnk_data[link] <= entry.data;
        lnk_valid[link] <= entry.valid;
        lnk_sop[link] <= entry.sop;
        lnk_eop[link] <= entry.eop;
        driven_packet[link] = entry.packet;
        driven_first[link] = entry.first;
        driven_last[link] = entry.last;
      end
    end
  end

  // Predict a packet as its start word goes out, so that the model sees the link's order
  function automatic void packet_starts(plf_packet packet);
    plf_expect prediction;
    if (reset_on[packet.link] || !capture_on[packet.link])
      packet.forbidden = 1;
    else if ($time < settle_until_ps[packet.link] || core_reset_on || $time < core_settle_until_ps)
      packet.may_lose = 1;
    last_started[packet.link] = packet.id;
    prediction = model.predict(packet);
    scoreboard.add(prediction);
  endfunction

  function automatic void packet_sampled(plf_packet packet);
    packet.sample_ps = $time;
    if (asleep[packet.link]) begin
      asleep[packet.link] = 0;
      wake_ps[packet.link] = $time;
    end
    if (wake_ps[packet.link] >= 0 && $time > wake_ps[packet.link] && $time <= wake_ps[packet.link] + WAKE_WINDOW_CYCLES * core_period_ps)
      packet.wake_ps = wake_ps[packet.link];
    if (packet.prediction != null)
      scoreboard.sampled(packet.prediction);
  endfunction

  function automatic void begin_link_reset(int link);
    int open;
    reset_on[link] = 1;
    lnk_rst_n[link] <= 1'b0;
    note($sformatf("link %0d reset asserted", link));

    // cut the packet on the wire, or every queued word
    if (flush_on_reset[link]) begin
      link_queue[link].delete();
    end else if (!keep_driving[link]) begin
      open = -1;
      if (link_queue[link].size() > 0 && !link_queue[link][0].first)
        open = link_queue[link][0].packet;
      while (link_queue[link].size() > 0 && !link_queue[link][0].first && (link_queue[link][0].packet == open || open < 0))
        void'(link_queue[link].pop_front());
    end
    scoreboard.link_reset(link, $time, CROSSING_MARGIN_PS);
  endfunction

  function automatic void assert_link_reset(int link, int cycles);
    reset_left[link] = cycles;
    begin_link_reset(link);
  endfunction

  // recorder side
  always @(posedge core_clk) begin
    logic [66:0] word;
    word = {rec_first, rec_last, rec_valid, rec_data};
    if (powered && !finished) begin
      if (core_reset_on) begin
        if ({rec_valid, rec_first, rec_last} !== 3'b000 && core_edges > 2)
          error($sformatf("rec_valid, rec_first and rec_last are %b during core reset, not all low",
                          {rec_valid, rec_first, rec_last}));
        if (reg_ack !== 1'b0)
          error("reg_ack is not low during core reset");
        if (reg_rdata !== 32'h0)
          error($sformatf("reg_rdata is %h during core reset", reg_rdata));
      end else begin
        if ($isunknown(rec_valid) || $isunknown(reg_ack))
          error("rec_valid or reg_ack is unknown after reset");
        if (partial.size() > 0 && rec_valid !== 1'b1 && rec_ready === 1'b1)
          inner_gaps++;

        // hold while not ready
        if (hold_pending && (rec_valid !== 1'b1 || word !== held_word))
          error($sformatf("record word changed while rec_ready was low (%h, then %h)", held_word, word));
        hold_pending = rec_valid === 1'b1 && rec_ready !== 1'b1;
        held_word = word;

        // idle cycles while a record was ready
        if (ready_check && rec_ready === 1'b1 && rec_valid !== 1'b1 &&
            scoreboard.ready_count($time, READY_MARGIN_CYCLES * core_period_ps) > 0) begin
          if (partial.size() == 0) begin
            if (idle_between < 4)
              note($sformatf("idle output cycle between records while %0d records were ready, the oldest %s",
                             scoreboard.ready_count($time, READY_MARGIN_CYCLES * core_period_ps), scoreboard.by_start[0].packet.describe()));
            idle_between++;
          end else begin
            if (idle_within == 0)
              note($sformatf("first idle output cycle inside a record (word %0d of %0d) while it was ready", partial.size(), partial_length));
            idle_within++;
          end
        end

        if (rec_valid === 1'b1 && rec_ready === 1'b1)
          take_word();

        // register port rules
        if (reg_ack === 1'b1) begin
          if (!reg_busy)
            error("reg_ack without a request");
          if (reg_ack_last)
            error("reg_ack high for more than one cycle");
        end else if (reg_rdata !== 32'h0) begin
          error($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
        end
      end
    end
    reg_ack_last = reg_ack === 1'b1;
  end

  function automatic void take_word();
    logic [7:0] status;
    if (rec_first === 1'b1 && partial.size() > 0) begin
      error($sformatf("rec_first after %0d words of a record of %0d", partial.size(), partial_length));
      partial.delete();
    end
    if (rec_first !== 1'b1 && partial.size() == 0) begin
      error($sformatf("record word %h without rec_first", rec_data));
      return;
    end
    if (rec_first === 1'b1)
      inner_gaps = 0;
    partial.push_back(rec_data);
    if (partial.size() == 2) begin
      status = partial[1][43:36];
      if ((status & DESCRIPTOR_ONLY) != 0)
        partial_length = 2;
      else
        partial_length = 2 + (int'(partial[1][55:44]) + 3) / 4;
    end
    if (partial.size() < 2) begin
      if (rec_last === 1'b1)
        error("rec_last on descriptor word 0");
      return;
    end
    if (rec_last === 1'b1 && partial.size() != partial_length)
      error($sformatf("rec_last on word %0d of a record of %0d", partial.size(), partial_length));
    if (rec_last !== 1'b1 && partial.size() == partial_length)
      error($sformatf("no rec_last on the last word (%0d) of a record", partial_length));
    if (rec_last === 1'b1) begin
      scoreboard.last_match = null;
      scoreboard.check(partial, $time);
      if (scoreboard.last_match != null)
        record_gaps[scoreboard.last_match.packet.id] = inner_gaps;
      partial.delete();
    end
  endfunction

  // register port
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge core_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    repeat (2) @(posedge core_clk);
    reg_req <= 1'b1;
    reg_busy = 1;
    waited = 0;
    read_data = 32'h0;
    forever begin
      @(posedge core_clk);
      if (reg_ack === 1'b1 && waited > 0) begin
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        error($sformatf("no reg_ack for %s of address %03h", write ? "a write" : "a read", address));
        break;
      end
    end
    reg_req <= 1'b0;
    @(posedge core_clk);
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("register %03h (%s) reads %h, expected %h under mask %h", address, what, data, value, mask));
  endtask

  function automatic logic [11:0] link_reg(int link, logic [7:0] address);
    return 12'(12'h100 * (link + 1)) + 12'(address);
  endfunction

  // traffic helpers
  function automatic plf_packet add_packet(plf_packet packet);
    packet.id = packets.size();
    packets.push_back(packet);
    return packet;
  endfunction

  function automatic plf_packet make(int link, int stream, int length, fault_t fault = FAULT_NONE, int cut_at = 0);
    plf_packet packet = new();
    packet.link = link;
    packet.stream = 3'(stream);
    packet.seq = seq_next[link][stream];
    seq_next[link][stream] = seq_next[link][stream] + 16'd1;
    packet.length = 12'(length);
    packet.seed = random_int();
    packet.fault = fault;
    packet.cut_at = cut_at;
    packet.build();
    return add_packet(packet);
  endfunction

  function automatic plf_packet retransmit(plf_packet original, int link);
    plf_packet packet = original.clone();
    packet.link = link;
    return add_packet(packet);
  endfunction

  // Queue the words of a packet from index first up to, but not including, last
  function automatic void send_words(plf_packet packet, int first, int last);
    drive_entry_t entry;
    for (int i = first; i < last; i++) begin
      entry.valid = packet.words[i].valid;
      entry.sop = packet.words[i].sop;
      entry.eop = packet.words[i].eop;
      entry.data = packet.words[i].data;
      entry.packet = packet.id;
      entry.first = (i == 0);
      entry.last = (i == packet.words.size() - 1);
      link_queue[packet.link].push_back(entry);
    end
  endfunction

  function automatic void send(plf_packet packet);
    send_words(packet, 0, packet.words.size());
  endfunction

  // Apply the line banks' rules to packets of one link that arrive while
  // nothing of that link leaves the window. The first WINDOW_SHARE + 2
  // descriptors reach the window, the landing register and the head register,
  // so only those are read back and give back the slot of a record without
  // payload. Every later one waits in the address queue.
  function automatic void predict_held(plf_packet held[$], int handed_before);
    plf_pool pool = new();
    placement_t slots[$];
    int queued = 0;
    foreach (held[n]) begin
      placement_t slot = pool.place(held[n].slot_payload());
      pool.end_write(slot, !held[n].framing_bad());
      slots.push_back(slot);
      if (!slot.lost && handed_before + n >= WINDOW_SHARE + 2)
        queued++;
      if (slot.lost || queued > ADDRESS_QUEUE) begin
        if (!slot.lost)
          queued--;
        expect_lost(held[n]);
      end else if (slot.overflow) begin
        expect_overflow(held[n]);
      end
      if (!slot.lost && handed_before + n < WINDOW_SHARE + 2 && (slot.overflow || held[n].slot_payload() == 0 || held[n].logged_as_header()))
        pool.let_go(slot.bank);
    end
  endfunction

  function automatic void expect_overflow(plf_packet packet);
    plf_expect prediction = packet.prediction;
    logic [7:0] status = prediction.status[0] | 8'h10;
    logic [7:0] care = prediction.care[0];
    prediction.drop(OUT_FULL);
    prediction.drop(OUT_OVERFLOW);
    prediction.add(OUT_OVERFLOW, status, care, 1, packet.crc);
    model.resolve(prediction, OUT_OVERFLOW, status[CRC_ERR]);
  endfunction

  // A packet that no bank or queue entry takes gets no record
  function automatic void expect_lost(plf_packet packet);
    packet.prediction.optional = 1;
    packet.prediction.drop(OUT_FULL);
    packet.prediction.drop(OUT_OVERFLOW);
    model.lose(packet.prediction);
    packet.may_lose = 1;
  endfunction

  function automatic void require_lost(plf_packet chosen[$], string what);
    foreach (chosen[n])
      if (chosen[n].prediction.optional && chosen[n].prediction.kinds.size() == 0 && chosen[n].prediction.matched > 0)
        error($sformatf("%s: %s was logged, but no bank or queue entry was left for it", what, chosen[n].describe()));
  endfunction

  // Send only the first words of a packet, which keeps its own fault
  function automatic plf_packet send_cut(int link, int stream, int length, fault_t fault, int count);
    plf_packet packet = make(link, stream, length, fault);
    while (packet.words.size() > count)
      void'(packet.words.pop_back());
    send(packet);
    return packet;
  endfunction

  function automatic plf_packet send_new(int link, int stream, int length, fault_t fault = FAULT_NONE, int cut_at = 0);
    plf_packet packet = make(link, stream, length, fault, cut_at);
    send(packet);
    return packet;
  endfunction

  function automatic void idle(int link, int cycles);
    drive_entry_t entry;
    entry = '0;
    entry.packet = -1;
    for (int i = 0; i < cycles; i++)
      link_queue[link].push_back(entry);
  endfunction

  // Send valid words with no start word
  function automatic void stray(int link, int count);
    drive_entry_t entry;
    entry = '0;
    entry.packet = -1;
    entry.valid = 1'b1;
    for (int i = 0; i < count; i++) begin
      entry.data = 16'(16'hA500 + i);
      link_queue[link].push_back(entry);
    end
  endfunction

  function automatic bit link_busy(int link);
    return link_queue[link].size() > 0 || driven_packet[link] >= 0;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_links_quiet();
    while (link_busy(0) || link_busy(1) || link_busy(2) || link_busy(3))
      @(posedge core_clk);
    wait_core(2);
  endtask

  task automatic wait_link_quiet(int link);
    while (link_busy(link))
      @(posedge core_clk);
    wait_core(2);
  endtask

  task automatic wait_link_edges(int link, int count);
    longint target = link_edges[link] + count;
    while (link_edges[link] < target)
      @(posedge core_clk);
  endtask

  // Wait until every required record has arrived
  task automatic drain(int limit_us = 60);
    longint start_ps;
    wait_links_quiet();
    start_ps = $time;
    while (scoreboard.outstanding() > 0 || partial.size() > 0) begin
      if ($time - start_ps > longint'(limit_us) * 1_000_000) begin
        error($sformatf("drain: %0d records still outstanding after %0d us", scoreboard.outstanding(), limit_us));
        break;
      end
      wait_core(16);
    end
    wait_core(200);
  endtask

  function automatic void require_trunc(plf_packet packet);
    if (packet.prediction == null)
      return;
    packet.prediction.optional = 0;
    packet.prediction.drop(OUT_FULL);
    packet.prediction.drop(OUT_REPLAY);
    packet.prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);
  endfunction

  function automatic int copies_dropped_now();
    int count = 0;
    foreach (scoreboard.group_logged[group])
      if (scoreboard.group_logged[group] > 0)
        count += scoreboard.group_size[group] - scoreboard.group_logged[group];
    return count;
  endfunction

  // Delivered input rate of the links, in Gbit/s
  function automatic real delivered_gbps();
    real total = 0.0;
    for (int link = 0; link < LINKS; link++)
      if (scoreboard.first_sample_ps[link] >= 0 && scoreboard.last_end_ps[link] > scoreboard.first_sample_ps[link])
        total += 16.0 * real'(scoreboard.delivered_words[link]) /
                 real'(scoreboard.last_end_ps[link] - scoreboard.first_sample_ps[link] + link_period(link)) * 1000.0;
    return total;
  endfunction

  // Print how a group of packets fared, as FIGURE lines under a prefix
  // A copy that the window dropped counts as neither logged nor lost.
  function automatic void outcome_figures(string prefix, plf_packet chosen[$]);
    int full = 0;
    int descriptor_only = 0;
    int lost = 0;
    foreach (chosen[n]) begin
      plf_expect prediction = chosen[n].prediction;
      if (prediction != null && prediction.matched > 0) begin
        if (prediction.outcome == OUT_FULL)
          full++;
        else
          descriptor_only++;
      end else if (chosen[n].group == 0 || !scoreboard.group_logged.exists(chosen[n].group) ||
                   scoreboard.group_logged[chosen[n].group] == 0) begin
        lost++;
      end
    end
    $display("FIGURE %s_sent %0d", prefix, chosen.size());
    $display("FIGURE %s_full %0d", prefix, full);
    $display("FIGURE %s_descriptor_only %0d", prefix, descriptor_only);
    $display("FIGURE %s_lost %0d", prefix, lost);
  endfunction

  task automatic wait_gates_closed();
    logic [31:0] gates;
    int tries = 0;
    wait_core(64);
    reg_read(REG_GATES, gates);
    while (gates[3:0] != 4'h0 && tries < 20) begin
      wait_core(64);
      reg_read(REG_GATES, gates);
      tries++;
    end
    if (gates[3:0] != 4'h0)
      error($sformatf("partition gates still open while idle (GATES %h)", gates));
    wait_core(40);
  endtask

  // run: sustained full rate, four streams interleaved on every link
  task automatic run_workload();
    int lines;
    int stagger;
    longint start_ps;
    longint end_ps;
    real gbps;
    if (!$value$plusargs("lines=%d", lines))
      lines = 4;
    note($sformatf("workload: %0d lines of %0d pixels per link, four streams interleaved, links staggered", lines, LINE));
    stagger = (LINE + 6) / LINKS;
    for (int link = 0; link < LINKS; link++) begin
      idle(link, link * stagger);
      for (int line = 0; line < lines; line++)
        void'(send_new(link, (line + link) % STREAMS, LINE));
    end
    start_ps = $time + (LINKS - 1) * stagger * 10000;
    for (int line = 1; line <= lines; line++) begin
      wait_link_edges(0, LINE + 6);
      note($sformatf("workload: line %0d of %0d sent, %0d records so far", line, lines, scoreboard.records));
    end
    end_ps = $time;
    drain();
    gbps = delivered_gbps();
    note($sformatf("workload: %0d records, %0d record words, %0.3f Gbit/s delivered from the links",
                   scoreboard.records, scoreboard.record_words, gbps));
    $display("FIGURE workload_start_ns %0d", start_ps / 1000);
    $display("FIGURE workload_end_ns %0d", end_ps / 1000);
    $display("FIGURE link_gbps %0.3f", gbps);
    if (gbps < 6.4)
      error($sformatf("delivered link throughput %0.3f Gbit/s is below 6.4", gbps));
  endtask

  // run: one stream per link, lines in phase, recorder ready 15 cycles in 16
  task automatic run_phase();
    int lines;
    if (!$value$plusargs("lines=%d", lines))
      lines = 3;
    note($sformatf("phase: %0d lines of %0d pixels, one stream per link, all links in phase, rec_ready low 1 cycle in 16", lines, LINE));
    ready_mode = READY_ONE_IN_16;
    for (int link = 0; link < LINKS; link++)
      for (int line = 0; line < lines; line++)
        void'(send_new(link, link, LINE));
    for (int line = 1; line <= lines; line++) begin
      wait_link_edges(3, LINE + 6);
      note($sformatf("phase: line %0d of %0d sent, %0d records so far", line, lines, scoreboard.records));
    end
    drain();
    ready_mode = READY_ALWAYS;
    note($sformatf("phase: %0d records, %0.3f Gbit/s delivered", scoreboard.records, delivered_gbps()));
  endtask

  // run: 25-pixel packets at full rate, and short packets behind long lines
  task automatic run_short();
    int burst;
    logic [31:0] data;
    plf_packet shorts[$];
    plf_packet at_edge[$];
    if (!$value$plusargs("burst=%d", burst))
      burst = 48;
    note($sformatf("short: %0d packets of 25 pixels per link at full rate, recorder stalled for 48 cycles once", burst));
    ready_check = 1;
    idle_between = 0;
    idle_within = 0;
    for (int n = 0; n < burst; n++)
      for (int link = 0; link < LINKS; link++)
        void'(send_new(link, (n + link) % STREAMS, 25));
    wait_core(600);
    ready_mode = READY_STALL;
    wait_core(48);
    ready_mode = READY_ALWAYS;
    wait_links_quiet();
    note($sformatf("short: burst sent, %0d records so far", scoreboard.records));
    drain();

    // Records of one link follow each other, so its drain commands queue up
    note("short: each link in turn sends 10 packets of 4 to 8 words with the recorder stalled");
    for (int link = 0; link < LINKS; link++) begin
      ready_mode = READY_STALL;
      for (int n = 0; n < 10; n++)
        void'(send_new(link, n % STREAMS, 17 + 4 * (n % 4)));
      wait_link_quiet(link);
      wait_core(100);
      ready_mode = READY_ALWAYS;
      drain();
    end
    ready_check = 0;
    note($sformatf("short: idle output cycles while a record was ready: %0d between records, %0d within records",
                   idle_between, idle_within));
    if (idle_between > 0)
      error($sformatf("%0d idle output cycles between records while a record was ready", idle_between));

    // DR-11: short packets on link 0 behind long lines on links 1 to 3
    note("short: links 1 to 3 send 2048-pixel lines, link 0 sends 25-pixel packets back to back");
    short_burst(0, (LINE + 6) / 31 + 2, 0, shorts);
    drain();
    outcome_figures("short_review", shorts);
    foreach (shorts[i])
      if (shorts[i].prediction.matched == 0 || shorts[i].prediction.outcome != OUT_FULL)
        error($sformatf("short: %s of the DR-11 burst was not logged in full", shorts[i].describe()));

    // The burst at the edge that the plan derives, younger than the lines,
    // and one packet more, which finds the address queue full
    note($sformatf("short: the same behind younger lines, %0d packets at the edge and one more", LINK_HOLDS));
    clear_link_counters(0);
    shorts.delete();
    short_burst(40, LINK_HOLDS + 1, 1, shorts);
    drain();
    at_edge.delete();
    for (int i = 0; i < LINK_HOLDS; i++)
      at_edge.push_back(shorts[i]);
    outcome_figures("short_edge", at_edge);
    foreach (at_edge[i])
      if (at_edge[i].prediction.matched == 0 || at_edge[i].prediction.outcome != OUT_FULL)
        error($sformatf("short: %s of the burst at the edge was not logged in full", at_edge[i].describe()));
    if (shorts[LINK_HOLDS].prediction.matched != 0)
      error($sformatf("short: %s, beyond the edge, was logged although all %0d addresses were queued", shorts[LINK_HOLDS].describe(), ADDRESS_QUEUE));
    reg_read(link_reg(0, 8'h10), data);
    if (data != 32'(LINK_HOLDS + 1))
      error($sformatf("link 0 PACKETS_0 reads %0d after the edge burst, expected %0d", data, LINK_HOLDS + 1));
    reg_read(link_reg(0, 8'h13), data);
    if (data != 32'h1)
      error($sformatf("link 0 CUT_0 reads %0d after the edge burst, expected 1", data));

    run_readback();
    run_cut_run();
  endtask

  // 4-word packets cut short after their header come every 5 cycles, faster
  // than one hand-over in 6, so the address queue fills after about 1,920
  // cycles and later ones may get no record. Then two long headers cut
  // short 5 cycles apart, whose descriptors go to their own payload banks.
  task automatic run_cut_run();
    int count = 640;
    int sure = 200;
    int logged = 0;
    logic [31:0] data;
    plf_packet cuts[$];
    plf_packet held[$];
    plf_packet blocker;
    plf_packet tail;
    note($sformatf("short: %0d packets of 4 words cut short after the header, back to back on link 0", count));
    clear_link_counters(0);
    for (int n = 0; n < count; n++) begin
      plf_packet packet = make(0, 1, 20, FAULT_CUT_BY_SOP, HEADER_WORDS);
      packet.may_lose = n >= sure;
      send(packet);
      cuts.push_back(packet);
    end
    // Let the queue drain, 6 cycles a descriptor, before a packet that must be logged
    idle(0, 400);
    tail = send_new(0, 2, 8);
    drain();
    if (tail.prediction.matched == 0)
      error("short: the packet after the cut run has no record");
    foreach (cuts[n])
      if (cuts[n].prediction.matched > 0)
        logged++;
    note($sformatf("short: %0d of %0d cut packets have a record, %0d found the address queue full", logged, count, count - logged));
    $display("FIGURE short_cut_run_lost %0d", count - logged);
    if (logged == count)
      error("short: the run of cut packets never filled the address queue");
    reg_read(link_reg(0, 8'h14), data);
    if (data != 32'(count))
      error($sformatf("link 0 PACKETS_1 reads %0d after the cut run, expected %0d", data, count));
    reg_read(link_reg(0, 8'h17), data);
    if (data != 32'(count))
      error($sformatf("link 0 CUT_1 reads %0d after the cut run, expected %0d", data, count));

    // Each long header takes a free bank for its payload alone and, as a
    // record without payload, keeps its descriptor in words 0 and 1 of that
    // bank until it is read back. Link 1 holds a packet open, so both wait
    // in the queue behind 15 header errors. Lines of 200 pixels fill banks
    // 2 and 3, and the last two take slots beside the first long header's
    // descriptor in bank 0.
    note("short: two 2048-pixel headers cut short 5 cycles apart, queued while later lines fill the banks");
    clear_link_counters(0);
    held.delete();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    for (int n = 0; n < WINDOW_SHARE + 2; n++) begin
      void'(send_new(0, 1, 8, FAULT_HEADER_CRC));
      idle(0, 30);
    end
    idle(0, 60);
    held.push_back(send_new(0, 2, LINE, FAULT_CUT_BY_SOP, HEADER_WORDS));
    held.push_back(send_new(0, 2, LINE, FAULT_CUT_BY_SOP, HEADER_WORDS));
    idle(0, 30);
    for (int n = 0; n < 12; n++) begin
      held.push_back(send_new(0, 0, 200));
      idle(0, 30);
    end
    wait_link_quiet(0);
    predict_held(held, WINDOW_SHARE + 2);
    wait_core(100);
    send_words(blocker, 10, blocker.words.size());
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    foreach (held[n])
      if (held[n].prediction.matched == 0)
        error($sformatf("short: %s has no record", held[n].describe()));
    reg_read(link_reg(0, 8'h10 + 4 * 2), data);
    if (data != 32'h2)
      error($sformatf("link 0 PACKETS_2 reads %0d after the cut long headers, expected 2", data));
    void'(send_new(0, 2, LINE));
    drain();
  endtask

  // Lines on links 1 to 3, and 25-pixel packets on link 0 that start lead link cycles later
  task automatic short_burst(int lead, int count, bit last_lost, ref plf_packet shorts[$]);
    for (int link = 1; link < LINKS; link++)
      void'(send_new(link, link, LINE));
    idle(0, lead);
    for (int n = 0; n < count; n++)
      shorts.push_back(send_new(0, 0, 25));
    if (last_lost) begin
      while (shorts[count - 1].prediction == null)
        @(posedge core_clk);
      expect_lost(shorts[count - 1]);
    end
  endtask

  task automatic clear_link_counters(int link);
    for (int address = 8'h10; address < 8'h24; address++)
      reg_write_word(link_reg(link, 8'(address)), 0);
  endtask

  // A head descriptor that lies in the bank of a long record being drained.
  // Link 1 holds a packet open with the timeout off, so link 0 fills its
  // share of the window, its landing and head registers, and its late
  // packet waits in the queue. The long record is link 0's oldest, and
  // sending it frees the share, which hands over the head and leaves the
  // late packet to be read back from the drained bank.
  task automatic run_readback();
    plf_packet blocker;
    plf_packet long_record;
    plf_packet late;
    plf_packet held[$];
    note("short: a descriptor read back from the bank of a long record under drain");
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 30);
    long_record = send_new(0, 0, 1200);
    held.push_back(long_record);
    idle(0, 30);
    for (int n = 0; n < WINDOW_SHARE + 1; n++) begin
      held.push_back(send_new(0, 1 + n % 3, 100));
      idle(0, 30);
    end
    late = send_new(0, 0, 800);
    held.push_back(late);
    wait_link_quiet(0);
    predict_held(held, 0);
    wait_core(200);
    send_words(blocker, 10, blocker.words.size());
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    if (!record_gaps.exists(long_record.id))
      error("short: the long record of the read-back case was not logged");
    else if (record_gaps[long_record.id] != 2)
      error($sformatf("short: %0d idle cycles inside the long record, where the forced read-back takes exactly 2", record_gaps[long_record.id]));
    else
      $display("FIGURE short_readback_gaps %0d", record_gaps[long_record.id]);
    if (late.prediction.matched == 0 || late.prediction.outcome != OUT_FULL)
      error($sformatf("short: %s, read back from the drained bank, was not logged in full", late.describe()));
  endtask

  // run: retransmissions against the replay filter and the window
  task automatic run_replay();
    plf_packet blocker;
    plf_packet first;
    plf_packet second;
    plf_packet victim;
    plf_packet old_packet;
    plf_packet recent;
    plf_packet damaged;
    plf_packet again;

    // a retransmission while the original waits in the window
    note("replay: retransmission while the original waits in the window");
    void'(send_new(0, 0, 1024));
    idle(1, 40);
    first = send_new(1, 2, 25);
    send(retransmit(first, 1));
    second = send_new(1, 2, 25);
    drain();

    // a retransmission while the original is held as history
    note("replay: retransmission of a sent record held as history");
    send(retransmit(second, 1));
    drain();

    // the filter remembers 64 sequence numbers
    note("replay: 70 newer packets, then retransmissions from inside and outside the last 64");
    old_packet = send_new(1, 2, 4);
    for (int n = 0; n < 70; n++) begin
      plf_packet packet = send_new(1, 2, 4);
      if (n == 40)
        recent = packet;
    end
    drain();
    send(retransmit(old_packet, 1));
    send(retransmit(recent, 1));
    drain();

    // retransmit right behind packets of 0 to 2 pixels, and again after the CRC is stored
    note("replay: on every link, retransmissions right behind short packets and after the CRC is stored");
    for (int link = 0; link < LINKS; link++) begin
      for (int length = 0; length < 3; length++) begin
        plf_packet short_packet = send_new(link, (link + length) % STREAMS, length);
        send(retransmit(short_packet, link));
      end
    end
    drain();

    // Repeat behind closed gates, so that both packets wait in the FIFO and
    // the decoder reads them at the core rate
    note("replay: on every link, short packets and their retransmissions read back to back from the FIFO");
    for (int length = 0; length < 9; length++) begin
      wait_gates_closed();
      for (int link = 0; link < LINKS; link++) begin
        plf_packet short_packet = send_new(link, (link + length + 1) % STREAMS, length);
        send(retransmit(short_packet, link));
      end
      drain();
    end
    for (int link = 0; link < LINKS; link++) begin
      plf_packet stored[STREAMS];
      for (int stream = 0; stream < STREAMS; stream++) begin
        stored[stream] = send_new(link, stream, 12 + stream);
        idle(link, 20);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        send(retransmit(stored[stream], link));
        idle(link, 20);
      end
    end
    drain();

    // Cut packets and markers give their space back, so later packets of every lane still find space
    note("replay: on every link and stream, cut packets and markers, then packets that need bank space");
    for (int link = 0; link < LINKS; link++)
      for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
        plf_packet original;
        for (int n = 0; n < 5; n++)
          void'(send_new(link, stream, 20, FAULT_EOP_EARLY, 12));
        original = send_new(link, stream, 20);
        if (stream < STREAMS)
          for (int n = 0; n < 5; n++) begin
            idle(link, 10);
            send(retransmit(original, link));
          end
        void'(send_new(link, stream, 20));
        void'(send_new(link, stream, 24));
      end
    drain();

    // a damaged packet and its good retransmission
    note("replay: CRC error and its good retransmission");
    damaged = make(2, 1, 100, FAULT_PAYLOAD_CRC);
    send(damaged);
    again = add_packet(damaged.clone());
    again.fault = FAULT_NONE;
    again.build();
    send(again);
    drain();

    // a line cut short by overflow, then sent again
    // Link 0 holds a packet open with the timeout off, so link 3's lines
    // stay in its banks: four lines of 102 words take a bank each, and the
    // victim of 427 words fits in none of them.
    note("replay: a line cut short by overflow and its retransmission (review case)");
    reg_write_word(link_reg(0, LINK_TIMEOUT), 0);
    blocker = make(0, 3, 64);
    send_words(blocker, 0, 10);
    idle(3, 30);
    for (int n = 0; n < BANKS; n++) begin
      void'(send_new(3, 1, 400));
      idle(3, 30);
    end
    victim = make(3, 1, 1700);
    victim.may_overflow = 1;
    send(victim);
    wait_link_quiet(3);
    wait_core(60);
    send_words(blocker, 10, blocker.words.size());
    drain();
    reg_write_word(link_reg(0, LINK_TIMEOUT), 4096);
    if (victim.prediction.outcome == OUT_OVERFLOW) begin
      note("replay: the line was cut by overflow, its retransmission must be logged in full");
      again = retransmit(victim, 3);
      send(again);
      drain();
      if (again.prediction.outcome != OUT_FULL)
        error("the retransmission of a line cut short by overflow was not logged in full");
    end else begin
      error($sformatf("the pool did not overflow as its rules require (%s logged as %s)", victim.describe(), outcome_name(victim.prediction.outcome)));
      send(retransmit(victim, 3));
      drain();
    end
    note($sformatf("replay: %0d markers logged", scoreboard.count_of.exists(OUT_REPLAY) ? scoreboard.count_of[OUT_REPLAY] : 0));
  endtask

  // run: one stream on two links, arrival order alternating
  task automatic run_alternate();
    int count;
    int total;
    logic [31:0] copies;
    logic [31:0] records;
    if (!$value$plusargs("count=%d", count))
      count = 16;
    note($sformatf("alternate: stream 2 on links 1 and 3, %0d packets of 128 pixels, arrival order flips each packet", count));
    reg_write_word(REG_COPIES, 0);
    for (int n = 0; n < count; n++) begin
      plf_packet packet = make(1, 2, 128);
      plf_packet twin = retransmit(packet, 3);
      int lead = random_range(3, 12);
      packet.group = n + 1;
      twin.group = n + 1;
      if (n % 2 == 0) begin
        send(packet);
        idle(1, 40);
        idle(3, lead);
        send(twin);
        idle(3, 40 - lead);
      end else begin
        idle(1, lead);
        send(packet);
        idle(1, 40 - lead);
        send(twin);
        idle(3, 40);
      end
      void'(send_new(0, 0, 64));
      void'(send_new(2, 1, 64));
      idle(0, 70);
      idle(2, 70);
    end

    // copies of packets without pixels
    note("alternate: four packets without pixels, each on two links at once");
    for (int n = 0; n < 4; n++) begin
      int left = n % 2;
      plf_packet packet = make(left, 3, 0);
      plf_packet twin = retransmit(packet, left + 2);
      packet.group = count + n + 1;
      twin.group = count + n + 1;
      send(packet);
      send(twin);
      idle(left, 20);
      idle(left + 2, 20);
    end
    count += 4;
    drain();

    // Start words on links 0 and 1 in the same link cycle often cross at the
    // same core edge. Link 0 hands over a descriptor just before, so its
    // credit has just come back, and records of one stream with equal
    // timestamps must leave in link order.
    note("alternate: 24 pairs of stream 1 on links 0 and 1 with equal timestamps, link 0's credit just returned");
    wait_links_quiet();
    for (int n = 0; n < 24; n++) begin
      void'(send_new(0, 3, 0));
      idle(1, 6);
      void'(send_new(0, 1, 4 * (n % 3)));
      void'(send_new(1, 1, 4 * (n % 3)));
      idle(0, 20 + n % 5);
      idle(1, 26 + n % 5);
    end
    drain();
    note($sformatf("alternate: %0d records, %0d copies dropped", scoreboard.records, copies_dropped_now()));
    if (copies_dropped_now() != count)
      error($sformatf("%0d copies dropped, expected %0d", copies_dropped_now(), count));
    reg_read(REG_COPIES, copies);
    if (copies != 32'(count))
      error($sformatf("COPIES reads %0d, expected %0d", copies, count));

    // every packet logged by a partition is a record or a dropped copy
    reg_read(REG_RECORDS, records);
    if (records != 32'(scoreboard.records))
      error($sformatf("RECORDS reads %0d, expected %0d", records, scoreboard.records));
    sum_packets(total);
    note($sformatf("alternate: PACKETS over all partitions %0d, RECORDS %0d, COPIES %0d", total, records, copies));
    if (total != int'(records) + int'(copies))
      error($sformatf("PACKETS over all partitions is %0d, RECORDS plus COPIES is %0d", total, records + copies));
  endtask

  // run: order behind a long line with the window full, and a link that stops
  task automatic run_order();
    plf_packet long_line;
    plf_packet stopped;
    plf_packet stopped_header;
    plf_packet stops[$];
    plf_packet shorts[$];
    plf_packet held_line;
    plf_packet filling_line;
    int timeout_cycles;
    int overflows;
    int lost;
    int logged;
    logic [31:0] data;
    note("order: long line on link 0, 24 short lines of the same stream on link 1, recorder stalled");
    ready_mode = READY_STALL;
    long_line = send_new(0, 0, 1200);
    idle(1, 30);
    for (int n = 0; n < 24; n++) begin
      plf_packet packet = make(1, 0, 8);
      send(packet);
      shorts.push_back(packet);
      idle(1, 2);
    end
    wait_links_quiet();

    // Derive each short line's outcome while the recorder is still stalled.
    // No record of link 1 may leave before the long line, so the formatter
    // sends no command to partition 1, and the line banks, the window's
    // share and the address queue alone decide.
    predict_held(shorts, 0);
    overflows = 0;
    lost = 0;
    foreach (shorts[n])
      if (shorts[n].prediction.kinds.size() == 0)
        lost++;
      else if (!shorts[n].prediction.allows(OUT_FULL))
        overflows++;
    note($sformatf("order: of %0d short lines, %0d must be cut by overflow and %0d get no record", shorts.size(), overflows, lost));
    wait_core(400);
    note("order: recorder released");
    ready_mode = READY_ALWAYS;
    drain();
    require_lost(shorts, "order");

    // a packet without a record still counts as an OVERFLOW record would
    reg_read(link_reg(1, 8'h10), data);
    if (data != 32'(shorts.size()))
      error($sformatf("link 1 PACKETS_0 reads %0d, expected %0d", data, shorts.size()));
    reg_read(link_reg(1, 8'h13), data);
    if (data != 32'(overflows + lost))
      error($sformatf("link 1 CUT_0 reads %0d, expected %0d", data, overflows + lost));
    logged = 0;
    foreach (shorts[n])
      if (shorts[n].prediction.matched > 0 && shorts[n].prediction.outcome == OUT_FULL)
        logged++;
    note($sformatf("order: %0d of %0d short lines logged in full (Design review, DR-16)", logged, shorts.size()));
    outcome_figures("order_short", shorts);
    if (logged != shorts.size() - overflows - lost)
      error($sformatf("%0d of %0d short lines logged in full, expected %0d", logged, shorts.size(), shorts.size() - overflows - lost));

    // Let a send name the bank that a later line is still filling. Link 1's
    // short lines take a bank each, the last one stays open, and a long line
    // follows into it. The line on link 0 holds their records back until
    // that long line is well under way, so the send of the last short line
    // must wait for the write to end.
    // The same follows with the links' roles swapped, so that partition 0's
    // write hold and bank choice are exercised as well.
    for (int pair = 0; pair < 2; pair++) begin
      int holder = (pair == 0) ? 0 : 1;
      int filler = (pair == 0) ? 1 : 0;
      note($sformatf("order: a send names the open bank of link %0d while its next line is written there", filler));
      void'(send_new(holder, 1, 400));
      idle(filler, 30);
      for (int n = 0; n < BANKS; n++) begin
        held_line = send_new(filler, 1, 8);
        idle(filler, 30);
      end
      filling_line = send_new(filler, 1, 1000);
      while (filling_line.sample_ps < 0)
        @(posedge core_clk);
      held_line.prediction.earliest_ps = filling_line.sample_ps + (filling_line.words.size() - 8) * link_period(filler);
      drain();
      if (held_line.prediction.matched == 0 || held_line.prediction.outcome != OUT_FULL)
        error($sformatf("%s, sharing its bank with a line still written, was not logged in full", held_line.describe()));
    end

    // Let two sends name bank 0 of link 0 while its next line is written there.
    // Link 1 holds a packet open with the timeout off, so nothing of link 0
    // leaves. Three short lines take banks 0 to 2 and a line of 2,040 pixels
    // fills bank 3, which leaves the pool full with bank 3 open. The next
    // short line fits neither the open bank nor a free one and goes to the
    // lowest bank with room, bank 0, which stays open for the long line
    // behind it. Both records of bank 0 must then wait for the long line's
    // write, and the first of them holds back the rest of the stream.
    note("order: a full pool of link 0 opens bank 0 again, and its sends wait for the line written there");
    begin
      plf_packet hold_back;
      plf_packet first_line;
      reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
      hold_back = make(1, 0, 64);
      send_words(hold_back, 0, 10);
      idle(0, 20);
      for (int n = 0; n < BANKS; n++) begin
        plf_packet line = send_new(0, 1, (n == BANKS - 1) ? 2040 : 8);
        if (n == 0)
          first_line = line;
        idle(0, 30);
      end
      held_line = send_new(0, 1, 8);
      idle(0, 30);
      filling_line = send_new(0, 1, 1000);
      while (filling_line.sample_ps < 0)
        @(posedge core_clk);
      wait_core(20);
      send_words(hold_back, 10, hold_back.words.size());
      first_line.prediction.earliest_ps = filling_line.sample_ps + (filling_line.words.size() - 8) * link_period(0);
      held_line.prediction.earliest_ps = first_line.prediction.earliest_ps;
      drain();
      if (first_line.prediction.matched == 0 || held_line.prediction.matched == 0)
        error("order: a line of bank 0 has no record");
      reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    end

    // Link 0 fills its share of the window, its landing and head registers
    // with header errors while link 1 holds a packet open with the timeout
    // off. Its lines then wait in the address queue and fill the banks by
    // the placement rules alone: set-aside banks take slots again, lines
    // that find no room are OVERFLOW in two words, and the last packet finds
    // no two words and gets no record.
    note("order: link 0 fills its banks while the window holds its share and link 1's packet is open");
    begin
      int sizes[] = '{1600, 1600, 1600, 1600, 400, 100, 300, 100, 400, 2000, 4, 8, 20, 0, 12, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 0, 0};
      plf_packet hold_back;
      plf_packet lines[$];
      plf_pool pool = new();
      clear_link_counters(0);
      reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
      hold_back = make(1, 0, 64);
      send_words(hold_back, 0, 10);
      idle(0, 20);
      for (int n = 0; n < WINDOW_SHARE + 2; n++) begin
        void'(send_new(0, n % 2, 8, FAULT_HEADER_CRC));
        idle(0, 30);
      end
      idle(0, 60);
      foreach (sizes[n]) begin
        lines.push_back(send_new(0, 2, sizes[n]));
        idle(0, 30);
      end
      wait_link_quiet(0);
      predict_held(lines, WINDOW_SHARE + 2);
      overflows = 0;
      lost = 0;
      foreach (lines[n])
        if (lines[n].prediction.kinds.size() == 0)
          lost++;
        else if (!lines[n].prediction.allows(OUT_FULL))
          overflows++;
      note($sformatf("order: of %0d lines, the rules give %0d OVERFLOW and %0d without a record", lines.size(), overflows, lost));
      if (overflows == 0 || lost == 0)
        error("order: the line sizes no longer reach OVERFLOW and loss under the placement rules");
      wait_core(100);
      send_words(hold_back, 10, hold_back.words.size());
      drain();
      require_lost(lines, "order");
      reg_read(link_reg(0, 8'h10 + 4 * 2), data);
      if (data != 32'(lines.size()))
        error($sformatf("link 0 PACKETS_2 reads %0d, expected %0d", data, lines.size()));
      reg_read(link_reg(0, 8'h13 + 4 * 2), data);
      if (data != 32'(overflows + lost))
        error($sformatf("link 0 CUT_2 reads %0d, expected %0d", data, overflows + lost));
      outcome_figures("order_pool", lines);
      reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    end

    // Link 0's second packet is older than link 1's short ones but ends
    // after them, so its descriptor waits in the landing register while the
    // window is full of link 1's entries and the recorder stalls. Link 1's
    // younger records of the same stream must not leave ahead of it.
    note("order: link 0's descriptor in its landing register while link 1 fills the window, recorder stalled");
    ready_mode = READY_STALL;
    for (int n = 0; n < 3; n++)
      void'(send_new(1, 2, 800));
    wait_link_quiet(1);
    void'(send_new(0, 2, 8));
    void'(send_new(0, 2, 300));
    idle(1, 40);
    for (int n = 0; n < WINDOW_SHARE + 2; n++)
      void'(send_new(1, 2, 8));
    wait_links_quiet();
    wait_core(300);
    ready_mode = READY_ALWAYS;
    drain();

    note("order: link 2 stops in mid-packet, the other links keep sending");
    timeout_cycles = 256;
    reg_write_word(link_reg(2, LINK_TIMEOUT), timeout_cycles);
    reg_expect(link_reg(2, LINK_TIMEOUT), 32'hFFFF, timeout_cycles, "TIMEOUT");
    for (int n = 0; n < 6; n++) begin
      void'(send_new(0, 1, 64));
      void'(send_new(3, 2, 64));
    end
    idle(2, 20);
    stopped = make(2, 1, 200, FAULT_STOP, 60);
    send(stopped);
    idle(2, 600);
    stopped_header = make(2, 1, 200, FAULT_STOP, 2);
    send(stopped_header);
    idle(2, 600);
    void'(send_cut(2, 1, 200, FAULT_HEADER_CRC, 9));
    idle(2, 600);
    for (int n = 0; n < 3; n++)
      void'(send_new(2, 1, 32));

    // bound each cut record by the timeout from its last word
    while (stopped.end_ps < 0)
      @(posedge core_clk);
    stopped.prediction.earliest_ps = stopped.end_ps + timeout_cycles * core_period_ps;
    stopped.prediction.latest_ps = stopped.end_ps + (timeout_cycles + 200) * core_period_ps;
    while (stopped_header.end_ps < 0)
      @(posedge core_clk);
    stopped_header.prediction.earliest_ps = stopped_header.end_ps + timeout_cycles * core_period_ps;
    stopped_header.prediction.latest_ps = stopped_header.end_ps + (timeout_cycles + 200) * core_period_ps;
    drain();
    if (stopped.prediction.matched == 0 || stopped_header.prediction.matched == 0)
      error("a packet cut by the timeout has no record");

    note("order: every link stops at once, before, at and after the end of its header");
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        reg_write_word(link_reg(link, LINK_TIMEOUT), timeout_cycles);
    for (int link = 0; link < LINKS; link++) begin
      int stop_after[LINKS] = '{3, 9, 4, 1};
      stops.push_back(make(link, (link + 1) % STREAMS, 100, FAULT_STOP, stop_after[link]));
      send(stops[link]);
      idle(link, 400);
      if (link == 1) begin
        void'(send_cut(link, 2, 100, FAULT_HEADER_CRC, 7));
        idle(link, 400);
      end
      void'(send_new(link, link, 16));
    end
    foreach (stops[link]) begin
      while (stops[link].end_ps < 0)
        @(posedge core_clk);
      stops[link].prediction.earliest_ps = stops[link].end_ps + timeout_cycles * core_period_ps;
      stops[link].prediction.latest_ps = stops[link].end_ps + (timeout_cycles + 200) * core_period_ps;
    end
    drain();
    foreach (stops[link])
      if (stops[link].prediction.matched == 0)
        error($sformatf("%s, cut by the timeout, has no record", stops[link].describe()));
    for (int link = 0; link < LINKS; link++)
      reg_write_word(link_reg(link, LINK_TIMEOUT), 4096);
    reg_expect(link_reg(2, LINK_TIMEOUT), 32'hFFFF, 4096, "TIMEOUT");
  endtask

  // run: link resets on an idle gated link, in mid-packet, and across the crossing
  task automatic run_link_reset();
    plf_packet line;
    plf_packet first;
    plf_packet last;
    plf_packet carry_burst[$];

    // Read start words late across a carry into bit 40 of the time base
    // The run starts its time base just before that carry, where the 32 bits
    // below the top byte of the high time part turn from all ones to all
    // zeros. A packet wakes link 0 first, and a run of single-word packets
    // then outpaces the decoder, so that start words written before the
    // carry are read after it and must keep their own times.
    note("link reset: link 0 sends single-word packets back to back while the time base carries into bit 40");
    while (time_base < TIME_CARRY_40 - 48'(CARRY_LEAD_CYCLES))
      @(posedge core_clk);
    void'(send_new(0, 0, 8));
    idle(0, 4);
    for (int n = 0; n < 24; n++) begin
      plf_packet packet = make(0, n % STREAMS, 16 + n, FAULT_EOP_EARLY, 1);
      packet.may_lose = 1;
      send(packet);
      carry_burst.push_back(packet);
    end
    idle(0, 40);
    last = send_new(0, 1, 24);
    drain();
    outcome_figures("link_reset_carry", carry_burst);

    // A start word that crossed in the last 32 cycles before the carry waits
    // behind others, so some such records must have been logged
    begin
      int near_carry = 0;
      foreach (carry_burst[n])
        if (carry_burst[n].prediction.matched > 0 &&
            model.stamp_of(carry_burst[n]) >= TIME_CARRY_40 - 48'd32 &&
            model.stamp_of(carry_burst[n]) < TIME_CARRY_40)
          near_carry++;
      $display("FIGURE link_reset_carry_near %0d", near_carry);
      if (near_carry == 0)
        error("link reset: no start word of the single-word packets crossed just before the carry into bit 40");
    end
    if (last.prediction.matched == 0 || last.prediction.outcome != OUT_FULL)
      error($sformatf("%s, after the time base carried into bit 40, was not logged in full", last.describe()));
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, 0, 16));
    drain();

    note("link reset: link 2 idle with its gate closed, reset at minimum length, then traffic");
    wait_gates_closed();
    assert_link_reset(2, LINK_RESET_CYCLES);
    @(link_released[2]);
    wait_core(80);
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, 1, 40));
    drain();

    note("link reset: link 1 reset in mid-packet, the others keep sending");
    line = send_new(1, 2, 1024);
    for (int link = 0; link < LINKS; link += 2)
      for (int n = 0; n < 8; n++)
        void'(send_new(link, 3, 100));
    wait_link_edges(1, 300);
    reset_left[1] = LINK_RESET_CYCLES;
    while (!reset_on[1])
      @(posedge core_clk);
    require_trunc(line);
    first = make(1, 2, 20);
    send(first);
    @(link_released[1]);
    wait_core(80);
    void'(send_new(1, 2, 20));
    drain();

    note("link reset: link 0 reset at each link cycle of a short packet's crossing");
    for (int offset = 0; offset < 22; offset++) begin
      plf_packet probe = send_new(0, 0, 8);
      wait_link_edges(0, offset + 1);
      reset_left[0] = LINK_RESET_CYCLES;
      @(link_released[0]);
      wait_core(64);
      void'(send_new(0, 0, 8));
      wait_link_quiet(0);
    end
    drain();

    // Single-word packets take the decoder several cycles each, so a run of
    // them at the link rate fills the crossing FIFO, and the words that meet
    // it full are dropped on the link side. A packet ahead of them wakes the
    // partition first, because start words that arrive while a stopped
    // region wakes take the time of the restart.
    note("link reset: link 3 sends 64 single-word packets back to back, which fill its crossing FIFO");
    void'(send_new(3, 0, 24));
    for (int n = 0; n < 64; n++) begin
      plf_packet packet = make(3, n % STREAMS, 16 + n, FAULT_EOP_EARLY, 1);
      packet.may_lose = 1;
      send(packet);
    end
    idle(3, 40);
    last = send_new(3, 1, 24);
    drain();
    if (last.prediction.matched == 0 || last.prediction.outcome != OUT_FULL)
      error($sformatf("%s, after the crossing FIFO was full, was not logged in full", last.describe()));

    // Start words written while a stopped region wakes take the wake stamp
    // (Design review, DR-19), so nothing may go ahead of them here.
    note("link reset: on each stopped link, single-word packets back to back with nothing ahead of them");
    for (int round = 0; round < 2; round++) begin
      wait_gates_closed();
      for (int link = 0; link < LINKS; link++) begin
        asleep[link] = 1;
        idle(link, 3 * link + round);
        for (int n = 0; n < 6; n++)
          void'(send_new(link, n % STREAMS, 20 + n, FAULT_EOP_EARLY, 1));
        void'(send_new(link, link, 12));
      end
      drain();
    end
  endtask

  // Release a core reset and request a register read in its first cycle
  task automatic core_reset_with_access(int cycles, logic [11:0] address, logic [31:0] value, bit random_start);
    logic [31:0] data;
    int waited;
    reg_write <= 1'b0;
    reg_addr <= address;
    if (random_start)
      #(random_range(1, 7999));
    assert_core_reset(cycles);
    @(core_released);
    reg_req <= 1'b1;
    reg_busy = 1;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (reg_ack === 1'b1 && waited > 0)
        break;
      waited++;
      if (waited > REG_TIMEOUT_CYCLES)
        break;
    end
    data = reg_rdata;
    reg_req <= 1'b0;
    @(posedge core_clk);
    reg_busy = 0;
    if (waited > REG_TIMEOUT_CYCLES)
      error("the register request in the first cycle after core reset was not served");
    else if (data !== value)
      error($sformatf("register %03h read %h in the first cycle after core reset, expected %h", address, data, value));
  endtask

  function automatic void background(int packets_per_link, int length);
    for (int link = 0; link < LINKS; link++)
      for (int n = 0; n < packets_per_link; n++) begin
        void'(send_new(link, random_range(0, STREAMS - 1), random_range(length / 2, length)));
        idle(link, random_range(0, 20));
      end
  endfunction

  // run: each reset alone in traffic, then all together
  task automatic run_resets();
    note("resets: core reset alone in traffic, register read in its first cycle");
    background(6, 300);
    wait_core(600);
    core_reset_with_access(CORE_RESET_CYCLES, REG_ID, ID_VALUE, 1);
    wait_core(80);
    background(2, 100);
    drain();

    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("resets: link %0d reset alone in traffic, a packet in its first cycle", link));
      background(3, 300);
      wait_core(400 + 40 * link);
      flush_on_reset[link] = 1;
      reset_left[link] = LINK_RESET_CYCLES;
      while (!reset_on[link])
        @(posedge core_clk);
      flush_on_reset[link] = 0;
      void'(send_new(link, 1, 30));
      @(link_released[link]);
      wait_core(80);
      void'(send_new(link, 2, 30));
      drain();
    end

    note("resets: a link that keeps sending through its reset");
    background(1, 100);
    reg_write_word(link_reg(3, LINK_DROPPED), 0);
    keep_driving[3] = 1;
    idle(3, 20);
    void'(send_new(3, 0, 200));
    wait_link_edges(3, 50);
    reset_left[3] = LINK_RESET_CYCLES + 2;
    void'(send_new(3, 1, 2));
    @(link_released[3]);
    keep_driving[3] = 0;
    wait_core(80);
    void'(send_new(3, 2, 12));
    drain();

    // The words after the flush belong to a packet that started before it, so
    // they must never reach the decoder, where they would count as dropped.
    reg_expect(link_reg(3, LINK_DROPPED), 32'hFFFF_FFFF, 32'h0, "link 3 DROPPED after words sent through its reset");

    for (int round = 0; round < 3; round++) begin
      note($sformatf("resets: all resets together from a random state, round %0d", round + 1));
      background(4, 400);
      wait_core(random_range(100, 900));
      #(random_range(1, 9000));
      for (int link = 0; link < LINKS; link++) begin
        flush_on_reset[link] = 1;
        assert_link_reset(link, LINK_RESET_CYCLES + ((round == 0) ? 0 : random_range(0, 3)));
        flush_on_reset[link] = 0;
      end
      assert_core_reset(CORE_RESET_CYCLES + ((round == 0) ? 0 : random_range(0, 3)));
      for (int link = 0; link < LINKS; link++)
        void'(send_new(link, 3, 10));
      @(core_released);
      wait_core(120);
      background(2, 200);
      drain();
    end
  endtask

  task automatic clear_counters();
    logic [31:0] ignored;
    reg_write_word(REG_RECORDS, 0);
    reg_write_word(REG_COPIES, 0);
    for (int link = 0; link < LINKS; link++) begin
      for (int address = 2; address <= 4; address++)
        reg_write_word(link_reg(link, 8'(address)), 0);
      for (int address = 8'h10; address < 8'h24; address++)
        reg_write_word(link_reg(link, 8'(address)), 0);
    end
  endtask

  // Compare a link's counters with the records it logged since they were cleared
  task automatic check_counters(int link);
    int header_errors = 0;
    int crc_errors = 0;
    for (int stream = 0; stream < 8; stream++) begin
      header_errors += scoreboard.tally[link][stream][4];
      crc_errors += scoreboard.tally[link][stream][5];
    end
    reg_expect(link_reg(link, LINK_HDR_ERRORS), 32'hFFFF_FFFF, header_errors, $sformatf("link %0d HDR_ERRORS", link));
    reg_expect(link_reg(link, LINK_CRC_ERRORS), 32'hFFFF_FFFF, crc_errors, $sformatf("link %0d CRC_ERRORS", link));

    // PACKETS_s counts every record of the stream that the header names, header errors included
    for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
      reg_expect(link_reg(link, 8'(8'h10 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][0], $sformatf("link %0d PACKETS_%0d", link, stream));
      reg_expect(link_reg(link, 8'(8'h11 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][1], $sformatf("link %0d GAPS_%0d", link, stream));
      reg_expect(link_reg(link, 8'(8'h12 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][2], $sformatf("link %0d REPLAYS_%0d", link, stream));
      reg_expect(link_reg(link, 8'(8'h13 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][3], $sformatf("link %0d CUT_%0d", link, stream));
    end
  endtask

  // Sum PACKETS_s over every partition, for the rule that it equals RECORDS plus COPIES
  task automatic sum_packets(output int total);
    logic [31:0] data;
    total = 0;
    for (int link = 0; link < LINKS; link++)
      for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
        reg_read(link_reg(link, 8'(8'h10 + 4 * stream)), data);
        total += int'(data);
      end
  endtask

  // run: gating, wake-up stamps, every register, errors and counters
  task automatic run_gating();
    logic [31:0] data;
    plf_packet packet;
    logic [11:0] unmapped_top[6] = '{12'h004, 12'h00F, 12'h012, 12'h0FF, 12'h500, 12'hFFF};
    logic [7:0]  unmapped_link[5] = '{8'h05, 8'h0F, 8'h24, 8'h80, 8'hFF};

    note("gating: every register at its reset value");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    reg_expect(REG_IDLE, 32'hFFFF_FFFF, 32'd16, "IDLE");
    reg_expect(REG_GATES, 32'hFFFF_FFE0, 32'h0, "GATES");
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'h0, "RECORDS");
    reg_expect(REG_COPIES, 32'hFFFF_FFFF, 32'h0, "COPIES");
    foreach (unmapped_top[i])
      reg_expect(unmapped_top[i], 32'hFFFF_FFFF, 32'h0, "unmapped");
    for (int link = 0; link < LINKS; link++) begin
      reg_expect(link_reg(link, LINK_CTRL), 32'hFFFF_FFFF, 32'h1, "link CTRL");
      reg_expect(link_reg(link, LINK_TIMEOUT), 32'hFFFF_FFFF, 32'd4096, "link TIMEOUT");
      for (int address = 2; address <= 4; address++)
        reg_expect(link_reg(link, 8'(address)), 32'hFFFF_FFFF, 32'h0, "link error counter");
      for (int address = 8'h10; address < 8'h24; address++)
        reg_expect(link_reg(link, 8'(address)), 32'hFFFF_FFFF, 32'h0, "link stream counter");
      foreach (unmapped_link[i])
        reg_expect(link_reg(link, unmapped_link[i]), 32'hFFFF_FFFF, 32'h0, "link unmapped");
    end

    note("gating: writable fields, read-only registers and unmapped writes");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write_word(REG_IDLE, 32'hFFFF_FFFF);
    reg_expect(REG_IDLE, 32'hFFFF_FFFF, 32'hFF, "IDLE");
    reg_write_word(REG_IDLE, 32'd4);
    reg_expect(REG_IDLE, 32'hFFFF_FFFF, 32'd4, "IDLE");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    wait_core(20);
    reg_expect(REG_GATES, 32'hFFFF_FFFF, 32'h1F, "GATES with gating off");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    reg_write_word(12'h004, 32'hFFFF_FFFF);
    reg_expect(12'h004, 32'hFFFF_FFFF, 32'h0, "unmapped after a write");
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'hABCD_1234);
      reg_expect(link_reg(link, LINK_TIMEOUT), 32'hFFFF_FFFF, 32'h1234, "link TIMEOUT");
      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'd4096);
      reg_write_word(link_reg(link, LINK_CTRL), 32'hFFFF_FFFE);
      reg_expect(link_reg(link, LINK_CTRL), 32'hFFFF_FFFF, 32'h0, "link CTRL");
      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
      reg_write_word(link_reg(link, 8'h05), 32'hFFFF_FFFF);
      reg_expect(link_reg(link, 8'h05), 32'hFFFF_FFFF, 32'h0, "link unmapped after a write");
    end

    note("gating: gates close when idle, and traffic wakes them with correct stamps");
    wait_gates_closed();
    for (int link = 0; link < LINKS; link++) begin
      void'(send_new(link, link, 16));
      drain();
      wait_gates_closed();
    end
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, 0, 300));
    wait_core(60);
    reg_read(REG_GATES, data);
    if (data[3:0] != 4'hF || !data[4])
      error($sformatf("GATES reads %h during traffic on every link", data));
    drain();

    note("gating: a register access opens a gate while a start word arrives (review case)");
    for (int offset = -12; offset <= 12; offset++) begin
      logic [31:0] control;
      wait_gates_closed();
      fork
        begin
          if (offset > 0)
            #(offset * 4000);
          reg_read(link_reg(2, LINK_CTRL), control);
        end
        begin
          if (offset < 0)
            #(-offset * 4000);
          void'(send_new(2, 3, 4));
        end
      join
      if (control !== 32'h1)
        error($sformatf("link 2 CTRL reads %h", control));
      drain();
    end

    // Descriptor-only records wait in the window while their link goes
    // quiet, so the credit for the last of them comes to a region with no
    // other work
    note("gating: header errors of link 1 wait behind a line on link 0, then link 1 goes quiet");
    void'(send_new(0, 0, LINE));
    idle(1, 40);
    for (int n = 0; n < WINDOW_SHARE + 1; n++)
      void'(send_new(1, 0, 8, FAULT_HEADER_CRC));
    wait_link_quiet(1);
    drain();
    for (int n = 0; n < 3; n++)
      void'(send_new(1, 0, 16));
    drain();

    // The flush of a stopped link takes a stamp that no later packet may use
    note("gating: link reset of link 2 with its gate closed, then packets from the end of the flush on");
    for (int round = 0; round < 2; round++) begin
      wait_gates_closed();
      assert_link_reset(2, LINK_RESET_CYCLES);
      @(link_released[2]);
      idle(2, 8 * round);
      for (int n = 0; n < 14; n++)
        void'(send_new(2, n % STREAMS, 0));
      void'(send_new(2, 1, 16));
      drain();
    end

    note("gating: gating disabled by register");
    reg_write_word(REG_CTRL, 32'h0);
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, 2, 64));
    drain();
    reg_expect(REG_GATES, 32'h1F, 32'h1F, "GATES with gating off");
    reg_write_word(REG_CTRL, 32'h1);

    note("gating: header errors, CRC errors, framing errors, sequence gaps, control packets and counters");
    clear_counters();
    scoreboard.clear_statistics();
    for (int link = 0; link < LINKS; link++) begin
      int first = link % STREAMS;
      int second = (link + 1) % STREAMS;
      int third = (link + 2) % STREAMS;
      int fourth = (link + 3) % STREAMS;

      // header, CRC-32 and framing errors after a complete header
      void'(send_new(link, first, 20, FAULT_HEADER_CRC));
      void'(send_new(link, second, 20, FAULT_PAYLOAD_CRC));
      void'(send_new(link, first, 20, FAULT_CUT_BY_SOP, 10));
      void'(send_new(link, first, 20));
      void'(send_new(link, 5 + link % 3, 20, FAULT_STREAM));
      void'(send_new(link, CONTROL_STREAM, 16));
      seq_next[link][third] = seq_next[link][third] + 16'd5;
      void'(send_new(link, third, 12));
      void'(send_new(link, third, 12));
      void'(send_new(link, third, 3000, FAULT_LENGTH));
      void'(send_new(link, fourth, 30, FAULT_EOP_MISSING));
      void'(send_new(link, fourth, 0));
      void'(send_new(link, fourth, 0, FAULT_PAYLOAD_CRC));
      void'(send_new(link, CONTROL_STREAM, 40));
      void'(send_new(link, CONTROL_STREAM, 32));
      void'(send_new(link, second, 30, FAULT_EOP_EARLY, 12));
      void'(send_new(link, second, 30));
      packet = send_new(link, fourth, 9);
      send(retransmit(packet, link));
      idle(link, 12);

      // cuts by sop and by eop on each header word, and eop on the first CRC word
      for (int cut_at = 1; cut_at <= HEADER_WORDS; cut_at++) begin
        void'(send_new(link, (cut_at == 2) ? CONTROL_STREAM : first, 20, FAULT_CUT_BY_SOP, cut_at));
        void'(send_new(link, (cut_at == 3) ? CONTROL_STREAM : second, 20, FAULT_EOP_EARLY, cut_at));
        idle(link, 12);
      end
      void'(send_new(link, third, 6, FAULT_EOP_EARLY, 11));

      // a bad header whose dropped words are cut by the next start word
      void'(send_cut(link, fourth, 20, FAULT_HEADER_CRC, 8));
      void'(send_new(link, fourth, 4));
    end
    drain();

    // End a lone start word with eop at once, long before the timeout
    note("gating: one-word packets on quiet links, each logged well before TIMEOUT");
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, (link + 1) % STREAMS, 20, FAULT_EOP_EARLY, 1));
    drain(4);

    // Packets of one to four words back to back put several start words in the FIFO at once
    note("gating: packets cut within their header, back to back on every link");
    for (int link = 0; link < LINKS; link++) begin
      packet = send_new(link, link, 9);
      send(retransmit(packet, link));
      for (int cut_at = 1; cut_at <= HEADER_WORDS; cut_at++) begin
        void'(send_new(link, (link + cut_at) % STREAMS, 20, FAULT_CUT_BY_SOP, cut_at));
        void'(send_new(link, CONTROL_STREAM, 20, FAULT_EOP_EARLY, cut_at));
      end
      void'(send_new(link, link, 4));
    end
    drain();
    note($sformatf("gating: %0d records, %0d records since the counters were cleared", scoreboard.records, scoreboard.records));
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, scoreboard.records, "RECORDS");
    for (int link = 0; link < LINKS; link++) begin
      check_counters(link);
      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, 32'h0, $sformatf("link %0d DROPPED after words dropped inside packets", link));
    end

    // clear one counter of each link, and every other must keep its value
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, 8'(8'h10 + 4 * (link % STREAMS))), 32'h0);
      scoreboard.tally[link][link % STREAMS][0] = 0;
      reg_write_word(link_reg(link, LINK_HDR_ERRORS), 32'h0);
      for (int stream = 0; stream < 8; stream++)
        scoreboard.tally[link][stream][4] = 0;
    end
    for (int link = 0; link < LINKS; link++)
      check_counters(link);

    note("gating: words outside packets are counted");
    for (int link = 0; link < LINKS; link++)
      reg_write_word(link_reg(link, LINK_DROPPED), 0);
    for (int link = 0; link < LINKS; link++) begin
      stray(link, link + 1);
      idle(link, 10);
      void'(send_new(link, 0, 4));
    end
    drain();
    for (int link = 0; link < LINKS; link++)
      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, link + 1, $sformatf("link %0d DROPPED", link));
    for (int link = 0; link < LINKS; link++)
      reg_write_word(link_reg(link, LINK_DROPPED), 0);

    note("gating: capture disabled on every link");
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h0);
      capture_on[link] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      void'(send_new(link, link, 16));
      void'(send_new(link, (link + 1) % STREAMS, 16, FAULT_EOP_EARLY, 1));
      stray(link, 2);
      void'(send_new(link, CONTROL_STREAM, 4));
    end
    wait_links_quiet();
    wait_core(100);
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
      capture_on[link] = 1;
    end
    wait_core(20);
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, link, 16));
    drain();
    for (int link = 0; link < LINKS; link++) begin
      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, 32'h0, $sformatf("link %0d DROPPED after capture was off", link));
      check_counters(link);
    end

    note("gating: counters clear on a write");
    reg_write_word(REG_RECORDS, 32'h0);
    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'h0, "RECORDS after a write");
    reg_write_word(link_reg(0, LINK_HDR_ERRORS), 32'h0);
    reg_expect(link_reg(0, LINK_HDR_ERRORS), 32'hFFFF_FFFF, 32'h0, "HDR_ERRORS after a write");
  endtask

  // Read GATES and compare every bit but the top's
  // Bit 4 is left out because the idle-power run holds the gate cells open,
  // and a read then leaves before the top's enable has risen, so it reads 0.
  task automatic expect_gates(logic [REGIONS-1:0] open, string when);
    logic [31:0] gates;
    reg_read(REG_GATES, gates);
    if ((gates & ~32'h10) !== 32'(open[LINKS-1:0]))
      error($sformatf("GATES reads %h %s, expected %h", gates, when, 32'(open)));
  endtask

  function automatic string region_name(int region);
    return (region == TOP_REGION) ? "the top" : $sformatf("partition %0d", region);
  endfunction

  // Compare the region clocks' edges since a snapshot with the regions that should run
  function automatic void expect_region_edges(longint since[REGIONS], logic [REGIONS-1:0] running, string when);
    string counts = "";
    if (!probe_bound())
      return;
    for (int region = 0; region < REGIONS; region++) begin
      longint edges = region_edges[region] - since[region];
      counts = {counts, $sformatf(" %0d", edges)};
      if (running[region] && edges == 0)
        error($sformatf("the clock of %s stood still %s", region_name(region), when));
      if (!running[region] && edges != 0)
        error($sformatf("the clock of %s had %0d edges %s, where its gate must be closed", region_name(region), edges, when));
    end
    note($sformatf("idle: region clock edges %s, partitions 0 to 3 and the top:%s", when, counts));
  endfunction

  // run: links quiet and gates closed, then each link wakes its partition alone
  task automatic run_idle();
    int window_us;
    longint start_ps;
    longint edges_before[REGIONS];
    plf_packet packet;
    if (!$value$plusargs("idle_us=%d", window_us))
      window_us = 4;
    if (probe_bound())
      note("idle: the clock probe is bound in, so the region clocks' edges are counted");
    else
      note("idle: no clock probe, so the gates are checked through GATES alone");
    note("idle: a packet on each link, then quiet links until every gate is closed");
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, link, 64));
    drain();
    wait_gates_closed();

    expect_gates(5'h10, "before the idle window");
    wait_core(200);
    start_ps = $time;
    edges_before = region_edges;
    $display("FIGURE idle_start_ns %0d", start_ps / 1000);
    note($sformatf("idle: window of %0d us", window_us));
    while ($time < start_ps + longint'(window_us) * 1_000_000) begin
      @(posedge core_clk);
      if (rec_valid === 1'b1)
        error("rec_valid during the idle window");
    end
    $display("FIGURE idle_end_ns %0d", $time / 1000);
    expect_region_edges(edges_before, 5'h00, "during the idle window");
    expect_gates(5'h10, "after the idle window");

    // Wake each partition alone while the others stay stopped
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("idle: one packet wakes link %0d", link));
      edges_before = region_edges;
      packet = send_new(link, link, 100);
      while (packet.sample_ps < 0)
        @(posedge core_clk);
      wait_core(24);
      expect_gates(5'(5'h10 | (5'h01 << link)), $sformatf("while a packet arrives on link %0d", link));
      drain();
      expect_region_edges(edges_before, 5'(5'h10 | (5'h01 << link)), $sformatf("while link %0d woke", link));
      expect_gates(5'h10, $sformatf("after the packet of link %0d", link));
    end
  endtask

  // run: random traffic, faults, stalls and register reads
  task automatic run_random();
    int rounds;
    logic [31:0] data;
    plf_packet last_video[LINKS];
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    note($sformatf("random: %0d rounds of mixed traffic, seed %0d", rounds, seed));
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < LINKS; link++)
        for (int n = 0; n < 4; n++) begin
          int chance = random_range(0, 99);
          int stream = random_range(0, STREAMS);
          int length = (stream == CONTROL_STREAM) ? random_range(0, 32) : random_range(0, (chance > 90) ? LINE : 300);
          plf_packet packet;
          fault_t fault = FAULT_NONE;
          int cut_at = 0;
          if (chance < 4) begin
            fault = FAULT_PAYLOAD_CRC;
          end else if (chance < 6) begin
            fault = FAULT_HEADER_CRC;
          end else if (chance < 8 && length > 4) begin
            fault = FAULT_EOP_EARLY;
            cut_at = random_range(5, length + 5);
          end
          if (chance >= 8 && chance < 10 && last_video[link] != null) begin
            packet = retransmit(last_video[link], link);
          end else begin
            if (chance >= 10 && chance < 12)
              seq_next[link][stream] = seq_next[link][stream] + 16'(random_range(2, 90));
            packet = make(link, stream, length, fault, cut_at);
            if (stream < STREAMS && fault == FAULT_NONE)
              last_video[link] = packet;
          end
          packet.may_overflow = 1;
          send(packet);
          idle(link, random_range(0, 30));
        end
      if (round % 3 == 1) begin
        ready_mode = READY_STALL;
        wait_core(random_range(50, 300));
        ready_mode = READY_RANDOM;
      end
      reg_read(link_reg(random_range(0, 3), 8'(8'h10 + 4 * random_range(0, 4))), data);
      wait_links_quiet();
      note($sformatf("random: round %0d of %0d, %0d records so far", round + 1, rounds, scoreboard.records));
    end
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // Check the packet builder against the interface's worked example
  function automatic void check_example();
    plf_packet packet = new();
    logic [15:0] sent[11] = '{16'h2005, 16'h1234, 16'h0000, 16'hF7E5, 16'h0101, 16'h0202, 16'h0303, 16'h0404, 16'h0505, 16'h7549, 16'hC8FE};
    logic [15:0] crc16;
    logic [31:0] crc32;
    logic [7:0]  last_byte = 8'h39;
    logic        last_byte_bit;
    packet.stream = 3'd1;
    packet.seq = 16'h1234;
    packet.length = 12'd5;
    for (int i = 1; i <= 5; i++)
      packet.given.push_back(16'(16'h0101 * i));
    packet.build();
    foreach (sent[i])
      if (packet.words[i].data !== sent[i])
        error($sformatf("packet builder: word %0d is %h, the interface's example has %h", i, packet.words[i].data, sent[i]));
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) begin
      crc16 = crc16_step(crc16, {8'(8'h31 + 2 * i), 8'(8'h32 + 2 * i)});
      crc32 = crc32_step(crc32, {8'(8'h31 + 2 * i), 8'(8'h32 + 2 * i)});
    end
    // "123456789" has an odd byte left, fed as the high byte of a last half step
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      last_byte_bit = last_byte[bit_index];
      crc16 = {crc16[14:0], 1'b0} ^ ((crc16[15] ^ last_byte_bit) ? 16'h1021 : 16'h0);
      crc32 = {crc32[30:0], 1'b0} ^ ((crc32[31] ^ last_byte_bit) ? 32'h04C1_1DB7 : 32'h0);
    end
    if (crc16 !== 16'h29B1 || ~crc32 !== 32'hFC89_1918)
      error($sformatf("CRC check values %h and %h, expected 29b1 and fc891918", crc16, ~crc32));
  endfunction

  // Bring every domain out of reset and let the flush handshakes finish
  task automatic power_on();
    core_rst_n <= 1'b0;
    lnk_rst_n <= '0;
    core_reset_on = 1;
    core_reset_left = CORE_RESET_CYCLES + 4;
    for (int link = 0; link < LINKS; link++) begin
      reset_on[link] = 1;
      reset_left[link] = LINK_RESET_CYCLES + link;
    end
    @(core_released);
    wait_core(4);
    powered = 1;
    while (reset_on[0] || reset_on[1] || reset_on[2] || reset_on[3])
      @(posedge core_clk);
    #(SETTLE_PS);
    note("out of reset");
  endtask

  task automatic finish_run();
    string counts;
    drain();
    scoreboard.finish();
    counts = "";
    foreach (scoreboard.count_of[kind])
      counts = {counts, $sformatf(" %s %0d", outcome_name(kind), scoreboard.count_of[kind])};
    note($sformatf("summary: %0d packets sent, %0d records checked (%s ), %0d with CRC_ERR, %0d with SEQ_GAP",
                   packets.size(), scoreboard.records, counts, scoreboard.crc_records, scoreboard.gap_records));
    note($sformatf("summary: packets that a reset, a full queue or a copy could remove: %0d logged, %0d without a record",
                   scoreboard.optional_logged, scoreboard.let_go + scoreboard.optional_left()));
    note($sformatf("summary: timestamp deviation in cycles, as deviation:count,%s; %0d records older than the one before (any stream)",
                   scoreboard.deviations(), scoreboard.global_inversions));
    outcome_figures("packets", packets);
    $display("FIGURE cycles %0d", core_edges - run_start_edges);
    finished = 1;
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, the first is printed above", test, scoreboard.errors);
      $error("testbench found %0d errors", scoreboard.errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 1500;
    #(longint'(limit_us) * 1_000_000);
    if (!finished) begin
      $display("ERROR [%s] watchdog: the run did not end within %0d us", now(), limit_us);
      finished = 1;
      $display("BENCH FAIL %s: watchdog after %0d us", test, limit_us);
      $error("watchdog");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Mix the run's name into the random numbers, so that every run sees its own time base
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    foreach (test[i])
      rng = (rng ^ 64'(test[i])) * 64'h0000_0100_0000_01B3;
    if (rng == 0)
      rng = 64'h1;
    ready_rng = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    void'(random_int());

    // idle ports
    // Start the time base at random upper bits, just before a 32-bit carry
    time_base_start = {16'(random_int()), 32'hFFFF_F000} + 48'(random_range(0, 65535));
    // The link reset run starts just before a carry into bit 40 instead
    if (test == "link_reset")
      time_base_start = TIME_CARRY_40 - 48'(CARRY_START_CYCLES) + 48'(time_base_start[7:0]);
    time_base = time_base_start;
    rec_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = '0;
    lnk_valid = '0;
    lnk_sop = '0;
    lnk_eop = '0;
    for (int link = 0; link < LINKS; link++) begin
      lnk_data[link] = 16'h0;
      driven_packet[link] = -1;
      last_started[link] = -1;
      driven_first[link] = 0;
      driven_last[link] = 0;
      reset_left[link] = 0;
      reset_on[link] = 0;
      keep_driving[link] = 0;
      flush_on_reset[link] = 0;
      capture_on[link] = 1;
      settle_until_ps[link] = 0;
      link_edges[link] = 0;
      asleep[link] = 0;
      wake_ps[link] = -1;
      for (int stream = 0; stream < 8; stream++)
        seq_next[link][stream] = 16'(random_range(0, 65535));
    end
    seq_next[0][0] = 16'hFFFD;
    core_reset_left = 0;
    core_reset_on = 0;
    core_settle_until_ps = 0;
    core_edges = 0;
    foreach (region_edges[region])
      region_edges[region] = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_check = 0;
    idle_between = 0;
    idle_within = 0;
    partial_length = 0;
    inner_gaps = 0;
    hold_pending = 0;
    held_word = '0;
    reg_busy = 0;
    reg_ack_last = 0;
    finished = 0;
    powered = 0;

    // reference model and its timing
    model = new();
    model.core_start_ps = CORE_START_PS;
    model.core_period_ps = period_from_plusargs();
    for (int link = 0; link < LINKS; link++)
      model.link_period_ps[link] = link_period(link);
    model.time_base_start = time_base_start;
    scoreboard = new(model);
    scoreboard.verbose = $test$plusargs("verbose");

    $display("[%s] plf_tb: run %s, seed %0d, core clock %0d ps, link clocks %0d to %0d ps",
             now(), test, seed, period_from_plusargs(), link_period(LINKS - 1), link_period(0));
    check_example();
    power_on();
    run_start_edges = core_edges;
    case (test)
      "workload": run_workload();
      "phase": run_phase();
      "short": run_short();
      "replay": run_replay();
      "alternate": run_alternate();
      "order": run_order();
      "link_reset": run_link_reset();
      "resets": run_resets();
      "gating": run_gating();
      "idle": run_idle();
      "random": run_random();
      default: error($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
