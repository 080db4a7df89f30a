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
  localparam logic [31:0] ID_VALUE = 32'h504C_4603;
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
  localparam logic [7:0] LINK_STREAM_BASE = 8'h10;

  typedef enum int {READY_ALWAYS, READY_ONE_IN_16, READY_RANDOM, READY_STALL, READY_HELD} ready_mode_t;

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
  bit             port_taken;
  int             port_waiting;

  plf_counters    counters;
  bit             reading_behind;
  bit             reader_busy;
  int             reader_sweeps;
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

  // line bank probe, driven only where plf_pool_probe is bound in, and read
  // only with +pool_probe as well
  logic [LINKS-1:0][31:0] pool_late_writes;
  logic [LINKS-1:0][31:0] pool_readback_met;
  logic [LINKS-1:0][31:0] pool_readback_granted;
  logic [LINKS-1:0][31:0] pool_discard_met;
  logic                   pool_probe_on;

  function automatic bit pool_probe_bound();
    return pool_probe_on === 1'b1 && $test$plusargs("pool_probe");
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
      READY_HELD: ;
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

    // Restart every counter's sums, since the reset clears the counters
    if (powered)
      counters.restart();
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
  // The background reader yields to every other access, which waits for
  // the port only while a transfer is under way.
  task automatic claim_port();
    port_waiting++;
    while (port_taken)
      @(posedge core_clk);
    port_waiting--;
    port_taken = 1;
  endtask

  // Present the address and data, which must be stable two cycles before the request
  task automatic present(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge core_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
  endtask

  // Raise the request and wait for its ack
  task automatic finish_access(input bit write, input logic [11:0] address, output logic [31:0] read_data);
    int waited;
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
    counters.note(write, address, write ? reg_wdata : read_data);
    port_taken = 0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    claim_port();
    present(write, address, data);
    repeat (2) @(posedge core_clk);
    finish_access(write, address, read_data);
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

  // Read a counter and compare the sum of its reads since its last write with the events
  task automatic expect_count(input logic [11:0] address, input longint events, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (counters.read_total[address] != events)
      error($sformatf("%s: the reads of %s since its last write add up to %0d (this one %0d), expected %0d",
                      what, counters.name(address), counters.read_total[address], data, events));
  endtask

  // Read every counter over and over, until told to stop
  task automatic read_counters_behind();
    logic [31:0] data;
    reader_busy = 1;
    reader_sweeps = 0;
    while (reading_behind) begin
      for (int index = 0; index < plf_counters::COUNT && reading_behind; index++) begin
        while (port_taken || port_waiting > 0)
          @(posedge core_clk);
        port_taken = 1;
        present(1'b0, counters.address_of(index), 32'h0);
        repeat (2) @(posedge core_clk);
        finish_access(1'b0, counters.address_of(index), data);
      end
      reader_sweeps++;
    end
    reader_busy = 0;
  endtask

  task automatic start_reading_behind();
    reading_behind = 1;
    fork
      read_counters_behind();
    join_none
  endtask

  task automatic stop_reading_behind();
    reading_behind = 0;
    while (reader_busy)
      @(posedge core_clk);
  endtask

  // Read every counter once more, with the traffic drained, and compare each
  // with the model's events since its last write. Over the whole run, the
  // sum of PACKETS_s must then equal RECORDS plus COPIES plus the packets
  // that the model lost.
  task automatic check_every_counter(string what);
    logic [31:0] data;
    longint packets_read = 0;
    longint lost = scoreboard.unrecorded_lost();
    for (int index = 0; index < plf_counters::COUNT; index++) begin
      logic [11:0] address = counters.address_of(index);
      expect_count(address, counters.since_write(address), what);
    end
    for (int link = 0; link < LINKS; link++)
      for (int stream = 0; stream <= CONTROL_STREAM; stream++)
        packets_read += counters.read_ever[link_reg(link, 8'(LINK_STREAM_BASE + 4 * stream))];
    note($sformatf("%s: %0d sweeps of the counters behind the traffic; over the run PACKETS %0d, RECORDS %0d, COPIES %0d, lost %0d",
                   what, reader_sweeps, packets_read, counters.read_ever[REG_RECORDS], counters.read_ever[REG_COPIES], lost));
    if (packets_read != counters.read_ever[REG_RECORDS] + counters.read_ever[REG_COPIES] + lost)
      error($sformatf("%s: PACKETS over all partitions read %0d, RECORDS plus COPIES %0d plus %0d packets lost",
                      what, packets_read, counters.read_ever[REG_RECORDS] + counters.read_ever[REG_COPIES], lost));
  endtask

  // Read a counter once and expect exactly this value
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      error($sformatf("%s: %s reads %0d, expected %0d", what, counters.name(address), data, value));
  endtask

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
    scoreboard.unrecorded.push_back(packet);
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
    if (capture_on[link])
      scoreboard.stray_words[link] += count;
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
    start_reading_behind();
    for (int line = 1; line <= lines; line++) begin
      wait_link_edges(0, LINE + 6);
      note($sformatf("workload: line %0d of %0d sent, %0d records so far", line, lines, scoreboard.records));
    end
    end_ps = $time;
    drain();
    stop_reading_behind();
    check_every_counter("workload");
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
    start_reading_behind();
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
    expect_count(link_reg(0, 8'h10), LINK_HOLDS + 1, "short: after the edge burst");
    expect_count(link_reg(0, 8'h13), 1, "short: after the edge burst");

    run_readback();
    run_cut_run();
    long_cuts();
    stop_reading_behind();
    check_every_counter("short");
  endtask

  // A long header cut short takes a whole bank, and the read-back of its
  // descriptor from words 0 and 1 of that bank gives the bank back. Five in
  // turn on stream 3 of every link would leave no bank for the full line that
  // follows if a lane kept the space of a cut packet.
  task automatic long_cuts();
    plf_packet lines[$];
    note("short: five 2048-pixel headers of stream 3 cut short on every link, one at a time, then a full line");
    for (int n = 0; n < 5; n++) begin
      for (int link = 0; link < LINKS; link++)
        void'(send_new(link, 3, LINE, FAULT_EOP_EARLY, HEADER_WORDS + 2 + 4 * n));
      drain();
    end
    for (int link = 0; link < LINKS; link++)
      lines.push_back(send_new(link, 3, LINE));
    drain();
    foreach (lines[n])
      if (lines[n].prediction.matched == 0 || lines[n].prediction.outcome != OUT_FULL)
        error($sformatf("short: %s after the cut long headers was not logged in full", lines[n].describe()));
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
      if (packet.may_lose)
        scoreboard.unrecorded.push_back(packet);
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
    expect_count(link_reg(0, 8'h14), count, "short: after the cut run");
    expect_count(link_reg(0, 8'h17), count, "short: after the cut run");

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
    expect_count(link_reg(0, 8'h10 + 4 * 2), 2, "short: after the cut long headers");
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

  // run: a slot placed as its bank empties, and a held burst drained while it still arrives
  task automatic run_banks();
    int met;
    // Each burst stays within both limits of the plan, four banks of 18
    // packets of 100 pixels, of 20 of 92 and of 9 of 200, and 79 packets,
    // which the bench checks at every header. A recorder stall keeps the
    // lines' records back until about 69 packets of 100 pixels or 76 of 92
    // have arrived, so that link 0's first record leaves just inside the
    // limit and its banks are drained while the burst refills them.
    note("banks: lines on links 1 to 3 hold back a burst on link 0, which is drained while it still arrives");
    held_by_lines(0, 100, 80);
    held_by_lines(0, 92, 79);
    held_by_lines(0, 200, 36);
    held_by_lines(0, 100, 89, 7500);
    held_by_lines(0, 92, 96, 7670);
    note("banks: lines on links 0 to 2 hold back a burst on link 3");
    held_by_lines(3, 100, 80);
    note("banks: lines on links 0, 1 and 3 hold back a burst on link 2 with the recorder stalled");
    held_by_lines(2, 100, 89, 7500);
    late_readback(3);

    note("banks: link 0 writes late into a bank from which descriptors are read back, at three offsets");
    met = 0;
    for (int offset = 0; offset < 42; offset += 14)
      readback_beside_late_writes(offset, met);
    if (pool_probe_bound() && met == 0)
      error("banks: no read-back met a late write of its bank, so the read-back cases no longer test that cycle");

    note("banks: link 1 holds a packet open while link 0 fills three banks and empties the fourth as its next slot is placed");
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    for (int length = 25; length <= 32; length++)
      reuse_emptied_bank(length, 1 + (length + 1) % 4);
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);

    note("banks: markers, dropped copies and a replayed line of link 0 lie in its banks while later packets need their words");
    markers_oldest();
    copies_oldest(3);
    replayed_line();

    note("banks: markers of link 0 lie between a sent record and a younger one of their bank that is held back");
    markers_between_sends();

    note("banks: link 0 cuts packets that found no room for their slots, while later packets of their bank need the words");
    overflow_cut("trunc", 1200);
    overflow_cut("replay", 1200);
    overflow_cut("reset", 1964);

    note("banks: link 0 drops a copy as the send of an older packet of its bank ends, while later packets need the copy's words");
    met = 0;
    for (int length = 8; length <= 16; length += 4)
      copy_at_send_end(length, met);
    if (pool_probe_bound() && met == 0)
      error("banks: no discard met a last credit of its bank, so the copy cases no longer test that cycle");
  endtask

  // Dropped copies behind an older packet of their bank, which is sent while
  // more than one younger packet of the bank waits. Release 2.4 keeps the
  // copies' words until the next of those is sent, so this run fails.
  task automatic run_banks_behind();
    note("banks_behind: dropped copies of link 0 lie behind an older packet of their bank while later packets need their words");
    copies_oldest(4);
  endtask

  // Markers in the place of those copies. Release 2.4 keeps their words in
  // the same way, so this run fails too.
  task automatic run_banks_markers_behind();
    note("banks_markers_behind: markers of link 0 lie behind an older packet of their bank while later packets need their words");
    markers_behind();
  endtask

  // Link 1 holds a packet open with the timeout off, so nothing of link 0
  // leaves. Link 0 puts a record of 400 pixels into bank 0 and one of 2,040
  // pixels into each other bank, which fills it, and then 25-pixel packets,
  // which only bank 0 can take. Their descriptors fill the window's share
  // and wait in the address queue. Link 1's packet ends while they still
  // arrive, so bank 0 is drained, the next packets are written late into it,
  // and the head descriptors are read back from it meanwhile. The release
  // moves by offset core cycles against the packets' arrival.
  task automatic readback_beside_late_writes(int offset, ref int met);
    plf_packet blocker;
    plf_packet chosen[$];
    logic [31:0] late_before;
    logic [31:0] met_before;
    logic [31:0] granted_before;
    note($sformatf("banks: a read-back from a bank that takes late writes, released %0d cycles after the 17th short packet's header", offset));
    late_before = pool_late_writes[0];
    met_before = pool_readback_met[0];
    granted_before = pool_readback_granted[0];
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 0, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    chosen.push_back(send_new(0, 0, 400));
    for (int n = 0; n < 3; n++)
      chosen.push_back(send_new(0, 0, 2040));
    for (int n = 0; n < 24; n++)
      chosen.push_back(send_new(0, 0, 25));
    while (chosen[20].header_ps[HEADER_WORDS - 1] < 0)
      @(posedge core_clk);
    wait_core(offset);
    send_words(blocker, 10, blocker.words.size());
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    chosen.push_back(blocker);
    require_full(chosen, $sformatf("banks, read-back beside late writes at offset %0d", offset));

    // Report what the probe saw, where it is bound in
    if (pool_probe_bound()) begin
      note($sformatf("banks: offset %0d, %0d late writes on link 0, a read-back met one in %0d cycles and was granted in %0d",
                     offset, pool_late_writes[0] - late_before, pool_readback_met[0] - met_before,
                     pool_readback_granted[0] - granted_before));
      met += int'(pool_readback_met[0] - met_before);
    end
  endtask

  // A record of the link is sent into a stalled output behind a line of
  // link 0, so its bank stays under drain while three lines fill the other
  // banks. The next packet then takes that bank and is written late, and its
  // descriptor is read back as soon as its place is written.
  task automatic late_readback(int link);
    plf_packet chosen[$];
    note($sformatf("banks: link %0d writes a packet late into a bank under drain behind a stalled output", link));
    ready_mode = READY_STALL;
    chosen.push_back(send_new(0, 0, LINE));
    idle(link, 20);
    chosen.push_back(send_new(link, 0, 400));
    for (int n = 0; n < 3; n++)
      chosen.push_back(send_new(link, 0, LINE));
    chosen.push_back(send_new(link, 0, 100));
    wait_links_quiet();
    wait_core(100);
    ready_mode = READY_ALWAYS;
    drain();
    require_full(chosen, $sformatf("banks, a packet of link %0d written late into a bank under drain", link));
  endtask

  // Three records of 30 pixels take three banks, and a packet without
  // pixels takes the fourth alone. The read-back of its descriptor releases
  // that bank as the next slot is placed there, and the lengths move the
  // placement around the cycle of the release.
  task automatic reuse_emptied_bank(int length, int behind_length);
    plf_packet blocker;
    plf_packet chosen[$];
    blocker = make(1, 0, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    for (int n = 0; n < 3; n++)
      chosen.push_back(send_new(0, 0, 30));
    chosen.push_back(send_new(0, 0, 0));
    idle(0, 1);
    chosen.push_back(send_new(0, 0, length));
    chosen.push_back(send_new(0, 0, behind_length));
    wait_link_quiet(0);
    wait_core(100);
    send_words(blocker, 10, blocker.words.size());
    drain();
    chosen.push_back(blocker);
    require_full(chosen, $sformatf("banks, %0d and %0d pixels behind an emptied bank", length, behind_length));
  endtask

  // The other links start a line each, and three link cycles later the
  // burst link starts its burst at full rate, whose records wait behind
  // the lines. With ready_after above 0 the recorder is stalled from before
  // the lines until that many core cycles after their start.
  task automatic held_by_lines(int burst_link, int length, int count, int ready_after = 0);
    plf_packet lines[$];
    plf_packet burst[$];
    int held[$];
    int limits[$];
    string name;
    int limit;
    int peak;
    int peak_at;
    name = (burst_link == 0) ? $sformatf("banks_burst_%0d", length)
                             : $sformatf("banks_burst_%0d_link%0d", length, burst_link);
    if (ready_after > 0)
      name = {name, "_stalled"};
    limit = burst_limit(length);
    if (ready_after > 0)
      note($sformatf("banks: %0d packets of %0d pixels on link %0d behind three lines, recorder stalled for %0d cycles",
                     count, length, burst_link, ready_after));
    else
      note($sformatf("banks: %0d packets of %0d pixels on link %0d behind three lines", count, length, burst_link));
    clear_link_counters(burst_link);
    if (ready_after > 0)
      ready_mode = READY_STALL;
    for (int link = 0; link < LINKS; link++)
      if (link != burst_link)
        lines.push_back(send_new(link, 0, LINE));
    idle(burst_link, 3);
    for (int n = 0; n < count; n++)
      burst.push_back(send_new(burst_link, 0, length));
    fork
      release_after(lines[0], ready_after);
    join_none
    count_unsent(burst, held, limits);
    drain();

    // Hold the traffic itself to the limits
    peak = 0;
    peak_at = 0;
    foreach (held[n])
      if (held[n] > peak) begin
        peak = held[n];
        peak_at = n;
      end
    note($sformatf("banks: at most %0d packets of link %0d held at a header (packet %0d of the burst), limit %0d",
                   peak, burst_link, peak_at, limit));
    $display("FIGURE %s_held %0d", name, peak);
    if (peak > limit)
      error($sformatf("banks: the burst of %0d pixels held %0d packets of link %0d at the header of its packet %0d, beyond the limit of %0d",
                      length, peak, burst_link, peak_at, limit));
    foreach (burst[n])
      if (burst[n].prediction.matched == 0 || burst[n].prediction.outcome != OUT_FULL)
        note($sformatf("banks: packet %0d of the burst, %s, found %0d packets of link %0d held at its header",
                       n, burst[n].describe(), held[n], burst_link));
    require_full(burst, $sformatf("banks, burst of %0d pixels on link %0d", length, burst_link));
    outcome_figures(name, burst);
    expect_count(link_reg(burst_link, 8'h10), count,
                 $sformatf("banks: PACKETS_0 of link %0d after the burst of %0d pixels", burst_link, length));
    expect_count(link_reg(burst_link, 8'h13), 0,
                 $sformatf("banks: CUT_0 of link %0d after the burst of %0d pixels", burst_link, length));
  endtask

  // Packets of one link that can be held and still be logged in full
  function automatic int burst_limit(int length);
    int per_bank = BANK_WORDS / (2 + (length + 3) / 4);
    if (per_bank > BANK_PACKETS)
      per_bank = BANK_PACKETS;
    return (BANKS * per_bank < LINK_HOLDS) ? BANKS * per_bank : LINK_HOLDS;
  endfunction

  // Take the recorder's stall back a number of core cycles after a packet starts
  task automatic release_after(plf_packet packet, int cycles);
    if (cycles <= 0)
      return;
    while (packet.prediction == null)
      @(posedge core_clk);
    wait_core(cycles);
    ready_mode = READY_ALWAYS;
  endtask

  function automatic void require_full(plf_packet chosen[$], string what);
    int full = 0;
    foreach (chosen[n])
      if (chosen[n].prediction.matched == 0)
        error($sformatf("%s: %s has no record", what, chosen[n].describe()));
      else if (chosen[n].prediction.outcome != OUT_FULL)
        error($sformatf("%s: %s was not logged in full", what, chosen[n].describe()));
      else
        full++;
    note($sformatf("%s: %0d of %0d packets have a record of full status", what, full, chosen.size()));
  endfunction

  // Read each counter before its write, so that every count it held is read
  task automatic clear_link_counters(int link);
    logic [31:0] data;
    for (int address = 8'h10; address < 8'h24; address++) begin
      reg_read(link_reg(link, 8'(address)), data);
      reg_write_word(link_reg(link, 8'(address)), 0);
    end
  endtask

  // Time from which each watched packet no longer counts as unsent, by packet id
  longint unsent_until[int];

  // A record counts until its last word has left the top. A dropped copy
  // leaves no record, so it counts until every older packet of the list has
  // left, 64 cycles have passed since the last older record left and since
  // its own end, and 8 cycles since the older copy stopped counting. By then
  // its descriptor has reached the window, one every 6 cycles at most, and
  // its discard the partition.
  function automatic void note_left(plf_packet chosen[$]);
    foreach (chosen[n]) begin
      plf_packet packet = chosen[n];
      longint since;
      bit older_left;
      if (unsent_until.exists(packet.id) || packet.prediction == null)
        continue;
      if (packet.prediction.matched > 0) begin
        unsent_until[packet.id] = $time;
        continue;
      end
      if (packet.group == 0 || !scoreboard.group_logged.exists(packet.group) ||
          scoreboard.group_logged[packet.group] == 0 || packet.end_ps < 0)
        continue;
      since = packet.end_ps + 64 * core_period_ps;
      older_left = 1;
      for (int m = 0; m < n; m++) begin
        longint left;
        if (!unsent_until.exists(chosen[m].id)) begin
          older_left = 0;
          continue;
        end
        left = unsent_until[chosen[m].id];
        left += ((chosen[m].prediction.matched > 0) ? 64 : 8) * core_period_ps;
        if (left > since)
          since = left;
      end
      if (older_left && $time >= since)
        unsent_until[packet.id] = $time;
    end
  endfunction

  // Length that sizes a packet's slot. A packet of more than 510 payload
  // words whose record carries none keeps only its two descriptor words.
  function automatic int slot_length(plf_packet packet);
    if ((int'(packet.length) + 3) / 4 <= LONG_WORDS || packet.prediction == null)
      return packet.length;
    foreach (packet.prediction.kinds[i])
      if (packet.prediction.kinds[i] == OUT_FULL)
        return packet.length;
    return 0;
  endfunction

  // Count at each packet's last header word the earlier packets of the list
  // that still count as unsent, and the packet itself, and take the limit
  // that the longest slot among them sets
  task automatic count_unsent(plf_packet chosen[$], ref int held[$], ref int limits[$]);
    held.delete();
    limits.delete();
    foreach (chosen[n]) begin
      int waiting = 1;
      int longest;
      while (chosen[n].header_ps[HEADER_WORDS - 1] < 0) begin
        @(posedge core_clk);
        note_left(chosen);
      end
      longest = slot_length(chosen[n]);
      for (int m = 0; m < n; m++)
        if (!unsent_until.exists(chosen[m].id)) begin
          waiting++;
          if (slot_length(chosen[m]) > longest)
            longest = slot_length(chosen[m]);
        end
      held.push_back(waiting);
      limits.push_back(burst_limit(longest));
    end
  endtask

  // Fail a case whose own traffic leaves the limits, and name the count
  // that each packet not logged in full found
  function automatic void check_held(string name, plf_packet chosen[$], int held[$], int limits[$]);
    int peak = 0;
    int peak_at = 0;
    foreach (held[n]) begin
      if (held[n] > peak) begin
        peak = held[n];
        peak_at = n;
      end
      if (held[n] > limits[n])
        error($sformatf("banks: %s held %0d packets of link %0d at the header of %s, beyond the limit of %0d",
                        name, held[n], chosen[n].link, chosen[n].describe(), limits[n]));
      if (chosen[n].group == 0 && (chosen[n].prediction.matched == 0 ||
          (chosen[n].prediction.outcome != OUT_FULL && chosen[n].prediction.outcome != OUT_REPLAY)))
        note($sformatf("banks: %s, %s, found %0d packets of link %0d held at its header, limit %0d",
                       name, chosen[n].describe(), held[n], chosen[n].link, limits[n]));
    end
    note($sformatf("banks: %s held at most %0d packets of link %0d at a header (packet %0d of %0d), limit %0d",
                   name, peak, chosen[0].link, peak_at, chosen.size(), limits[peak_at]));
    $display("FIGURE %s_held %0d", name, peak);
  endfunction

  // Let link 1's held packet end at a packet's last header word
  task automatic end_blocker_at(plf_packet packet, plf_packet blocker);
    while (packet.header_ps[HEADER_WORDS - 1] < 0)
      @(posedge core_clk);
    send_words(blocker, 10, blocker.words.size());
  endtask

  // Start a line on link 3 just after the last early packet of link 0, so
  // that the early packets leave before it and the later ones after it.
  // Once every early packet has left, stall the recorder until the last
  // later packet's header. The line's record then fills the output buffer,
  // so no send of a later packet can end.
  task automatic stall_behind_line(plf_packet early[$], plf_packet later[$], plf_packet line);
    int waiting;
    while (early[early.size() - 1].sample_ps < 0)
      @(posedge core_clk);
    idle(3, 10);
    send(line);
    do begin
      @(posedge core_clk);
      note_left(early);
      waiting = -1;
      foreach (early[n])
        if (waiting < 0 && !unsent_until.exists(early[n].id))
          waiting = n;
    end while (waiting >= 0 && line.end_ps < 0);
    if (waiting >= 0) begin
      error($sformatf("banks: %s had not left when the line on link 3 ended, so no send waited behind the line's record",
                      early[waiting].describe()));
      return;
    end
    ready_mode = READY_STALL;
    while (later[later.size() - 1].header_ps[HEADER_WORDS - 1] < 0)
      @(posedge core_clk);
    wait_core(100);
    ready_mode = READY_ALWAYS;
  endtask

  // Link 1's held packet keeps link 0's early packets, and the later ones
  // placed behind them, in the partition until it ends at the header of
  // later packet release_at. The early ones then leave, and a line on link 3
  // and a recorder stall keep the later ones' sends waiting while the rest
  // of them arrive.
  task automatic held_then_stalled(string name, plf_packet blocker, plf_packet early[$], plf_packet later[$], int release_at);
    plf_packet chosen[$];
    plf_packet line;
    int held[$];
    int limits[$];
    chosen = {early, later};
    line = make(3, 2, LINE);
    fork
      stall_behind_line(early, later, line);
      end_blocker_at(later[release_at], blocker);
    join_none
    count_unsent(chosen, held, limits);
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    check_held(name, chosen, held, limits);
    outcome_figures(name, chosen);
  endtask

  // Markers as the oldest slots of their banks. Link 0 logs 32 packets and
  // sends them again while link 1 holds a packet open, so they become
  // markers. The first 15 fill the window's share, the landing and the head
  // register, and the other 17 wait in the address queue while the packets
  // that follow are placed behind them in their banks.
  task automatic markers_oldest();
    plf_packet originals[$];
    plf_packet markers[$];
    plf_packet later[$];
    plf_packet blocker;
    note($sformatf("banks: 32 markers on link 0, 17 of them in the address queue, then %0d packets of 100 pixels behind them",
                   burst_limit(100)));

    // Log the originals
    for (int n = 0; n < WINDOW_SHARE + 2 + 17; n++)
      originals.push_back(send_new(0, 0, 100));
    drain();
    clear_link_counters(0);

    // Hold link 1 open, then send the markers and the packets behind them
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    foreach (originals[n]) begin
      markers.push_back(retransmit(originals[n], 0));
      send(markers[n]);
    end
    for (int n = 0; n < burst_limit(100); n++)
      later.push_back(send_new(0, 0, 100));
    held_then_stalled("banks_markers", blocker, markers, later, 10);

    // Check the outcomes and the counters
    foreach (markers[n])
      if (markers[n].prediction.matched == 0 || markers[n].prediction.outcome != OUT_REPLAY)
        error($sformatf("banks: %s was not logged as a marker", markers[n].describe()));
    require_full(later, "banks, packets behind markers");
    expect_count(link_reg(0, 8'h10), markers.size() + later.size(), "banks: PACKETS_0 of link 0 after the markers");
    expect_count(link_reg(0, 8'h12), markers.size(), "banks: REPLAYS_0 of link 0 after the markers");
    expect_count(link_reg(0, 8'h13), 0, "banks: CUT_0 of link 0 after the markers");
  endtask

  // Markers between two records of one bank. While link 1 holds a packet
  // open, link 0 puts one packet into each bank, 17 more into each of banks
  // 3 and 0, which fills them, and then a packet, 6 markers and a second
  // packet into bank 1. Link 2 opens a packet before the second one starts,
  // so the window sends the first packet and the markers and keeps the
  // second back. The 71 packets that follow fit only if the markers' words
  // came back when the first packet's send ended.
  task automatic markers_between_sends();
    plf_packet originals[$];
    plf_packet early[$];
    plf_packet markers[$];
    plf_packet later[$];
    plf_packet chosen[$];
    plf_packet second;
    plf_packet blocker;
    plf_packet holder;
    int held[$];
    int limits[$];
    note($sformatf("banks: 6 markers between two packets of one bank of link 0, the second held back, then %0d packets of 100 pixels",
                   burst_limit(100) - 1));

    // Log the originals
    for (int n = 0; n < 6; n++)
      originals.push_back(send_new(0, 0, 100));
    drain();
    clear_link_counters(0);

    // Build the packets in their order on link 0
    for (int n = 0; n < BANKS + 2 * (burst_limit(100) / BANKS - 1) + 1; n++)
      early.push_back(make(0, 0, 100));
    foreach (originals[n])
      markers.push_back(retransmit(originals[n], 0));
    second = make(0, 0, 100);
    for (int n = 1; n < burst_limit(100); n++)
      later.push_back(make(0, 0, 100));
    chosen = {early, markers, second, later};

    // Hold link 1 open, then send the packets before the later ones
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    reg_write_word(link_reg(2, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    holder = make(2, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    foreach (early[n])
      send(early[n]);
    foreach (markers[n])
      send(markers[n]);
    fork
      begin
        // Open link 2's packet between the markers and the second packet
        while (markers[markers.size() - 1].end_ps < 0)
          @(posedge core_clk);
        send_words(holder, 0, 10);
        wait_core(40);
        send(second);

        // End link 1's packet once the second one has been read back
        while (second.end_ps < 0)
          @(posedge core_clk);
        wait_core(60);
        send_words(blocker, 10, blocker.words.size());

        // Send the later packets once the markers have left
        while (markers[markers.size() - 1].prediction == null ||
               markers[markers.size() - 1].prediction.matched == 0)
          @(posedge core_clk);
        wait_core(20);
        foreach (later[n])
          send(later[n]);
        end_blocker_at(later[later.size() - 1], holder);
      end
    join_none
    count_unsent(chosen, held, limits);
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    reg_write_word(link_reg(2, LINK_TIMEOUT), 4096);
    check_held("banks_markers_between", chosen, held, limits);
    outcome_figures("banks_markers_between", chosen);

    // Check the outcomes and the counters
    foreach (markers[n])
      if (markers[n].prediction.matched == 0 || markers[n].prediction.outcome != OUT_REPLAY)
        error($sformatf("banks: %s was not logged as a marker", markers[n].describe()));
    early = {early, second, later};
    require_full(early, "banks, packets around markers between two sends");
    expect_count(link_reg(0, 8'h10), chosen.size(), "banks: PACKETS_0 of link 0 after the markers between two sends");
    expect_count(link_reg(0, 8'h12), markers.size(), "banks: REPLAYS_0 of link 0 after the markers between two sends");
    expect_count(link_reg(0, 8'h13), 0, "banks: CUT_0 of link 0 after the markers between two sends");
  endtask

  // A slot of 2 words for lack of room, behind a marker in the only bank
  // with space, whose packet is then cut short, a marker itself or cut by a
  // link reset. While link 1 holds a packet open, link 0 sends 12 packets
  // without pixels, three lines of 2,040 pixels, which fill three banks,
  // and the marker of a 1,000-pixel packet, which waits in the address
  // queue and takes the fourth bank. The cut packet follows with a header
  // of length pixels, which no bank has room for, then 18 packets of 100
  // pixels and one of 96 in the same bank. The recorder is stalled, and link
  // 1's packet ends at the first later header, so the first line's send
  // stops in the full output buffer, no bank is free, and the marker and the
  // cut packet are read back. The later packets fill the bank's 512 words
  // exactly, so each must find every word that the cut packet's slot of 2
  // words left behind.
  task automatic overflow_cut(string how, int length);
    plf_packet blocker;
    plf_packet marked;
    plf_packet cut;
    plf_packet original;
    plf_packet fillers[$];
    plf_packet later[$];
    plf_packet logged[$];
    string name = {"overflow_cut_", how};
    string fate = "cut by a link reset";
    string status = "TRUNC";
    outcome_t kind = OUT_TRUNC;
    if (how == "trunc") begin
      fate = "cut short";
    end else if (how == "replay") begin
      fate = "a marker";
      status = "REPLAY";
      kind = OUT_REPLAY;
    end
    note($sformatf("banks: %s, a header of %0d pixels that finds no room and is %s, then 19 packets that fill its bank",
                   name, length, fate));

    // Log the packets sent again
    original = send_new(0, 3, 1000);
    if (how == "replay")
      cut = send_new(0, 2, length);
    drain();
    clear_link_counters(0);

    // Hold link 1 open with the recorder stalled, and fill the banks
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    ready_mode = READY_STALL;
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    for (int n = 0; n < WINDOW_SHARE - 1; n++)
      fillers.push_back(send_new(0, 1, 0));
    idle(0, 20);
    for (int n = 0; n < BANKS - 1; n++)
      logged.push_back(send_new(0, 0, 2040));
    marked = retransmit(original, 0);
    send(marked);

    // Send the packet that finds no room, and cut it unless it is a marker
    if (how == "trunc") begin
      cut = send_new(0, 2, length, FAULT_EOP_EARLY, HEADER_WORDS + 12);
    end else if (how == "replay") begin
      cut = retransmit(cut, 0);
      send(cut);
    end else begin
      cut = send_new(0, 2, length);
      while (cut.words_sampled < HEADER_WORDS + 40)
        @(posedge core_clk);
      reset_left[0] = LINK_RESET_CYCLES;
      while (!reset_on[0])
        @(posedge core_clk);
      require_trunc(cut);
      @(link_released[0]);
      while ($time < settle_until_ps[0])
        @(posedge core_clk);
    end

    // Send the later packets, and end link 1's packet at the first header
    for (int n = 0; n < 18; n++)
      later.push_back(send_new(0, 0, 100));
    later.push_back(send_new(0, 0, 96));
    end_blocker_at(later[0], blocker);
    while (later[later.size() - 1].end_ps < 0)
      @(posedge core_clk);
    wait_core(100);
    ready_mode = READY_ALWAYS;
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);

    // Check the outcomes and the counters
    if (marked.prediction.matched == 0 || marked.prediction.outcome != OUT_REPLAY)
      error($sformatf("banks: %s: %s was not logged as a marker", name, marked.describe()));
    if (cut.prediction.matched == 0 || cut.prediction.outcome != kind)
      error($sformatf("banks: %s: %s was not logged as %s", name, cut.describe(), status));
    logged = {fillers, logged, later, blocker};
    require_full(logged, {"banks, ", name});
    outcome_figures({"banks_", name}, later);
    expect_count(link_reg(0, 8'h10), BANKS - 1 + later.size(), {"banks: PACKETS_0 of link 0 after ", name});
    expect_count(link_reg(0, 8'h13), 0, {"banks: CUT_0 of link 0 after ", name});
    expect_count(link_reg(0, 8'h1A), (kind == OUT_REPLAY) ? 1 : 0, {"banks: REPLAYS_2 of link 0 after ", name});
    expect_count(link_reg(0, 8'h1B), (kind == OUT_REPLAY) ? 0 : 1, {"banks: CUT_2 of link 0 after ", name});
    expect_count(link_reg(0, 8'h1E), 1, {"banks: REPLAYS_3 of link 0 after ", name});
  endtask

  // A copy dropped in the cycle in which the last credit of a send of its
  // bank is registered. Link 1 holds a packet open, and link 0 sends three
  // packets of 4 pixels, one a bank, a packet of length pixels into the
  // fourth bank, 9 packets without pixels, a copy of a packet that link 2
  // sends meanwhile and, once link 3 has opened a packet, one more packet
  // of 100 pixels. The copy and the last packet lie in the fourth bank too.
  // Link 0's share of the window is full, so the copy waits in the landing
  // register. Link 1's packet ends after the last packet, the window drops
  // the copy as soon as the first sends leave it room, and the length moves
  // the last credit of the fourth bank's send against that cycle. Link 3's
  // packet holds back the last packet and all that follows: three lines
  // fill the other banks, and 18 packets need every word of the fourth bank
  // behind the held packet.
  task automatic copy_at_send_end(int length, ref int met);
    plf_packet holder;
    plf_packet closer;
    plf_packet sent;
    plf_packet twin;
    plf_packet copy;
    plf_packet next;
    plf_packet keepers[$];
    plf_packet empties[$];
    plf_packet lines[$];
    plf_packet later[$];
    plf_packet logged[$];
    logic [31:0] met_before;
    string name = $sformatf("copy_at_send_end_%0d", length);
    note($sformatf("banks: %s, a copy dropped as the send of a packet of %0d pixels in its bank ends, then lines and 18 packets that need its words",
                   name, length));
    met_before = pool_discard_met[0];
    clear_link_counters(0);

    // Hold link 1 open, then fill the other banks and the window's share of link 0
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    reg_write_word(link_reg(3, LINK_TIMEOUT), 0);
    holder = make(1, 1, 64);
    closer = make(3, 1, 64);
    send_words(holder, 0, 10);
    idle(0, 20);
    for (int n = 0; n < BANKS - 1; n++)
      keepers.push_back(send_new(0, 1, 4));
    sent = send_new(0, 0, length);

    // Send the twin on link 2 once the packet of the fourth bank has started
    seq_next[2][0] = seq_next[0][0];
    twin = make(2, 0, 100);
    copy = retransmit(twin, 0);
    twin.group = 100000 + twin.id;
    copy.group = twin.group;
    seq_next[0][0] = seq_next[2][0];
    while (sent.sample_ps < 0)
      @(posedge core_clk);
    send(twin);
    for (int n = 0; n < WINDOW_SHARE - BANKS; n++)
      empties.push_back(send_new(0, 1, 0));
    send(copy);

    // Open link 3's packet before the next packet, and end link 1's after it
    while (copy.sample_ps < 0)
      @(posedge core_clk);
    send_words(closer, 0, 10);
    idle(0, 20);
    next = send_new(0, 0, 100);
    while (next.end_ps < 0)
      @(posedge core_clk);
    wait_core(20);
    send_words(holder, 10, holder.words.size());

    // Fill the other banks once their packets have left, then the fourth
    while (keepers[keepers.size() - 1].prediction.matched == 0)
      @(posedge core_clk);
    for (int n = 0; n < BANKS - 1; n++)
      lines.push_back(send_new(0, 0, 2040));
    for (int n = 0; n < 17; n++)
      later.push_back(send_new(0, 0, 100));
    later.push_back(send_new(0, 0, 96));
    end_blocker_at(later[later.size() - 1], closer);
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    reg_write_word(link_reg(3, LINK_TIMEOUT), 4096);

    // Check the outcomes and the counters
    if (copy.prediction.matched > 0)
      error($sformatf("banks: %s: %s was logged and its twin dropped, so link 0 held no dropped copy", name, copy.describe()));
    logged = {keepers, sent, twin, empties, next, lines, later, holder, closer};
    require_full(logged, {"banks, ", name});
    outcome_figures({"banks_", name}, later);
    expect_count(link_reg(0, 8'h10), 3 + lines.size() + later.size(), {"banks: PACKETS_0 of link 0 after ", name});
    expect_count(link_reg(0, 8'h13), 0, {"banks: CUT_0 of link 0 after ", name});

    // Report what the probe saw, where it is bound in
    if (pool_probe_bound()) begin
      note($sformatf("banks: %s, a discard met a last credit of its bank in %0d cycles", name, pool_discard_met[0] - met_before));
      met += int'(pool_discard_met[0] - met_before);
    end
  endtask

  // Dropped copies as the oldest slots of a bank, or behind an older packet
  // of their bank. While link 1 holds a packet open, link 2 sends the twins,
  // which wait in the window, and link 0 sends older packets, one a bank,
  // and then the copies, which the window drops at once. With no bank free,
  // the copies and the packets that follow them share one bank: the fourth
  // bank with three older packets, the last older packet's with four.
  task automatic copies_oldest(int older);
    plf_packet blocker;
    plf_packet twins[$];
    plf_packet copies[$];
    plf_packet early[$];
    plf_packet later[$];
    plf_packet logged[$];
    int pairs = WINDOW_SHARE - older;
    string name = $sformatf("banks_copies_%0d", older);
    note($sformatf("banks: %0d packets of 100 pixels on link 0, %0d copies dropped behind them, then %0d packets",
                   older, pairs, burst_limit(100)));
    clear_link_counters(0);

    // Hold link 1 open
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    for (int n = 0; n < older; n++)
      logged.push_back(make(0, 0, 100));

    // Send the twins with the sequence numbers that link 0 sends next
    // Group numbers above 100,000 stay clear of the other runs' groups.
    seq_next[2][0] = seq_next[0][0];
    idle(2, 20);
    for (int n = 0; n < pairs; n++) begin
      plf_packet twin = send_new(2, 0, 100);
      plf_packet copy = retransmit(twin, 0);
      twin.group = 100000 + twin.id;
      copy.group = twin.group;
      twins.push_back(twin);
      copies.push_back(copy);
    end
    seq_next[0][0] = seq_next[2][0];

    // Start link 0 once the twins have ended
    idle(0, 40 + pairs * 106);
    foreach (logged[n]) begin
      send(logged[n]);
      early.push_back(logged[n]);
    end
    foreach (copies[n]) begin
      send(copies[n]);
      early.push_back(copies[n]);
    end
    for (int n = 0; n < burst_limit(100); n++)
      later.push_back(send_new(0, 0, 100));
    held_then_stalled(name, blocker, early, later, 10);

    // Check the outcomes and the counters
    foreach (copies[n])
      if (copies[n].prediction.matched > 0)
        error($sformatf("banks: %s was logged and its twin dropped, so link 0 held no dropped copy", copies[n].describe()));
    require_full(twins, $sformatf("banks, twins of the copies behind %0d packets", older));
    logged = {logged, later};
    require_full(logged, $sformatf("banks, packets around copies behind %0d packets", older));
    expect_count(link_reg(0, 8'h10), early.size() + later.size(),
                 $sformatf("banks: PACKETS_0 of link 0 after the copies behind %0d packets", older));
    expect_count(link_reg(0, 8'h13), 0, $sformatf("banks: CUT_0 of link 0 after the copies behind %0d packets", older));
  endtask

  // Markers behind an older packet of their bank. Link 0 logs 9 packets of
  // 100 pixels, and then, while link 1 holds a packet open, sends 4 packets
  // of 100 pixels, one a bank, and the 9 again, which become markers and lie
  // behind the fourth packet in its bank, then 72 packets. The fourth packet
  // is sent while the later packets of its bank wait.
  task automatic markers_behind();
    plf_packet blocker;
    plf_packet originals[$];
    plf_packet markers[$];
    plf_packet early[$];
    plf_packet later[$];
    plf_packet logged[$];
    int older = BANKS;
    int count = WINDOW_SHARE - older;
    note($sformatf("banks: %0d packets of 100 pixels on link 0, %0d markers behind them, then %0d packets",
                   older, count, burst_limit(100)));

    // Log the originals
    for (int n = 0; n < count; n++)
      originals.push_back(send_new(0, 0, 100));
    drain();
    clear_link_counters(0);

    // Hold link 1 open, then send the older packets, the markers and the later packets
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    for (int n = 0; n < older; n++)
      logged.push_back(send_new(0, 0, 100));
    foreach (originals[n]) begin
      markers.push_back(retransmit(originals[n], 0));
      send(markers[n]);
    end
    early = {logged, markers};
    for (int n = 0; n < burst_limit(100); n++)
      later.push_back(send_new(0, 0, 100));
    held_then_stalled("banks_markers_behind", blocker, early, later, 10);

    // Check the outcomes and the counters
    foreach (markers[n])
      if (markers[n].prediction.matched == 0 || markers[n].prediction.outcome != OUT_REPLAY)
        error($sformatf("banks: %s was not logged as a marker", markers[n].describe()));
    logged = {logged, later};
    require_full(logged, "banks, packets around markers behind an older packet");
    expect_count(link_reg(0, 8'h10), early.size() + later.size(), "banks: PACKETS_0 of link 0 after the markers behind an older packet");
    expect_count(link_reg(0, 8'h12), markers.size(), "banks: REPLAYS_0 of link 0 after the markers behind an older packet");
    expect_count(link_reg(0, 8'h13), 0, "banks: CUT_0 of link 0 after the markers behind an older packet");
  endtask

  // A replayed line alone in a bank. Link 0 logs a line, and then, while
  // link 1 holds a packet open, sends 15 packets without pixels, which fill
  // the window's share, the landing and the head register and let their
  // banks go. The line follows again as a marker, takes a bank alone and
  // waits in the address queue. Of the 56 packets of 100 pixels behind it
  // the other three banks take 54.
  task automatic replayed_line();
    plf_packet line;
    plf_packet again;
    plf_packet blocker;
    plf_packet chosen[$];
    plf_packet later[$];
    int held[$];
    int limits[$];
    note($sformatf("banks: 15 packets without pixels, a replayed line and %0d packets of 100 pixels on link 0 while link 1 holds a packet open",
                   burst_limit(100) - WINDOW_SHARE - 3));

    // Log the line
    line = send_new(0, 0, LINE);
    drain();
    clear_link_counters(0);

    // Hold link 1 open, then send the fillers, the line again and the packets behind it
    reg_write_word(link_reg(1, LINK_TIMEOUT), 0);
    blocker = make(1, 1, 64);
    send_words(blocker, 0, 10);
    idle(0, 20);
    for (int n = 0; n < WINDOW_SHARE + 2; n++)
      chosen.push_back(send_new(0, 1, 0));
    again = retransmit(line, 0);
    send(again);
    chosen.push_back(again);
    for (int n = chosen.size(); n < burst_limit(100); n++)
      later.push_back(send_new(0, 0, 100));
    chosen = {chosen, later};

    // Count the held packets and end link 1's packet at the last header
    fork
      end_blocker_at(later[later.size() - 1], blocker);
    join_none
    count_unsent(chosen, held, limits);
    drain();
    reg_write_word(link_reg(1, LINK_TIMEOUT), 4096);
    check_held("banks_replayed_line", chosen, held, limits);
    outcome_figures("banks_replayed_line", chosen);

    // Check the outcomes and the counters
    if (again.prediction.matched == 0 || again.prediction.outcome != OUT_REPLAY)
      error($sformatf("banks: %s, the line sent again, was not logged as a marker", again.describe()));
    require_full(later, "banks, packets behind a replayed line");
    expect_count(link_reg(0, 8'h10), 1 + later.size(), "banks: PACKETS_0 of link 0 after the replayed line");
    expect_count(link_reg(0, 8'h13), 0, "banks: CUT_0 of link 0 after the replayed line");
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
    expect_read(REG_COPIES, 0, "alternate: on the read after the count");
    expect_read(REG_RECORDS, 0, "alternate: on the read after the count");
    sums_after_clear();
  endtask

  // The sums relate after a clear of both levels only with capture stopped
  // in every partition and the last record taken, because the levels clear
  // at different edges and a record leaves long after its packet is counted
  task automatic sums_after_clear();
    int total;
    logic [31:0] records;
    logic [31:0] copies;
    note("alternate: copies on two links, capture stopped in every partition and the last record taken, then both levels cleared");
    copies_and_singles(6);
    wait_links_quiet();
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h0);
      capture_on[link] = 0;
    end
    drain();
    if (counters.since_write(REG_RECORDS) == 0 || counters.since_write(REG_COPIES) == 0)
      error("alternate: RECORDS and COPIES must hold counts before the clear");
    reg_write_word(REG_CTRL, 32'h3);
    for (int link = 0; link < LINKS; link++)
      reg_write_word(link_reg(link, LINK_CTRL), 32'h2);
    expect_every_count("alternate: after the clear of both levels");

    note("alternate: capture on again, copies on two links, capture stopped and the last record taken");
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
      capture_on[link] = 1;
    end
    wait_core(20);
    copies_and_singles(8);
    wait_links_quiet();
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h0);
      capture_on[link] = 0;
    end
    drain();
    sum_packets(total);
    reg_read(REG_RECORDS, records);
    reg_read(REG_COPIES, copies);
    note($sformatf("alternate: after the clear, PACKETS over all partitions %0d, RECORDS %0d, COPIES %0d", total, records, copies));
    if (copies == 32'h0 || total != int'(records) + int'(copies))
      error($sformatf("after the clear of both levels, PACKETS over all partitions is %0d, RECORDS plus COPIES is %0d (COPIES %0d)",
                      total, records + copies, copies));
    if (counters.read_total[REG_RECORDS] != counters.since_write(REG_RECORDS) ||
        counters.read_total[REG_COPIES] != counters.since_write(REG_COPIES))
      error($sformatf("after the clear of both levels, RECORDS reads %0d and COPIES %0d, the model has %0d and %0d",
                      records, copies, counters.since_write(REG_RECORDS), counters.since_write(REG_COPIES)));
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
      capture_on[link] = 1;
    end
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

    // A link reset alone leaves the partition's counters as they were. The
    // read that follows in the first cycle after the reset must return the
    // count held across it, and clear it.
    note("link reset: each link holds a count across its reset alone, read in the first cycle after the reset");
    for (int link = 0; link < LINKS; link++) begin
      logic [7:0] offsets[LINKS] = '{8'h10, LINK_HDR_ERRORS, 8'h1B, 8'h1D};
      logic [11:0] address = link_reg(link, offsets[link]);
      logic [31:0] held;
      reg_write_word(address, 32'h0);
      void'(send_new(link, link, 8));
      void'(send_new(link, link, 8, FAULT_HEADER_CRC));
      void'(send_new(link, link, 30, FAULT_EOP_EARLY, 12));
      seq_next[link][link] = seq_next[link][link] + 16'd3;
      void'(send_new(link, link, 8));
      void'(send_new(link, link, 8));
      drain();
      if (counters.since_write(address) == 0)
        error($sformatf("link reset: the traffic left no count in %s", counters.name(address)));
      claim_port();
      present(1'b0, address, 32'h0);
      assert_link_reset(link, LINK_RESET_CYCLES);
      @(link_released[link]);
      finish_access(1'b0, address, held);
      note($sformatf("link reset: %s reads %0d in the first cycle after the reset of link %0d", counters.name(address), held, link));
      if (held != 32'(counters.since_write(address)))
        error($sformatf("link reset: %s reads %0d in the first cycle after the reset, expected the %0d counted before it",
                        counters.name(address), held, counters.since_write(address)));
      expect_read(address, 0, "link reset: on the read after the one that followed the reset");
      wait_core(80);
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

  // Compare a link's counters with the events since their last write, over every read since then
  task automatic check_counters(int link, string what);
    for (int offset = LINK_HDR_ERRORS; offset <= LINK_CRC_ERRORS; offset++)
      expect_count(link_reg(link, 8'(offset)), counters.since_write(link_reg(link, 8'(offset))), what);

    // PACKETS_s counts every record of the stream that the header names, header errors included
    for (int offset = LINK_STREAM_BASE; offset < LINK_STREAM_BASE + 4 * (CONTROL_STREAM + 1); offset++)
      expect_count(link_reg(link, 8'(offset)), counters.since_write(link_reg(link, 8'(offset))), what);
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

  // Let the recorder take the word on the pins, with rec_ready high for one edge
  // The exact edges are driven at the falling edge, so that no simulator
  // can let a core edge see them early.
  task automatic take_held_word();
    while (rec_valid !== 1'b1)
      @(posedge core_clk);
    @(negedge core_clk);
    rec_ready <= 1'b1;
    @(negedge core_clk);
    rec_ready <= 1'b0;
    @(posedge core_clk);
  endtask

  // A RECORDS read that starts at edge E counts every record whose last word
  // the recorder took at edge E - 1 or earlier. A record taken at E or later
  // is counted after the read's clear. The recorder takes one record and
  // holds the last word of the next, which it then takes at E + offset.
  // A CTRL write of 3 in place of the read clears RECORDS at the same edge,
  // so the next read returns 0 or 1 where the read would have returned 2 or 1.
  task automatic records_edges(bit clear_all);
    int start = 4;
    logic [31:0] value;
    logic [31:0] next;
    bit seen;
    logic [11:0] address = clear_all ? REG_CTRL : REG_RECORDS;
    logic [31:0] written = clear_all ? 32'h3 : 32'h0;
    string access = clear_all ? "CTRL write of 3" : "RECORDS read";
    for (int offset = -2; offset <= 1; offset++) begin
      bit counted = offset < 0;
      note($sformatf("gating: a %s starting at edge E, a record's last word taken at E %s %0d",
                     access, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
      ready_mode = READY_STALL;
      wait_core(2);
      ready_mode = READY_HELD;
      reg_read(REG_RECORDS, value);
      void'(send_new(1, 1, 0));
      void'(send_new(1, 1, 0));
      repeat (3)
        take_held_word();
      while (rec_valid !== 1'b1 || rec_last !== 1'b1)
        @(posedge core_clk);
      wait_core(4);

      // Present the address at edge 0 and start the read at edge start
      claim_port();
      present(clear_all, address, written);
      seen = 0;
      value = 32'h0;
      for (int edge_index = 1; edge_index <= start + 12 && !(seen && edge_index > start + offset); edge_index++) begin
        @(negedge core_clk);
        rec_ready <= (edge_index == start + offset);
        if (edge_index == start) begin
          reg_req <= 1'b1;
          reg_busy = 1;
        end
        if (seen)
          reg_req <= 1'b0;
        @(posedge core_clk);
        if (edge_index > start && !seen && reg_ack === 1'b1) begin
          value = reg_rdata;
          seen = 1;
        end
      end
      @(negedge core_clk);
      reg_req <= 1'b0;
      @(posedge core_clk);
      reg_busy = 0;
      counters.note(clear_all, address, clear_all ? written : value);
      port_taken = 0;
      if (!seen)
        error($sformatf("no reg_ack for the %s at the edge of a record", access));
      reg_read(REG_RECORDS, next);
      if (clear_all) begin
        note($sformatf("gating: RECORDS reads %0d after the CTRL write of 3", next));
        if (value != 32'd0 || next != (counted ? 32'd0 : 32'd1))
          error($sformatf("a CTRL write of 3 at E with the last word taken at E %s %0d returns %0d, and RECORDS then reads %0d, expected 0 and %0d",
                          (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 0 : 1));
      end else begin
        note($sformatf("gating: RECORDS read %0d, then %0d", value, next));
        if (value != (counted ? 32'd2 : 32'd1) || next != (counted ? 32'd0 : 32'd1))
          error($sformatf("RECORDS read at E with the last word taken at E %s %0d gives %0d and then %0d, expected %0d and %0d",
                          (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 2 : 1, counted ? 0 : 1));
      end
      ready_mode = READY_ALWAYS;
      drain();

      // The bench notes the clear after the take, so restart the sum by a write
      if (clear_all)
        reg_write_word(REG_RECORDS, 32'h0);
    end
  endtask

  // Start a read of PACKETS_1 of link 2 at each of 16 consecutive cycles
  // around the packet that it counts. Whichever side of the clear the event
  // falls on, the value read and the next read must add up to one.
  task automatic sweep_partition_read();
    int lead = 4;
    logic [11:0] address = link_reg(2, 8'(LINK_STREAM_BASE + 4 * 1));
    logic [31:0] value;
    logic [31:0] next;
    int seen_in_read = 0;
    string outcomes = "";
    note("gating: reads of link 2 PACKETS_1 started at 16 consecutive cycles around a packet, gating off");
    reg_write_word(REG_CTRL, 32'h0);
    for (int offset = 0; offset < 16; offset++) begin
      plf_packet packet;
      reg_read(address, value);
      claim_port();
      present(1'b0, address, 32'h0);
      packet = send_new(2, 1, 0);
      while (packet.sample_ps < 0)
        @(posedge core_clk);
      wait_core(lead + offset);
      @(negedge core_clk);
      finish_access(1'b0, address, value);
      drain();
      reg_read(address, next);
      outcomes = {outcomes, $sformatf(" %0d+%0d", value, next)};
      if (value == 32'd1)
        seen_in_read++;
      if (value + next != 32'd1)
        error($sformatf("link 2 PACKETS_1 read %0d cycles after the start word, then again, gives %0d and %0d for one packet",
                        lead + offset, value, next));
    end
    note($sformatf("gating: link 2 PACKETS_1 by offset:%s", outcomes));
    if (seen_in_read == 0 || seen_in_read == 16)
      error($sformatf("the reads of link 2 PACKETS_1 did not straddle the packet's count (%0d of 16 saw it)", seen_in_read));
    reg_write_word(REG_CTRL, 32'h1);
  endtask


  // Start a CTRL write of 3 to link 2 at each of 16 consecutive cycles around
  // a packet of stream 1. The clear leaves PACKETS_1 at 1 where the count
  // comes at or after its edge and at 0 where it comes before, and the
  // offsets must give both.
  task automatic sweep_partition_clear();
    int lead = 4;
    logic [11:0] address = link_reg(2, 8'(LINK_STREAM_BASE + 4 * 1));
    logic [31:0] value;
    logic [31:0] after_clear;
    int kept = 0;
    string outcomes = "";
    note("gating: CTRL writes of 3 to link 2 started at 16 consecutive cycles around a packet, gating off");
    reg_write_word(REG_CTRL, 32'h0);
    for (int offset = 0; offset < 16; offset++) begin
      plf_packet packet;
      reg_read(address, value);
      claim_port();
      present(1'b1, link_reg(2, LINK_CTRL), 32'h3);
      packet = send_new(2, 1, 0);
      while (packet.sample_ps < 0)
        @(posedge core_clk);
      wait_core(lead + offset);
      @(negedge core_clk);
      finish_access(1'b1, link_reg(2, LINK_CTRL), value);
      drain();
      reg_read(address, after_clear);
      outcomes = {outcomes, $sformatf(" %0d", after_clear)};
      if (after_clear == 32'd1)
        kept++;
      else if (after_clear != 32'd0)
        error($sformatf("link 2 PACKETS_1 reads %0d after a CTRL write of 3 around one packet", after_clear));

      // The bench notes the clear after the count, so restart the sum by a write
      reg_write_word(address, 32'h0);
    end
    note($sformatf("gating: link 2 PACKETS_1 after the clear by offset:%s", outcomes));
    if (kept == 0 || kept == 16)
      error($sformatf("the CTRL writes of 3 did not straddle the count of link 2 PACKETS_1 (%0d of 16 kept it)", kept));
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  function automatic bit counter_dead(logic [11:0] address);
    return address[11:8] != 4'h0 && (address[7:0] == 8'(LINK_STREAM_BASE + 4 * CONTROL_STREAM + 1) ||
                                     address[7:0] == 8'(LINK_STREAM_BASE + 4 * CONTROL_STREAM + 2));
  endfunction

  // Read every counter and compare the sum of its reads with the events since its last clear
  task automatic expect_every_count(string what);
    for (int index = 0; index < plf_counters::COUNT; index++) begin
      logic [11:0] address = counters.address_of(index);
      expect_count(address, counters.since_write(address), what);
    end
  endtask

  // Copies on two links at once, and packets of one link alone
  // A logged packet on each link first brings stream 3 to the sequence
  // number before the copies', because a copy that the window drops leaves
  // no record that could show a sequence gap.
  int next_group = 100;
  function automatic void copies_and_singles(int pairs);
    for (int n = 0; n < pairs; n++) begin
      int left = n % 2;
      plf_packet packet;
      plf_packet twin;
      seq_next[left + 2][3] = seq_next[left][3];
      void'(send_new(left, 3, 4));
      void'(send_new(left + 2, 3, 8));
      idle(left + 2, 20);
      idle(left, 20);
      packet = make(left, 3, 0);
      twin = retransmit(packet, left + 2);
      seq_next[left + 2][3] = seq_next[left][3];
      packet.group = next_group;
      twin.group = next_group;
      next_group++;
      send(packet);
      send(twin);
      idle(left, 20);
      idle(left + 2, 20);
      void'(send_new(1 - left, n % STREAMS, 8 + 4 * n));
      idle(1 - left, 20);
    end
  endfunction

  // Give every live counter of both levels a count, and check that each holds one
  task automatic count_everything(string what);
    plf_packet good[$];
    for (int link = 0; link < LINKS; link++) begin
      for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
        plf_packet packet = send_new(link, stream, 8 + 4 * stream);
        if (stream < STREAMS)
          good.push_back(packet);
        seq_next[link][stream] = seq_next[link][stream] + 16'd3;
        void'(send_new(link, stream, 8));
        void'(send_new(link, stream, 12, FAULT_PAYLOAD_CRC));
        void'(send_new(link, stream, 12, FAULT_HEADER_CRC));
        void'(send_new(link, stream, 24, FAULT_EOP_EARLY, 10));
        idle(link, 12);
      end
      stray(link, 2);
      idle(link, 10);
      void'(send_new(link, 0, 4));
    end
    copies_and_singles(2);
    drain();
    foreach (good[n]) begin
      send(retransmit(good[n], good[n].link));
      idle(good[n].link, 10);
    end
    drain();
    for (int index = 0; index < plf_counters::COUNT; index++) begin
      logic [11:0] address = counters.address_of(index);
      if (!counter_dead(address) && counters.since_write(address) == 0)
        error($sformatf("%s: %s holds no count before the case", what, counters.name(address)));
    end
  endtask

  // Revision 3: a CTRL write with bit 1 set clears every counter of its level, and no other access does
  task automatic clear_all_cases();
    logic [31:0] data;
    logic [31:0] idle_value;
    note("gating: every counter holds a count, then CTRL reads with write data 0xFFFFFFFF, CTRL writes of 1, and IDLE and TIMEOUT writes with bit 1");
    count_everything("no clear");
    reg_access(1'b0, REG_CTRL, 32'hFFFF_FFFF, data);
    if (data !== 32'h1)
      error($sformatf("CTRL read with write data 0xFFFFFFFF returns %h, expected 1", data));
    for (int link = 0; link < LINKS; link++) begin
      reg_access(1'b0, link_reg(link, LINK_CTRL), 32'hFFFF_FFFF, data);
      if (data !== 32'h1)
        error($sformatf("link %0d CTRL read with write data 0xFFFFFFFF returns %h, expected 1", link, data));
    end
    reg_write_word(REG_CTRL, 32'h1);
    for (int link = 0; link < LINKS; link++)
      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
    reg_read(REG_IDLE, idle_value);
    reg_write_word(REG_IDLE, idle_value | 32'h2);
    reg_expect(REG_IDLE, 32'hFFFF_FFFF, idle_value | 32'h2, "IDLE after a write with bit 1 set");
    reg_write_word(REG_IDLE, idle_value);
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'h1002);
      reg_expect(link_reg(link, LINK_TIMEOUT), 32'hFFFF_FFFF, 32'h1002, "link TIMEOUT after a write with bit 1 set");
      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'd4096);
    end
    expect_every_count("gating: after accesses that must clear nothing");

    note("gating: a CTRL write of 3 at the top clears RECORDS and COPIES and leaves the partitions' counters");
    count_everything("top CTRL write of 3");
    reg_write_word(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a write of 3");
    expect_every_count("gating: after a top CTRL write of 3");

    note("gating: a CTRL write of 3 to link 1 clears its counters and leaves the others");
    count_everything("link 1 CTRL write of 3");
    reg_write_word(link_reg(1, LINK_CTRL), 32'h3);
    reg_expect(link_reg(1, LINK_CTRL), 32'hFFFF_FFFF, 32'h1, "link 1 CTRL after a write of 3");
    expect_every_count("gating: after a CTRL write of 3 to link 1");

    note("gating: CTRL writes of 2 turn gating off at the top and capture off on link 0, and clear both levels");
    count_everything("CTRL writes of 2");
    reg_write_word(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write of 2");
    wait_core(20);
    reg_expect(REG_GATES, 32'hFFFF_FFFF, 32'h1F, "GATES after a CTRL write of 2");
    reg_write_word(link_reg(0, LINK_CTRL), 32'h2);
    capture_on[0] = 0;
    reg_expect(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF, 32'h0, "link 0 CTRL after a write of 2");
    expect_every_count("gating: after CTRL writes of 2");
    for (int link = 0; link < LINKS; link++)
      void'(send_new(link, 2, 16));
    stray(0, 2);
    drain();
    expect_every_count("gating: after packets with capture off on link 0");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    reg_write_word(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF);
    capture_on[0] = 1;
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a write of 0xFFFFFFFF");
    reg_expect(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF, 32'h1, "link 0 CTRL after a write of 0xFFFFFFFF");
    wait_core(20);
    void'(send_new(0, 1, 16));
    drain();
    expect_every_count("gating: after capture and gating were turned on by writes of 0xFFFFFFFF");

    note("gating: a CTRL write of 3 to link 2 while its gate is closed");
    count_everything("CTRL write of 3 to a closed partition");
    wait_gates_closed();
    reg_write_word(link_reg(2, LINK_CTRL), 32'h3);
    expect_every_count("gating: after a CTRL write of 3 to a closed partition");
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
    counters.restart();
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
    expect_count(REG_RECORDS, scoreboard.records, "gating");
    for (int link = 0; link < LINKS; link++) begin
      check_counters(link, "gating: after the errors");
      expect_count(link_reg(link, LINK_DROPPED), 0, "gating: after words dropped inside packets");
    end

    // Each read above cleared its counter, so new events must come before
    // the writes: the written counters must then read 0 and the others
    // must still hold the new events
    note("gating: new events, then one stream counter and HDR_ERRORS of each link cleared by a write");
    for (int link = 0; link < LINKS; link++) begin
      void'(send_new(link, link % STREAMS, 8));
      void'(send_new(link, link % STREAMS, 8, FAULT_HEADER_CRC));
      void'(send_new(link, (link + 1) % STREAMS, 8));
    end
    drain();
    for (int link = 0; link < LINKS; link++) begin
      reg_write_word(link_reg(link, 8'(LINK_STREAM_BASE + 4 * (link % STREAMS))), 32'h0);
      reg_write_word(link_reg(link, LINK_HDR_ERRORS), 32'h0);
    end
    for (int link = 0; link < LINKS; link++)
      check_counters(link, "gating: after one counter of each link was written");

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
      expect_count(link_reg(link, LINK_DROPPED), link + 1, "gating: after stray words");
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
      expect_count(link_reg(link, LINK_DROPPED), 0, "gating: after capture was off");
      check_counters(link, "gating: after capture was off");
    end

    // A write must clear what was counted since the last read
    note("gating: events after the last read of RECORDS and HDR_ERRORS, then a write clears both");
    reg_read(REG_RECORDS, data);
    reg_read(link_reg(0, LINK_HDR_ERRORS), data);
    void'(send_new(0, 1, 8, FAULT_HEADER_CRC));
    void'(send_new(0, 2, 8));
    drain();
    reg_write_word(REG_RECORDS, 32'h0);
    reg_write_word(link_reg(0, LINK_HDR_ERRORS), 32'h0);
    expect_read(REG_RECORDS, 0, "gating: after events and a write");
    expect_read(link_reg(0, LINK_HDR_ERRORS), 0, "gating: after events and a write");

    records_edges(0);
    sweep_partition_read();
    clear_all_cases();
    records_edges(1);
    sweep_partition_clear();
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
  // The banks run takes about 2,400 us, so its limit is longer.
  initial begin
    int limit_us;
    string name;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = ($value$plusargs("test=%s", name) && name == "banks") ? 3500 : 2000;
    #(longint'(limit_us) * 1_000_000);
    if (!finished) begin
      $display("ERROR [%s] watchdog: the run did not end within %0d us", now(), limit_us);
      finished = 1;
      $display("BENCH FAIL %s: watchdog after %0d us", test, limit_us);
      $error("watchdog");
      $finish;
    end
  end

  bit run_started;
  bit run_done;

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
    port_taken = 0;
    port_waiting = 0;
    reading_behind = 0;
    reader_busy = 0;
    reader_sweeps = 0;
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
    counters = new(scoreboard);
    scoreboard.verbose = $test$plusargs("verbose");

    $display("[%s] plf_tb: run %s, seed %0d, core clock %0d ps, link clocks %0d to %0d ps",
             now(), test, seed, period_from_plusargs(), link_period(LINKS - 1), link_period(0));
    check_example();
    power_on();
    run_start_edges = core_edges;
    if (!(test inside {"workload", "phase", "short", "replay", "alternate", "order", "link_reset", "resets", "gating", "idle", "random", "banks", "banks_behind",
                       "banks_markers_behind"})) begin
      error($sformatf("unknown run %s", test));
      run_done = 1;
    end
    run_started = 1;
    wait (run_done);
    finish_run();
  end

  // Each run in a process of its own
  // The simulator compiles every process into one function, so the runs are
  // kept apart to keep that function small.
  initial begin
    wait (run_started);
    if (test == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "phase") begin
      run_phase();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "short") begin
      run_short();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "replay") begin
      run_replay();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "alternate") begin
      run_alternate();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "order") begin
      run_order();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "link_reset") begin
      run_link_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "gating") begin
      run_gating();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "idle") begin
      run_idle();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "random") begin
      run_random();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "banks") begin
      run_banks();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "banks_behind") begin
      run_banks_behind();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "banks_markers_behind") begin
      run_banks_markers_behind();
      run_done = 1;
    end
  end

endmodule
