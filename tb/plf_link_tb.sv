// Link partition testbench
`timescale 1ps/1ps

module plf_link_tb;
  import plf_ref_pkg::*;
  import plf_score_pkg::*;

  localparam int     CORE_RESET_CYCLES = 8;
  localparam int     LINK_RESET_CYCLES = 4;
  localparam longint CORE_START_PS = 3000;
  localparam longint LINK_PERIOD_PS = 10_000;
  localparam longint SETTLE_PS = 48 * 10_000 + 80_000;
  localparam longint CROSSING_MARGIN_PS = 250_000;
  localparam int     SENDS = 4;
  localparam int     DRAIN_DELAY = 5;
  localparam int     HOLD_LEAD = 3;
  localparam int     COMMAND_LEAD = 5;
  localparam int     IDLE_CYCLES = 16;
  localparam int     ORDER_CYCLES = 16;
  localparam int     CFG_ACK_CYCLES = 4;
  localparam int     READ_BACK_CYCLES = 24;
  localparam int     HISTORY = 64;
  localparam logic [47:0] TIME_BOUNDARY = 48'h8000_0000_0000;
  localparam int     BOUNDARY_LEAD = 2500;
  localparam int     TIMEOUT_MARGIN = 100;

  // partition registers
  localparam logic [7:0] LINK_CTRL = 8'h00;
  localparam logic [7:0] LINK_TIMEOUT = 8'h01;
  localparam logic [7:0] LINK_HDR_ERRORS = 8'h02;
  localparam logic [7:0] LINK_CRC_ERRORS = 8'h03;
  localparam logic [7:0] LINK_DROPPED = 8'h04;
  localparam logic [7:0] LINK_STREAM_BASE = 8'h10;
  localparam int         COUNTERS = 3 + 4 * (CONTROL_STREAM + 1);
  localparam int         DROPPED_INDEX = 2;
  localparam int         SATURATING_WORDS = 65538;

  typedef enum int {DESC_AUTO, DESC_MANUAL} desc_mode_t;
  typedef enum int {SEND_AUTO, SEND_MANUAL} send_mode_t;

  typedef struct {
    plf_expect prediction;
    int        bank;
    int        first;
    int        words;
    bit        payload;
    bit        commanded;
  } record_t;

  typedef struct {
    plf_expect prediction;
    int        bank;
    int        first;
    int        words;
    int        sent;
    longint    command_cycle;
  } send_t;

  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          last;
  } drain_word_t;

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
  logic        core_clk_free;
  logic        core_clk;
  logic        core_rst_n;
  logic        lnk_clk;
  logic        lnk_rst_n;
  logic [15:0] lnk_data;
  logic        lnk_valid;
  logic        lnk_sop;
  logic        lnk_eop;
  logic [47:0] time_base;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        drain_cmd_valid;
  logic        drain_cmd_discard;
  logic [1:0]  drain_cmd_bank;
  logic [8:0]  drain_cmd_addr;
  logic        drain_hold;
  logic        drain_credit;
  logic        drain_credit_last;
  logic        drain_valid;
  logic        drain_first;
  logic        drain_last;
  logic [63:0] drain_data;
  logic        order_valid;
  logic [2:0]  order_stream;
  logic [47:0] order_time;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        gate_busy;
  logic        gate_wake;
  logic [7:0]  gate_stamp;
  logic        gate_stamp_valid;
  logic        gate_stamp_taken;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

`ifdef PLF_LINK_STREAMS
  plf_link #(.STREAMS(STREAMS)) dut (
`else
  plf_link dut (
`endif
    .lnk_clk           (lnk_clk),
    .lnk_rst_n         (lnk_rst_n),
    .lnk_data          (lnk_data),
    .lnk_valid         (lnk_valid),
    .lnk_sop           (lnk_sop),
    .lnk_eop           (lnk_eop),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .time_base         (time_base),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .drain_cmd_valid   (drain_cmd_valid),
    .drain_cmd_discard (drain_cmd_discard),
    .drain_cmd_bank    (drain_cmd_bank),
    .drain_cmd_addr    (drain_cmd_addr),
    .drain_hold        (drain_hold),
    .drain_credit      (drain_credit),
    .drain_credit_last (drain_credit_last),
    .drain_valid       (drain_valid),
    .drain_first       (drain_first),
    .drain_last        (drain_last),
    .drain_data        (drain_data),
    .order_valid       (order_valid),
    .order_stream      (order_stream),
    .order_time        (order_time),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .gate_busy         (gate_busy),
    .gate_wake         (gate_wake),
    .gate_stamp        (gate_stamp),
    .gate_stamp_valid  (gate_stamp_valid),
    .gate_stamp_taken  (gate_stamp_taken),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // bench state
  plf_ref         model;
  plf_scoreboard  scoreboard;
  plf_pool        pool;
  plf_packet      packets[$];
  placement_t     placed[int];
  drive_entry_t   link_queue[$];
  int             driven_packet;
  bit             driven_first;
  bit             driven_last;
  int             link_reset_left;
  bit             link_reset_on;
  longint         link_settle_ps;
  longint         link_edges;
  logic [15:0]    seq_next[8];
  int             core_reset_left;
  bit             core_reset_on;
  longint         core_settle_ps;
  longint         core_period_ps;
  logic [47:0]    time_top;
  logic [47:0]    time_input;
  logic [47:0]    time_base_start;
  logic [63:0]    rng;
  string          test;
  int             seed;
  bit             finished;
  bit             powered;
  bit             tracked;
  bit             capture_on;
  bit             keep_driving;
  longint         last_link_reset_ps;

  // gate model of the top
  bit             gating_on;
  logic           gate_enable;
  logic           gate_latched;
  int             idle_count;
  logic [1:0]     wake_sync;
  logic [2:0]     stopped_history;
  bit             asleep;
  longint         wake_ps;
  longint         wake_window_ps;

  // formatter model of the top
  desc_mode_t     desc_mode;
  send_mode_t     send_mode;
  longint         cycle;
  bit             credit_held;
  bit             word_one_due;
  logic [63:0]    word_zero;
  longint         ready_cycle;
  int             ready_owed;
  int             ready_delay;
  int             ready_wait;
  bit             random_mix;
  int             descriptors;
  int             readies_sent;
  record_t        window[$];
  send_t          sends[$];
  int             discard_percent;
  int             credit_percent;
  bit             credits_on;
  drain_word_t    drain_expect[longint];
  logic           hold_at[longint];
  longint         hold_start;
  bit             write_hold;
  longint         hold_pulses;
  longint         last_send_cycle;
  int             command_gap;
  int             send_limit;
  logic [2:0]     last_order_stream;
  logic [47:0]    last_order_time;
  longint         word_one_cycle;
  int             pending_commands[$];
  bit             pending_discard[$];

  // register port
  bit             cfg_due;
  bit             cfg_open;
  bit             cfg_was_write;
  logic [7:0]     cfg_next_addr;
  logic [15:0]    cfg_next_data;
  longint         cfg_cycle;
  logic [15:0]    cfg_result;
  bit             cfg_done;

  // counter accounting: events at the last clear and values read since
  int             counter_base[COUNTERS];
  int             counter_read[COUNTERS];
  int             dropped_events;
  bit             background_on;
  bit             background_done;
  int             background_reads;
  int             background_counts;
  logic [63:0]    background_rng;

  // order snapshots, checked when the packet's descriptor arrives
  logic [47:0]    order_seen_max[int];
  logic [2:0]     order_head_stream[int];
  logic [47:0]    order_head_time[int];
  longint         credit_gone_cycle;
  longint         drain_busy_cycle;

  // sends and places of the records, by packet
  int             commands_issued;
  longint         released_ps[int];
  longint         taken_ps[int];
  int             record_bank[int];
  int             record_first[int];
  bit             copies[int];
  int             handed_peak;
  int             slot_start[int];

  // A discard held back to the last credit of a send, and the cycles in
  // which a discard met a last credit of its bank at the pins
  int             tie_send;
  int             tie_discard;
  longint         last_credit_cycle;
  int             last_credit_bank;
  int             meetings;

  // read-backs that wait in a late write cycle, driven only where the pool
  // probe is bound in (tb/plf_link_pool_probe.sv) and the run has +pool_probe
  logic           probe_readback_late;
  logic [1:0]     probe_readback_bank;
  logic [8:0]     probe_readback_addr;
  logic           pool_probe_on;
  bit             probe_watch;
  int             late_meetings[$];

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
    core_clk_free = 1'b0;
    core_period_ps = period_from_plusargs();
    #(CORE_START_PS);
    forever begin
      core_clk_free = 1'b1;
      #(core_period_ps / 2);
      core_clk_free = 1'b0;
      #(core_period_ps / 2);
    end
  end

  initial begin
    lnk_clk = 1'b0;
    #(2300);
    forever begin
      lnk_clk = 1'b1;
      #(LINK_PERIOD_PS / 2);
      lnk_clk = 1'b0;
      #(LINK_PERIOD_PS / 2);
    end
  end

  // Gate the region clock as the top's latch-based gate does
  always @(negedge core_clk_free)
    gate_latched <= gate_enable;

  assign core_clk = core_clk_free & gate_latched;

  function automatic bit bench_busy();
    return cfg_due || cfg_open || ready_owed > 0 || sends.size() > 0 || pending_commands.size() > 0 ||
           drain_expect.size() > 0 || word_one_due || !credit_held;
  endfunction

  // ungated branch: time base register, gate enable, wake synchronizer and stamp
  always @(posedge core_clk_free) begin
    bit reason;
    time_top <= time_top + 48'd1;
    time_input <= time_top;
    time_base <= time_input;

    if (core_reset_left > 0) begin
      if (!core_reset_on)
        begin_core_reset();
      core_reset_left--;
    end else if (core_reset_on) begin
      core_reset_on = 0;
      core_rst_n <= 1'b1;
      core_settle_ps = $time + SETTLE_PS;
    end

    // Stamp the wake edge when the region was stopped in the four cycles before
    // The four include this edge, so a gate that closed just as the wake flag
    // crosses still gives a stamp.
    if (wake_sync[0] && !wake_sync[1] && (stopped_history != 3'h0 || !gate_latched) && !core_reset_on && !gate_stamp_valid) begin
      gate_stamp <= time_top[7:0];
      gate_stamp_valid <= 1'b1;
    end
    wake_sync <= {wake_sync[0], gate_wake === 1'b1};
    stopped_history <= {stopped_history[1:0], !gate_latched};

    reason = core_reset_on || !gating_on || gate_busy === 1'b1 || wake_sync[1] || bench_busy() || gate_stamp_valid;
    if (reason) begin
      idle_count = 0;
      gate_enable <= 1'b1;
    end else if (idle_count < IDLE_CYCLES) begin
      idle_count++;
    end else begin
      gate_enable <= 1'b0;
    end
  end

  function automatic void begin_core_reset();
    core_reset_on = 1;
    core_rst_n <= 1'b0;
    if (powered) begin
      note("core reset asserted");
      scoreboard.core_reset();
    end
    window.delete();
    sends.delete();
    drain_expect.delete();
    pending_commands.delete();
    pending_discard.delete();
    word_one_due = 0;
    ready_owed = 0;
    credit_held = 1;
    readies_sent = descriptors;
    cfg_due = 0;
    cfg_open = 0;
    pool.reset();
    placed.delete();
    rebase_counters();
    gate_stamp_valid <= 1'b0;
    gate_stamp <= 8'h0;
  endfunction

  // link driver
  always @(posedge lnk_clk) begin
    drive_entry_t entry;
    plf_packet packet;
    link_edges++;
    if (driven_packet >= 0) begin
      packet = packets[driven_packet];
      if (packet.words_sampled < HEADER_WORDS)
        packet.header_ps[packet.words_sampled] = $time;
      packet.words_sampled++;
      if (driven_first)
        packet_sampled(packet);
      if (driven_last)
        packet.end_ps = $time;
    end
    driven_packet = -1;
    driven_first = 0;
    driven_last = 0;

    if (link_reset_left > 0) begin
      if (!link_reset_on)
        begin_link_reset();
      link_reset_left--;
    end else if (link_reset_on) begin
      link_reset_on = 0;
      lnk_rst_n <= 1'b1;
      link_settle_ps = $time + SETTLE_PS;
    end

    if ((link_reset_on && !keep_driving) || link_queue.size() == 0) begin
      lnk_valid <= 1'b0;
      lnk_sop <= 1'b0;
      lnk_eop <= 1'b0;
    end else begin
      entry = link_queue.pop_front();
      if (entry.first)
        packet_starts(packets[entry.packet]);
      lnk_data <= entry.data;
      lnk_valid <= entry.valid;
      lnk_sop <= entry.sop;
      lnk_eop <= entry.eop;
      driven_packet = entry.packet;
      driven_first = entry.first;
      driven_last = entry.last;
    end
  end

  function automatic void packet_starts(plf_packet packet);
    plf_expect prediction;
    if (link_reset_on || !capture_on)
      packet.forbidden = 1;
    else if ($time < link_settle_ps || core_reset_on || $time < core_settle_ps)
      packet.may_lose = 1;
    prediction = model.predict(packet);
    scoreboard.add(prediction);
  endfunction

  function automatic void packet_sampled(plf_packet packet);
    packet.sample_ps = $time;
    if (asleep) begin
      asleep = 0;
      wake_ps = $time;
    end
    if (wake_ps >= 0 && $time > wake_ps && $time <= wake_ps + wake_window_ps)
      packet.wake_ps = wake_ps;
    if (packet.prediction != null)
      scoreboard.sampled(packet.prediction);
  endfunction

  function automatic void begin_link_reset();
    int open = -1;
    link_reset_on = 1;
    lnk_rst_n <= 1'b0;
    last_link_reset_ps = $time;
    note("link reset asserted");
    if (link_queue.size() > 0 && !link_queue[0].first)
      open = link_queue[0].packet;
    while (!keep_driving && link_queue.size() > 0 && !link_queue[0].first && (link_queue[0].packet == open || open < 0))
      void'(link_queue.pop_front());
    scoreboard.link_reset(0, $time, CROSSING_MARGIN_PS);
  endfunction

  // Region clock: every partition port, counted in the partition's cycles
  always @(posedge core_clk) begin
    longint c;
    c = cycle;
    cycle++;
    if (!powered || finished) begin
      credit_held = 1;
      drive_idle();
    end else begin
      check_quiet_values(c);
      if (core_reset_on) begin
        check_reset_values();
        drive_idle();
      end else begin
        monitor_descriptor(c);
        monitor_probe();
        monitor_drain(c);
        monitor_hold(c);
        monitor_order(c);
        monitor_config(c);
        monitor_meetings(c);
        drive_ready(c);
        drive_commands(c);
        drive_credits(c);
        drive_config(c);
      end
    end
    if (gate_stamp_taken === 1'b1 && !core_reset_on) begin
      if (!gate_stamp_valid)
        error("gate_stamp_taken without a valid stamp");
      gate_stamp_valid <= 1'b0;
      gate_stamp <= 8'h0;
    end
  end

  task automatic drive_idle();
    desc_ready <= 1'b0;
    drain_cmd_valid <= 1'b0;
    drain_cmd_discard <= 1'b0;
    drain_cmd_bank <= 2'b0;
    drain_cmd_addr <= 9'b0;
    drain_credit <= 1'b0;
    drain_credit_last <= 1'b0;
    cfg_req <= 1'b0;
  endtask

  // Values the interface fixes while their valid is low
  function automatic void check_quiet_values(longint c);
    if (desc_valid !== 1'b1 && desc_data !== 64'h0)
      error($sformatf("desc_data is %h while desc_valid is low", desc_data));
    if (drain_valid !== 1'b1 && {drain_data, drain_first, drain_last} !== 66'h0)
      error($sformatf("drain_data %h, drain_first %b, drain_last %b while drain_valid is low", drain_data, drain_first, drain_last));
    if (cfg_ack !== 1'b1 && cfg_rdata !== 16'h0)
      error($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
    if (order_valid !== 1'b1 && !core_reset_on && (order_stream !== last_order_stream || order_time !== last_order_time))
      error($sformatf("order_stream %0d and order_time %0d changed while order_valid is low (were %0d and %0d)",
                      order_stream, order_time, last_order_stream, last_order_time));
    if (core_reset_on) begin
      last_order_stream = 3'h0;
      last_order_time = 48'h0;
    end else begin
      last_order_stream = order_stream;
      last_order_time = order_time;
    end
  endfunction

  function automatic void check_reset_values();
    if ({desc_valid, drain_valid, drain_first, drain_last, cfg_ack, order_valid} !== 6'h0)
      error($sformatf("desc_valid %b, drain_valid %b, drain_first %b, drain_last %b, cfg_ack %b, order_valid %b during core reset",
                      desc_valid, drain_valid, drain_first, drain_last, cfg_ack, order_valid));
    if ({order_stream, order_time} !== 51'h0)
      error($sformatf("order_stream %0d and order_time %0d during core reset, expected 0", order_stream, order_time));
  endfunction

  // Take a descriptor word by word and hand it to the scoreboard
  function automatic void monitor_descriptor(longint c);
    logic [63:0] words[$];
    record_t record;
    logic [5:0] status;
    logic [11:0] length;
    if (desc_valid !== 1'b1) begin
      if (word_one_due)
        error("descriptor word 1 did not follow word 0 in the next cycle");
      word_one_due = 0;
      return;
    end
    if (!word_one_due) begin
      if (!credit_held)
        error("descriptor word 0 without a credit");
      if (c < ready_cycle + 2)
        error($sformatf("descriptor word 0 %0d cycles after desc_ready, 2 at the earliest", c - ready_cycle));
      credit_held = 0;
      credit_gone_cycle = c;
      word_zero = desc_data;
      word_one_due = 1;
      return;
    end
    word_one_due = 0;
    word_one_cycle = c;
    descriptors++;
    status = desc_data[48:43];
    length = desc_data[60:49];
    words.push_back(word_zero);
    words.push_back({2'b00, desc_data[63:61], 3'b000, length, 2'b00, status, 4'h0, desc_data[31:0]});
    scoreboard.last_match = null;
    scoreboard.check(words, $time, 1);
    if (scoreboard.last_match == null)
      return;
    record.prediction = scoreboard.last_match;
    taken_ps[record.prediction.packet.id] = $time;
    check_after_end(record.prediction.packet);
    record.bank = int'(desc_data[42:41]);
    record.first = int'(desc_data[40:32]);
    record.payload = (status & 6'h39) == 0 && length != 0;
    record.words = record.payload ? (int'(length) + 3) / 4 : 0;
    record.commanded = 0;
    check_placement(record);
    check_order_snapshots(record.prediction, word_zero[47:0]);

    // descriptor-only records need no command and let their bank go
    if (record.payload) begin
      window.push_back(record);
      record_bank[record.prediction.packet.id] = record.bank;
      record_first[record.prediction.packet.id] = record.first;
      if (window_waiting() + sends.size() > handed_peak)
        handed_peak = window_waiting() + sends.size();
    end else begin
      released_ps[record.prediction.packet.id] = $time;
    end
    if (desc_mode == DESC_AUTO)
      ready_owed++;
  endfunction

  // The descriptor words are written at the packet's end, which its last word
  // at the pins precedes. A header error ends at its word 3 and a missing eop
  // before the words that follow it, and a link reset cuts a packet where it
  // stands.
  function automatic void check_after_end(plf_packet packet);
    if (packet.header_bad() || packet.fault == FAULT_EOP_MISSING ||
        (last_link_reset_ps >= 0 && packet.sample_ps <= last_link_reset_ps))
      return;
    if (driven_packet == packet.id) begin
      error($sformatf("%s: descriptor before its last word reached the pins", packet.describe()));
      return;
    end
    foreach (link_queue[i])
      if (link_queue[i].packet == packet.id) begin
        error($sformatf("%s: descriptor before its last word reached the pins", packet.describe()));
        return;
      end
  endfunction

  function automatic void check_placement(record_t record);
    plf_packet packet = record.prediction.packet;
    string what = packet.describe();
    if (!record.payload) begin
      if (record.bank != 0 || record.first != 0)
        error($sformatf("%s: a record without payload names bank %0d word %0d, not 0 and 0", what, record.bank, record.first));
    end else if (record.bank >= BANKS || (record.words > LONG_WORDS && record.first != 0)) begin
      error($sformatf("%s: payload of %0d words at bank %0d word %0d, a bank that is not built or a long line not at word 0",
                      what, record.words, record.bank, record.first));
    end
    if (!placed.exists(packet.id))
      return;
    if (placed[packet.id].lost)
      error($sformatf("%s has a record, but the line banks had no place for it", what));
    if (record.payload && !placed[packet.id].lost &&
        (record.bank != placed[packet.id].bank || record.first != placed[packet.id].first))
      error($sformatf("%s: payload at bank %0d word %0d, the placement rules give bank %0d word %0d", what,
                      record.bank, record.first, placed[packet.id].bank, placed[packet.id].first));
  endfunction

  // One desc_ready pulse for each descriptor taken
  function automatic void drive_ready(longint c);
    bit pulse = 0;
    if (ready_owed > 0 && word_one_cycle + 2 + ready_delay <= c && !credit_held && readies_sent < descriptors) begin
      if (ready_wait > 0) begin
        ready_wait--;
      end else begin
        pulse = 1;
        ready_owed--;
        readies_sent++;
        ready_cycle = c + 1;
        credit_held = 1;
        ready_wait = random_mix ? random_range(0, 6) : 0;
      end
    end
    desc_ready <= pulse;
  endfunction

  // Issue send or discard commands for the records that the window took
  function automatic void drive_commands(longint c);
    int index = -1;
    bit discard = 0;
    drain_cmd_valid <= 1'b0;
    drain_cmd_discard <= 1'b0;
    drain_cmd_bank <= 2'b0;
    drain_cmd_addr <= 9'b0;

    // leave the port to a discard that goes with the next credit, the last of its send
    if (tie_send >= 0 && sends.size() > 0 && sends[0].prediction.packet.id == tie_send &&
        sends[0].sent == sends[0].words - 1)
      return;

    // drop each copy as soon as its descriptor is out, in either mode
    foreach (window[i])
      if (!window[i].commanded && copies.exists(window[i].prediction.packet.id)) begin
        issue(i, 1, c + 1);
        return;
      end

    if (send_mode == SEND_AUTO) begin
      while (window.size() > 0 && window[0].commanded)
        void'(window.pop_front());
      foreach (window[i])
        if (!window[i].commanded) begin
          index = i;
          break;
        end
      if (index < 0)
        return;
      discard = random_range(0, 99) < discard_percent;
      if (!discard && (sends.size() >= send_limit || c < last_send_cycle + command_gap))
        return;
    end else begin
      if (pending_commands.size() == 0)
        return;
      index = pending_commands[0];
      discard = pending_discard[0];
      if (!discard && sends.size() >= SENDS)
        return;
      void'(pending_commands.pop_front());
      void'(pending_discard.pop_front());
    end
    issue(index, discard, c + 1);
  endfunction

  function automatic void issue(int index, bit discard, longint at);
    send_t send;
    window[index].commanded = 1;
    commands_issued++;
    drain_cmd_valid <= 1'b1;
    drain_cmd_discard <= discard;
    drain_cmd_bank <= 2'(window[index].bank);
    drain_cmd_addr <= 9'(window[index].first);
    if (discard) begin
      released_ps[window[index].prediction.packet.id] = $time + core_period_ps;
      if (tracked)
        pool.let_go(window[index].bank, (window[index].first - 2 + BANK_WORDS) % BANK_WORDS);
      return;
    end
    if (tracked)
      pool.start_send(window[index].bank);
    send.prediction = window[index].prediction;
    send.bank = window[index].bank;
    send.first = window[index].first;
    send.words = window[index].words;
    send.sent = 0;
    send.command_cycle = at;
    sends.push_back(send);
    last_send_cycle = at;
    drain_busy_cycle = at;
  endfunction

  // Credits for the oldest send, as the formatter's rules allow
  function automatic void drive_credits(longint c);
    longint at = c + 1;
    drain_word_t word;
    bit hold_before;
    drain_credit <= 1'b0;
    drain_credit_last <= 1'b0;
    if (sends.size() == 0 || !credits_on)
      return;
    hold_before = hold_at.exists(at - HOLD_LEAD) ? hold_at[at - HOLD_LEAD] : 1'b1;
    if (hold_before !== 1'b0 || at < sends[0].command_cycle + COMMAND_LEAD)
      return;
    if (random_range(0, 99) >= credit_percent)
      return;
    word.data = sends[0].prediction.payload[sends[0].sent];
    word.first = sends[0].sent == 0;
    word.last = sends[0].sent == sends[0].words - 1;
    drain_expect[at + DRAIN_DELAY] = word;
    drain_credit <= 1'b1;
    drain_credit_last <= word.last;
    drain_busy_cycle = at;
    sends[0].sent++;
    if (word.last) begin
      released_ps[sends[0].prediction.packet.id] = $time + core_period_ps;
      last_credit_cycle = at;
      last_credit_bank = sends[0].bank;
      if (tie_send == sends[0].prediction.packet.id)
        discard_with_last(at);
      if (tracked)
        pool.end_send(sends[0].bank, (sends[0].first + sends[0].words) % BANK_WORDS);
      void'(sends.pop_front());
    end
  endfunction

  // Discard the held-back record in the cycle of the last credit
  function automatic void discard_with_last(longint at);
    int index = -1;
    foreach (window[i])
      if (window[i].prediction.packet.id == tie_discard && !window[i].commanded)
        index = i;
    if (index < 0)
      error($sformatf("packet %0d was to be discarded with the last credit of packet %0d, but waits for no command",
                      tie_discard, tie_send));
    else
      issue(index, 1, at);
    tie_send = -1;
    tie_discard = -1;
  endfunction

  // Count the discards that meet a last credit of their own bank at the pins
  function automatic void monitor_meetings(longint c);
    if (c == last_credit_cycle && drain_credit === 1'b1 && drain_credit_last === 1'b1 &&
        drain_cmd_valid === 1'b1 && drain_cmd_discard === 1'b1 && drain_cmd_bank === 2'(last_credit_bank))
      meetings++;
  endfunction

  function automatic void monitor_drain(longint c);
    drain_word_t word;
    if (!drain_expect.exists(c)) begin
      if (drain_valid !== 1'b0)
        error("drain_valid without a credit 5 cycles before");
      return;
    end
    word = drain_expect[c];
    drain_expect.delete(c);
    if (drain_valid !== 1'b1) begin
      error("no drain word 5 cycles after its credit");
      return;
    end
    if (drain_data !== word.data || drain_first !== word.first || drain_last !== word.last)
      error($sformatf("drain word %h first %b last %b, expected %h first %b last %b",
                      drain_data, drain_first, drain_last, word.data, word.first, word.last));
  endfunction

  // Keep each read-back address that waits in a late payload write cycle
  function automatic void monitor_probe();
    if (!probe_watch || !pool_probe_bound() || probe_readback_late !== 1'b1)
      return;
    late_meetings.push_back({21'h0, probe_readback_bank, probe_readback_addr});
  endfunction

  // drain_hold is high for a write still running in the sent bank, or for two cycles of a read-back
  function automatic void monitor_hold(longint c);
    hold_at[c] = drain_hold;
    if (hold_at.exists(c - HISTORY))
      hold_at.delete(c - HISTORY);
    if ($isunknown(drain_hold)) begin
      error("drain_hold is unknown");
      return;
    end
    if (drain_hold) begin
      if (hold_start < 0)
        hold_start = c;
      if (sends.size() == 0 && c > drain_busy_cycle + DRAIN_DELAY + 2)
        error("drain_hold is high while no send is queued");
      return;
    end
    if (hold_start < 0)
      return;
    if (c - hold_start != 2 && !write_hold && tracked)
      error($sformatf("drain_hold was high for %0d cycles without a write in the sent bank", c - hold_start));
    if (c - hold_start == 2)
      hold_pulses++;
    hold_start = -1;
  endfunction

  // Oldest packet that the partition still holds, as far as the bench can tell
  function automatic plf_expect oldest_held(output bit sure);
    sure = 1;
    foreach (scoreboard.pending[0][i]) begin
      plf_expect prediction = scoreboard.pending[0][i];
      if (!scoreboard.required(prediction)) begin
        sure = 0;
        return null;
      end
      if (prediction.packet.sample_ps < 0)
        return null;
      return prediction;
    end
    return null;
  endfunction

  function automatic void monitor_order(longint c);
    bit sure;
    plf_expect oldest = oldest_held(sure);
    plf_packet packet;
    longint due_ps;
    if ($isunknown(order_valid)) begin
      error("order_valid is unknown");
      return;
    end
    if (!sure)
      return;
    if (oldest == null) begin
      if (order_valid && link_queue.size() == 0 && driven_packet < 0 && c > word_one_cycle + 1 &&
          scoreboard.by_start.size() == 0 && $time > link_edges_quiet_ps())
        error("order_valid is high while the partition holds no packet");
      return;
    end
    packet = oldest.packet;
    due_ps = packet.sample_ps + LINK_PERIOD_PS + ORDER_CYCLES * core_period_ps;
    if ($time < due_ps)
      return;
    if (!order_valid) begin
      error($sformatf("order_valid is low while %s waits", packet.describe()));
      return;
    end
    if (!order_seen_max.exists(packet.id) || order_time > order_seen_max[packet.id])
      order_seen_max[packet.id] = order_time;

    // An open packet is shown as it is. A header error ends at word 3, and
    // its descriptor may then be read back while its last words still arrive.
    if (packet.end_ps < 0 && !(packet.header_bad() && packet.words_sampled >= HEADER_WORDS) && order_stream !== packet.stream)
      error($sformatf("order_stream is %0d while %s is open and oldest", order_stream, packet.describe()));

    // a descriptor that waits for its credit stands in the head register
    if (packet.end_ps >= 0 && $time > packet.end_ps + 40 * core_period_ps && !credit_held &&
        c > credit_gone_cycle + 30 && c > drain_busy_cycle + 30) begin
      order_head_stream[packet.id] = order_stream;
      order_head_time[packet.id] = order_time;
    end
  endfunction

  longint quiet_since_ps;
  function automatic longint link_edges_quiet_ps();
    return quiet_since_ps + 30 * core_period_ps;
  endfunction

  always @(posedge lnk_clk)
    if (link_queue.size() > 0 || driven_packet >= 0 || lnk_valid === 1'b1)
      quiet_since_ps = $time;

  function automatic void check_order_snapshots(plf_expect prediction, logic [47:0] stamp);
    int id = prediction.packet.id;
    if (order_seen_max.exists(id)) begin
      if (order_seen_max[id] > stamp)
        error($sformatf("order_time reached %0d while %s was oldest, later than its timestamp %0d", order_seen_max[id], prediction.packet.describe(), stamp));
      order_seen_max.delete(id);
    end
    if (order_head_time.exists(id)) begin
      if (order_head_time[id] !== stamp || order_head_stream[id] !== prediction.packet.stream)
        error($sformatf("order_ showed stream %0d time %0d while the descriptor of %s (time %0d) waited in the head register",
                        order_head_stream[id], order_head_time[id], prediction.packet.describe(), stamp));
      order_head_time.delete(id);
      order_head_stream.delete(id);
    end
  endfunction

  // register port
  function automatic void monitor_config(longint c);
    if (cfg_ack === 1'b1) begin
      if (!cfg_open)
        error("cfg_ack without a request");
      else if (c - cfg_cycle < 1 || c - cfg_cycle > CFG_ACK_CYCLES)
        error($sformatf("cfg_ack %0d cycles after cfg_req, 1 to 4 allowed", c - cfg_cycle));
      cfg_result = cfg_rdata;
      if (cfg_was_write && cfg_rdata !== 16'h0)
        error($sformatf("a write returned cfg_rdata %h", cfg_rdata));
      cfg_open = 0;
      cfg_done = 1;
    end else if (cfg_open && c - cfg_cycle > CFG_ACK_CYCLES) begin
      error("no cfg_ack within 4 cycles");
      cfg_open = 0;
      cfg_done = 1;
    end
  endfunction

  function automatic void drive_config(longint c);
    cfg_req <= 1'b0;
    if (!cfg_due || cfg_open)
      return;
    cfg_due = 0;
    cfg_open = 1;
    cfg_cycle = c + 1;
    cfg_req <= 1'b1;
    cfg_write <= cfg_was_write;
    cfg_addr <= cfg_next_addr;
    cfg_wdata <= cfg_next_data;
  endfunction

  task automatic cfg_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] result);
    int waited = 0;
    cfg_was_write = write;
    cfg_next_addr = address;
    cfg_next_data = data;
    cfg_done = 0;
    cfg_due = 1;
    while (!cfg_done && waited < 400) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (!cfg_done)
      error($sformatf("register %02h was never acknowledged", address));
    result = cfg_result;
    account_access(write, address, write ? data : result);
    cfg_write <= 1'b0;
    cfg_addr <= 8'h0;
    cfg_wdata <= 16'h0;
    @(posedge core_clk_free);
  endtask

  task automatic cfg_write_word(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    cfg_access(1, address, data, ignored);
  endtask

  task automatic cfg_expect(logic [7:0] address, logic [15:0] value, string what);
    logic [15:0] data;
    cfg_access(0, address, 16'h0, data);
    if (data !== value)
      error($sformatf("register %02h (%s) reads %0d, expected %0d", address, what, data, value));
  endtask

  function automatic logic [7:0] counter_address(int stream, int kind);
    return LINK_STREAM_BASE + 8'(4 * stream + kind);
  endfunction

  function automatic string counter_name(int stream, int kind);
    string names[4] = '{"PACKETS", "GAPS", "REPLAYS", "CUT"};
    return $sformatf("%s_%0d", names[kind], stream);
  endfunction

  // Counter index: HDR_ERRORS, CRC_ERRORS and DROPPED, then four for each stream
  function automatic int counter_index(logic [7:0] address);
    if (address >= LINK_HDR_ERRORS && address <= LINK_DROPPED)
      return int'(address - LINK_HDR_ERRORS);
    if (address >= LINK_STREAM_BASE && address < LINK_STREAM_BASE + 8'(COUNTERS - 3))
      return 3 + int'(address - LINK_STREAM_BASE);
    return -1;
  endfunction

  function automatic logic [7:0] counter_register(int index);
    if (index < 3)
      return LINK_HDR_ERRORS + 8'(index);
    return LINK_STREAM_BASE + 8'(index - 3);
  endfunction

  function automatic string counter_label(int index);
    string names[3] = '{"HDR_ERRORS", "CRC_ERRORS", "DROPPED"};
    if (index < 3)
      return names[index];
    return counter_name((index - 3) / 4, (index - 3) % 4);
  endfunction

  // Events so far: the tallies of the records taken, and the words outside
  // packets that the run knows to be counted
  function automatic int counter_events(int index);
    int total = 0;
    if (index == DROPPED_INDEX)
      return dropped_events;
    if (index < 2) begin
      for (int stream = 0; stream < 8; stream++)
        total += scoreboard.tally[0][stream][4 + index];
      return total;
    end
    return scoreboard.tally[0][(index - 3) / 4][(index - 3) % 4];
  endfunction

  // Count that a settled counter holds, unless it saturated
  function automatic int counter_due(int index);
    return counter_events(index) - counter_base[index] - counter_read[index];
  endfunction

  // A read returns what was counted since the last access and clears the
  // counter, so the bench adds up every read since the last write. A read of
  // a saturated counter has lost the counts above all ones and starts the
  // sum again. A CTRL write with bit 1 set clears every counter.
  function automatic void account_access(bit write, logic [7:0] address, logic [15:0] value);
    int index = counter_index(address);
    if (write && address == LINK_CTRL && value[1]) begin
      rebase_counters();
      return;
    end
    if (index < 0)
      return;
    if (write || (value === 16'hFFFF && counter_due(index) >= 65535)) begin
      counter_base[index] = counter_events(index);
      counter_read[index] = 0;
    end else if (!$isunknown(value)) begin
      counter_read[index] += int'(value);
    end
  endfunction

  // After a core reset every counter is 0
  function automatic void rebase_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_base[index] = counter_events(index);
      counter_read[index] = 0;
    end
  endfunction

  // Read a counter once its events have settled: the reads since the last
  // write and this one must add up to the events since that write
  task automatic counter_expect(logic [7:0] address, string what);
    int index = counter_index(address);
    int earlier = counter_read[index];
    int events = counter_events(index) - counter_base[index];
    int due = (counter_due(index) > 65535) ? 65535 : counter_due(index);
    logic [15:0] data;
    cfg_access(0, address, 16'h0, data);
    if (data !== 16'(due)) begin
      error($sformatf("register %02h (%s) reads %0d, expected %0d (%0d events since the last write, %0d read before)",
                      address, what, data, due, events, earlier));
      counter_base[index] = counter_events(index);
      counter_read[index] = 0;
    end
  endtask

  // Compare every counter with the tally of the records taken
  task automatic check_counters(string when);
    for (int index = 0; index < COUNTERS; index++)
      counter_expect(counter_register(index), {counter_label(index), " ", when});
  endtask

  // Read every counter over and over while the run goes on
  task automatic read_in_background();
    logic [15:0] data;
    int index = 0;
    while (background_on) begin
      cfg_access(0, counter_register(index), 16'h0, data);
      background_reads++;
      if (data != 16'h0)
        background_counts++;
      index = (index + 1) % COUNTERS;
      background_rng = background_rng ^ (background_rng << 13);
      background_rng = background_rng ^ (background_rng >> 7);
      background_rng = background_rng ^ (background_rng << 17);
      wait_core(int'(background_rng[31:0] % 32'd48));
    end
    background_done = 1;
  endtask

  task automatic start_background_reads();
    background_on = 1;
    background_done = 0;
    fork
      read_in_background();
    join_none
  endtask

  // Stop the reads, then one more of each counter must complete its sum
  task automatic finish_background_reads(string when);
    background_on = 0;
    while (!background_done)
      @(posedge core_clk_free);
    note($sformatf("%s: %0d counter reads in the background, %0d of them not 0", when, background_reads, background_counts));
    if (background_counts == 0)
      error("no read in the background found a count, so the sums show nothing");
    check_counters({"after the reads in the background of ", when});
  endtask

  // traffic helpers
  function automatic plf_packet make(int stream, int length, fault_t fault = FAULT_NONE, int cut_at = 0);
    plf_packet packet = new();
    packet.link = 0;
    packet.stream = 3'(stream);
    packet.seq = seq_next[stream];
    seq_next[stream] = seq_next[stream] + 16'd1;
    packet.length = 12'(length);
    packet.seed = random_int();
    packet.fault = fault;
    packet.cut_at = cut_at;
    packet.build();
    packet.id = packets.size();
    packets.push_back(packet);
    return packet;
  endfunction

  function automatic plf_packet retransmit(plf_packet original);
    plf_packet packet = original.clone();
    packet.id = packets.size();
    packets.push_back(packet);
    return packet;
  endfunction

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
      link_queue.push_back(entry);
    end
  endfunction

  function automatic void send(plf_packet packet);
    send_words(packet, 0, packet.words.size());
  endfunction

  function automatic plf_packet send_new(int stream, int length, fault_t fault = FAULT_NONE, int cut_at = 0);
    plf_packet packet = make(stream, length, fault, cut_at);
    send(packet);
    return packet;
  endfunction

  function automatic void idle(int cycles);
    drive_entry_t entry;
    entry = '0;
    entry.packet = -1;
    for (int i = 0; i < cycles; i++)
      link_queue.push_back(entry);
  endfunction

  // Words without sop outside any packet
  function automatic void stray(int count);
    drive_entry_t entry;
    entry = '0;
    entry.packet = -1;
    entry.valid = 1'b1;
    for (int i = 0; i < count; i++) begin
      entry.data = 16'(16'hA500 + i);
      link_queue.push_back(entry);
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk_free);
  endtask

  task automatic wait_link_quiet();
    while (link_queue.size() > 0 || driven_packet >= 0)
      @(posedge core_clk_free);
    wait_core(2);
  endtask

  task automatic wait_sampled(plf_packet packet);
    while (packet.end_ps < 0)
      @(posedge core_clk_free);
  endtask

  // Wait until every required record was handed over and every send drained
  task automatic drain(int limit_us = 100);
    longint start_ps;
    wait_link_quiet();
    start_ps = $time;
    while (scoreboard.outstanding() > 0 || sends.size() > 0 || drain_expect.size() > 0 || word_one_due ||
           (send_mode == SEND_AUTO && window_waiting() > 0)) begin
      if ($time - start_ps > longint'(limit_us) * 1_000_000) begin
        error($sformatf("drain: %0d records outstanding, %0d sends open after %0d us", scoreboard.outstanding(), sends.size(), limit_us));
        break;
      end
      wait_core(8);
    end
    wait_core(60);
  endtask

  function automatic int window_waiting();
    int count = 0;
    foreach (window[i])
      if (!window[i].commanded)
        count++;
    return count;
  endfunction

  // Send one packet and let every event of it end before the next, tracking its slot
  task automatic place_one(plf_packet packet, bit wait_readback = 1);
    placement_t slot = pool.place(packet.slot_payload());
    send(packet);
    wait_sampled(packet);
    pool.end_write(slot, !packet.framing_bad());
    placed[packet.id] = slot;
    if (slot.overflow)
      require_status(packet, 8'h10);
    if (slot.lost) begin
      packet.prediction.optional = 1;
      packet.prediction.drop(OUT_FULL);
      model.lose(packet.prediction);
    end
    wait_core(wait_readback ? 40 : 16);
  endtask

  function automatic void require_status(plf_packet packet, logic [7:0] bits);
    plf_expect prediction = packet.prediction;
    logic [7:0] status = prediction.status[0] | bits;
    logic [7:0] care = prediction.care[0];
    bit crc = prediction.crc_care[0];
    logic [31:0] value = prediction.crc_value[0];
    prediction.drop(OUT_FULL);
    prediction.drop(OUT_OVERFLOW);
    prediction.add(OUT_OVERFLOW, status, care, crc, value);
    model.resolve(prediction, OUT_OVERFLOW, status[CRC_ERR]);
  endfunction

  function automatic int slot_words(plf_packet packet);
    return 2 + packet.slot_payload();
  endfunction

  // Return a credit for every descriptor taken and for each one to come
  function automatic void automatic_ready();
    desc_mode = DESC_AUTO;
    ready_owed = descriptors - readies_sent;
  endfunction

  // Send one descriptor's credit back
  task automatic return_credit();
    int waited = 0;
    ready_owed++;
    while (ready_owed > 0 && waited < 300) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (ready_owed > 0)
      ready_owed--;
    wait_core(12);
  endtask

  task automatic command(int index, bit discard);
    pending_commands.push_back(index);
    pending_discard.push_back(discard);
    while (pending_commands.size() > 0)
      @(posedge core_clk_free);
  endtask

  function automatic int window_index(plf_packet packet);
    foreach (window[i])
      if (window[i].prediction.packet == packet)
        return i;
    return -1;
  endfunction

  // run: mixed traffic with every kind of record, random credits, discards and stalls
  task automatic run_traffic();
    int rounds;
    plf_packet last_good;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 6;
    note($sformatf("traffic: %0d rounds of mixed packets, random desc_ready delays, discards and credit stalls", rounds));
    start_background_reads();
    discard_percent = 15;
    credit_percent = 80;
    random_mix = 1;
    send_limit = SENDS - 1;
    ready_delay = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int n = 0; n < 20; n++) begin
        int chance = random_range(0, 99);
        int stream = random_range(0, STREAMS);
        int length = (stream == CONTROL_STREAM) ? random_range(0, 32) : random_range(0, (chance > 92) ? 1200 : 120);
        plf_packet packet = null;
        if (chance < 5)
          packet = send_new(stream, length, FAULT_PAYLOAD_CRC);
        else if (chance < 9)
          packet = send_new(stream, length, FAULT_HEADER_CRC);
        else if (chance < 12)
          packet = send_new(random_range(5, 7), length, FAULT_STREAM);
        else if (chance < 16 && length > 4)
          packet = send_new(stream, length, FAULT_EOP_EARLY, random_range(1, length + 5));
        else if (chance < 19)
          packet = send_new(stream, length, FAULT_CUT_BY_SOP, random_range(1, (length < 1) ? 5 : 6));
        else if (chance < 24 && last_good != null)
          send(retransmit(last_good));
        else if (chance < 26)
          packet = send_new(stream, length, FAULT_EOP_MISSING);
        else begin
          if (chance < 30)
            seq_next[stream] = seq_next[stream] + 16'(random_range(2, 9));
          packet = send_new(stream, length);
          if (stream < STREAMS)
            last_good = packet;
        end
        if (packet != null)
          packet.may_overflow = 1;
        idle(random_range(0, 12));
      end
      wait_link_quiet();
      note($sformatf("traffic: round %0d of %0d, %0d descriptors so far", round + 1, rounds, descriptors));
    end
    drain();
    discard_percent = 0;
    credit_percent = 100;
    random_mix = 0;
    send_limit = SENDS;

    // Cut good headers right after their start
    // A packet cut one pixel after its header ends in the cycle in which its
    // slot is placed. The link offsets step the packet through the phases of
    // the crossing, so some of them reach the lane in consecutive cycles.
    note("traffic: good headers cut by an eop or the next sop after 1 to 3 pixels, behind a packet without payload");
    for (int pixels = 1; pixels <= 3; pixels++) begin
      for (int offset = 0; offset < 4; offset++) begin
        void'(send_new(offset, 0));
        idle(offset);
        void'(send_new((offset + 1) % (STREAMS + 1), 12, FAULT_EOP_EARLY, HEADER_WORDS + pixels + 1));
        idle(6);
        void'(send_new(offset, 0));
        idle(offset);
        void'(send_new(CONTROL_STREAM, 12, FAULT_CUT_BY_SOP, HEADER_WORDS + pixels));
        void'(send_new(offset, 8));
        idle(6);
      end
    end
    drain();

    // Let the record before be drained from another bank
    note("traffic: packets cut one pixel after the start while the record before drains from its bank");
    for (int gap = 0; gap < 24; gap++) begin
      void'(send_new(gap % STREAMS, 40));
      idle(gap);
      void'(send_new((gap + 1) % STREAMS, 12, FAULT_EOP_EARLY, HEADER_WORDS + 2));
      idle(40);
      void'(send_new(gap % STREAMS, 40));
      idle(gap);
      void'(send_new((gap + 2) % STREAMS, 12, FAULT_CUT_BY_SOP, HEADER_WORDS + 1));
      void'(send_new(CONTROL_STREAM, 0));
      idle(40);
    end
    drain();
    finish_background_reads("traffic");
  endtask

  // run: up to four queued sends, discards between them, commands on the last credit
  task automatic run_sends();
    plf_packet batch[$];
    note("sends: four records handed over, then four sends in consecutive cycles");
    send_mode = SEND_MANUAL;
    for (int round = 0; round < 6; round++) begin
      batch.delete();
      window.delete();
      for (int n = 0; n < 6; n++) begin
        batch.push_back(send_new(n % STREAMS, 8 + 12 * ((n + round) % 5)));
        idle(30);
      end
      wait_link_quiet();
      wait_core(80);
      if (window.size() != batch.size())
        error($sformatf("sends: %0d records with payload in the window, expected %0d", window.size(), batch.size()));

      // four sends at once, then a discard and a send while they drain
      credits_on = round % 2 == 0;
      for (int i = 0; i < SENDS && i < window.size(); i++) begin
        pending_commands.push_back(i);
        pending_discard.push_back(0);
      end
      while (pending_commands.size() > 0)
        @(posedge core_clk_free);
      credits_on = 1;
      if (window.size() > SENDS) begin
        command(SENDS, 1);
        while (sends.size() >= SENDS)
          @(posedge core_clk_free);
        command(SENDS + 1, 0);
      end
      drain();
    end

    // next command in the cycle of the last credit of the record before
    note("sends: each next send issued in the cycle of the last credit");
    window.delete();
    batch.delete();
    for (int n = 0; n < 8; n++) begin
      batch.push_back(send_new(n % STREAMS, 4 + 4 * n));
      idle(24);
    end
    wait_link_quiet();
    wait_core(80);
    for (int i = 0; i < window.size(); i++) begin
      pending_commands.push_back(i);
      pending_discard.push_back(0);
      while (pending_commands.size() > 0)
        @(posedge core_clk_free);
      while (sends.size() > 0 && sends[0].sent < sends[0].words - 1)
        @(posedge core_clk);
    end
    drain();
    send_mode = SEND_AUTO;
  endtask

  // run: the slot placement rules, set-aside banks, OVERFLOW and packets without a record
  task automatic run_pool();
    plf_packet held[$];
    plf_packet lost[$];
    plf_packet packet;
    logic [15:0] count;
    int cut = 0;
    int sizes[15] = '{1600, 1600, 1600, 1600, 400, 100, 300, 100, 400, 2000, 4, 8, 20, 0, 12};
    note("pool: slots placed by the rules with nothing sent, descriptors held back");
    tracked = 1;
    send_mode = SEND_MANUAL;
    desc_mode = DESC_MANUAL;
    pool.reset();
    cfg_write_word(8'h13 + 4 * 1, 16'h0);
    cfg_write_word(8'h10 + 4 * 1, 16'h0);

    // large lines fill the banks, a set-aside bank takes slots again, then OVERFLOW
    foreach (sizes[i]) begin
      packet = make(1, sizes[i]);
      place_one(packet, 0);
      held.push_back(packet);
    end

    // a header error, a marker and a cut packet name no bank
    packet = make(1, 16, FAULT_HEADER_CRC);
    place_one(packet, 0);
    held.push_back(packet);
    packet = make(1, 12, FAULT_EOP_EARLY, 9);
    place_one(packet, 0);
    held.push_back(packet);
    packet = retransmit(held[10]);
    place_one(packet, 0);
    held.push_back(packet);

    // descriptors only, until no bank takes two words
    while (pool.choose(2) >= 0 && held.size() < 40) begin
      packet = make(1, 24);
      place_one(packet, 0);
      held.push_back(packet);
    end
    packet = make(1, 0);
    place_one(packet, 0);
    lost.push_back(packet);
    note($sformatf("pool: %0d packets placed, the next finds no place in any bank", held.size()));

    // hand every descriptor over and check each record's place
    for (int i = 0; i < held.size() + 2; i++)
      return_credit();
    foreach (held[i])
      if (held[i].prediction.matched == 0)
        error($sformatf("%s has no descriptor", held[i].describe()));
    foreach (lost[i])
      if (lost[i].prediction.matched > 0)
        error($sformatf("%s has a descriptor, but no bank had two words for it", lost[i].describe()));
    foreach (held[i])
      if (held[i].prediction.matched > 0 && held[i].prediction.outcome == OUT_OVERFLOW)
        cut++;
    cfg_expect(8'h10 + 4 * 1, 16'(held.size() + lost.size()), "PACKETS_1");
    cfg_expect(8'h13 + 4 * 1, 16'(cut + lost.size() + 1), "CUT_1");

    // send the held records and free every bank
    automatic_ready();
    send_mode = SEND_AUTO;
    drain();
    pool.empty();

    // a long line's descriptor in the register, and a second one that finds it taken
    note("pool: two lines of more than 510 words while the descriptor register is taken");
    send_mode = SEND_MANUAL;
    desc_mode = DESC_MANUAL;
    held.delete();
    for (int n = 0; n < 2; n++) begin
      packet = make(2, 8);
      place_one(packet, 1);
      held.push_back(packet);
    end
    for (int n = 0; n < 2; n++) begin
      packet = make(2, 2044 + n);
      place_one(packet, 0);
      held.push_back(packet);
    end
    packet = make(2, 40);
    place_one(packet, 0);
    held.push_back(packet);
    for (int i = 0; i < held.size() + 1; i++)
      return_credit();
    automatic_ready();
    send_mode = SEND_AUTO;
    drain();
    pool.empty();

    // A long header cut short keeps its descriptor in words 0 and 1 of its
    // own bank until it is read back, and later slots go beside it
    note("pool: two 2048-pixel headers cut short, queued with their descriptors in their own banks");
    send_mode = SEND_MANUAL;
    desc_mode = DESC_MANUAL;
    held.delete();
    for (int n = 0; n < 2; n++) begin
      packet = make(1, 0);
      place_one(packet, 1);
      pool.let_go(placed[packet.id].bank);
      held.push_back(packet);
    end
    for (int n = 0; n < 2; n++) begin
      packet = make(1, 2048, FAULT_CUT_BY_SOP, HEADER_WORDS);
      place_one(packet, 0);
      held.push_back(packet);
    end
    for (int n = 0; n < 12; n++) begin
      packet = make(1, 200);
      place_one(packet, 0);
      held.push_back(packet);
    end
    for (int i = 0; i < held.size() + 1; i++)
      return_credit();
    automatic_ready();
    send_mode = SEND_AUTO;
    drain();
    pool.empty();

    // 64 addresses fill the queue, and the next packet gets no record
    note("pool: the address queue holds 64 descriptors, the 65th packet gets no record");
    send_mode = SEND_MANUAL;
    desc_mode = DESC_MANUAL;
    held.delete();
    cfg_write_word(8'h13 + 4 * 3, 16'h0);
    cfg_write_word(8'h10 + 4 * 3, 16'h0);
    tracked = 0;
    for (int n = 0; n < ADDRESS_QUEUE + 2; n++) begin
      packet = make(3, 0);
      send(packet);
      idle(4);
      held.push_back(packet);
    end
    packet = make(3, 0);
    send(packet);
    wait_link_quiet();
    wait_core(80);
    packet.prediction.optional = 1;
    packet.prediction.drop(OUT_FULL);
    model.lose(packet.prediction);
    held.push_back(packet);

    // one handed over at once, one in the head register, 64 in the queue
    for (int i = 0; i < ADDRESS_QUEUE + 4; i++)
      return_credit();
    if (held[held.size() - 1].prediction.matched != 0)
      error("the packet that found 64 addresses queued has a descriptor");
    for (int i = 0; i < held.size() - 1; i++)
      if (held[i].prediction.matched == 0)
        error($sformatf("%s has no descriptor", held[i].describe()));
    cfg_expect(8'h10 + 4 * 3, 16'(held.size()), "PACKETS_3");
    cfg_expect(8'h13 + 4 * 3, 16'h1, "CUT_3");
    automatic_ready();
    send_mode = SEND_AUTO;
    tracked = 0;
    drain();
  endtask

  // run: a slot placed as its bank empties, held bursts sent while more arrive,
  // and bursts held back with their credits
  task automatic run_banks();
    plf_packet burst[$];
    if (case_on("shared"))
      shared_slots();

    if (case_on("reuse")) begin
      note($sformatf("banks: %0d line banks, a slot placed in the cycle in which a record without payload releases its bank", BANKS));
      for (int length = 25; length <= 32; length++)
        reuse_emptied_bank(length, 1 + (length - 25) % 4);
    end
    if (case_on("straddle"))
      straddle_slot();

    // Each held count brings a slot due while the banks with room are
    // under drain, and each case stays within the plan's limits
    if (case_on("held")) begin
      note("banks: held bursts sent at once while more packets arrive");
      held_burst(100, BANKS + 18, 2 * (BANKS + 18));
      held_burst(200, BANKS + 8, BANKS + 22);
      held_burst(25, 30, 70);
    end

    // The next bursts hold back the credits as well, so the descriptors
    // wait in the partition while the banks fill
    if (case_on("late"))
      late_write_readback();
    if (case_on("held_back")) begin
      note("banks: bursts held back to the plan's limits, then sent at once, and one with a pause in the commands");

      // Four banks would hold 72 packets of 100 pixels, but the partition
      // keeps only 65 descriptors while the credits are held back
      if (BANKS == 2)
        held_back_burst(100, 60, 35, 0, 0, 0, burst);
      else
        note("banks: 100 pixels held back to the banks' limit needs two banks, not run");
      held_back_burst(200, BANKS * 15, BANKS * 9 - 1, 0, 0, 0, burst);
      held_back_burst(100, BANKS * 25, BANKS * 10, BANKS * 5, BANKS * 1500, 0, burst);
    end

    // Slots let go ahead of packets that wait for their commands
    note("banks: records without payload and dropped copies ahead of packets that wait for their commands");
    if (case_on("heads_replay"))
      heads_without_payload(OUT_REPLAY);
    if (case_on("heads_trunc"))
      heads_without_payload(OUT_TRUNC);
    if (case_on("heads_header"))
      heads_without_payload(OUT_HEADER);
    if (case_on("copies"))
      copies_ahead();
    if (case_on("copies_behind"))
      copies_behind_unsent();
    if (case_on("between_markers"))
      between_unsent(OUT_REPLAY);
    if (case_on("between_copies"))
      between_unsent(OUT_FULL);
    if (case_on("long_replay"))
      long_without_payload(OUT_REPLAY);
    if (case_on("long_trunc"))
      long_without_payload(OUT_TRUNC);
    if (case_on("long_overflow"))
      long_without_payload(OUT_OVERFLOW);

    // Released slots between held records, and slots that found no room
    note("banks: slots let go between held records, and 2-word slots of packets that found no room");
    if (case_on("credit_and_discard"))
      credit_and_discard();
    // Slots let go behind an older packet while younger ones are held come
    // back only as the next of those is sent, so these two cases are listed
    // misses that run only when named
    if (miss_on("copies_behind_older"))
      behind_older(OUT_FULL);
    if (miss_on("markers_behind_older"))
      behind_older(OUT_REPLAY);
    if (case_on("overflow_trunc"))
      overflow_kept_short(OUT_TRUNC);
    if (case_on("overflow_replay"))
      overflow_kept_short(OUT_REPLAY);
  endtask

  // Run a listed miss only when +case names it
  function automatic bit miss_on(string name);
    string only;
    if ($value$plusargs("case=%s", only) && only == name)
      return 1;
    note($sformatf("banks: %s is a listed miss, run only with +case=%s", name, name));
    return 0;
  endfunction

  // With +case=NAME the run takes only the named case
  function automatic bit case_on(string name);
    string only;
    if (!$value$plusargs("case=%s", only))
      return 1;
    return only == name;
  endfunction

  // A bank under drain takes a slot only when no other bank can. One
  // record's send waits without credits while lines fill every other bank,
  // and the next two packets then share the sent bank.
  task automatic shared_slots();
    plf_packet record;
    plf_packet packet;
    plf_packet chosen[$];
    int index;
    note("banks: a send waits without credits while lines fill the other banks, then two packets share its bank");
    tracked = 1;
    pool.reset();
    send_mode = SEND_MANUAL;
    record = make(0, 400);
    place_one(record, 1);
    chosen.push_back(record);
    index = window_index(record);
    if (index < 0) begin
      error("banks: the record to be sent has no descriptor");
    end else begin
      credits_on = 0;
      write_hold = 1;
      command(index, 0);
    end
    for (int n = 1; n < BANKS; n++) begin
      packet = make(0, 2040);
      place_one(packet, 1);
      chosen.push_back(packet);
    end
    // A packet that finds no slot counts in CUT_0 at its header. The two are
    // made optional for the order check, so that such a loss is reported by
    // the counter and by the records rather than by order_valid.
    cfg_write_word(counter_address(0, 3), 16'h0);
    for (int n = 0; n < 2; n++) begin
      placement_t slot;
      packet = make(0, 100);
      slot = pool.place(packet.slot_payload());
      send(packet);
      while (packet.prediction == null)
        @(posedge core_clk_free);
      packet.prediction.optional = 1;
      wait_sampled(packet);
      pool.end_write(slot, 1);
      placed[packet.id] = slot;
      chosen.push_back(packet);
      if (slot.bank != placed[record.id].bank)
        error($sformatf("banks: the placement rules put %s in bank %0d, not in the sent bank %0d",
                        packet.describe(), slot.bank, placed[record.id].bank));
      wait_core(40);
      counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s, placed in the sent bank", packet.describe()));
    end

    // credits again, then every record in full
    credits_on = 1;
    send_mode = SEND_AUTO;
    drain();
    write_hold = 0;
    tracked = 0;
    require_full(chosen, "banks, two slots in a bank under drain");
  endtask

  // Slots of 73 words fill a bank to word 510. Once the records before the
  // bank's second one are sent, the next slot goes to word 511 of the same
  // bank, so its descriptor straddles the end of the ring and its payload
  // starts at word 1.
  task automatic straddle_slot();
    plf_packet chosen[$];
    plf_packet packet;
    placement_t slot;
    int bank = -1;
    int oldest = -1;
    note("banks: slots of 73 words up to word 510 of a bank, then a slot at word 511 once the bank's oldest record is sent");

    // A record without pixels ends with every other bank free, which sets
    // the open bank aside, so the pool starts as after a reset
    void'(send_new(0, 0));
    wait_link_quiet();
    wait_core(40);
    tracked = 1;
    pool.reset();
    send_mode = SEND_MANUAL;
    window.delete();
    while (bank < 0 && chosen.size() < 4 * BANKS + 8) begin
      packet = make(0, 284);
      place_one(packet, 1);
      chosen.push_back(packet);
      for (int b = 0; b < BANKS; b++)
        if (pool.tail[b] == BANK_WORDS - 1)
          bank = b;
    end
    if (bank < 0) begin
      error("banks: no bank reached word 511 with slots of 73 words");
      send_mode = SEND_AUTO;
      drain();
      tracked = 0;
      return;
    end

    // send in order up to the bank's oldest record
    foreach (chosen[n])
      if (oldest < 0 && placed[chosen[n].id].bank == bank)
        oldest = n;
    for (int n = 0; n <= oldest; n++) begin
      int index = window_index(chosen[n]);
      if (index < 0) begin
        error($sformatf("banks: %s has no record to send", chosen[n].describe()));
        continue;
      end
      command(index, 0);
    end
    while (sends.size() > 0)
      @(posedge core_clk_free);
    wait_core(20);

    packet = make(0, 284);
    place_one(packet, 1);
    chosen.push_back(packet);
    slot = placed[packet.id];
    if (slot.bank != bank || slot.first != 1)
      error($sformatf("banks: the placement rules put %s at bank %0d word %0d, not at bank %0d word 1",
                      packet.describe(), slot.bank, slot.first, bank));
    send_mode = SEND_AUTO;
    drain();
    tracked = 0;
    require_full(chosen, "banks, a slot across the end of a bank");
  endtask

  // Records of 30 pixels hold every bank but one, with their sends withheld.
  // A packet without pixels takes the last bank alone and releases it when
  // its descriptor is read back, as the next slot is placed there.
  task automatic reuse_emptied_bank(int length, int behind_length);
    plf_packet holders[$];
    plf_packet empty;
    plf_packet reused;
    plf_packet behind;
    bit taken[BANKS];
    int last_bank = -1;
    int index;
    int reused_at;
    int behind_at;
    send_mode = SEND_MANUAL;
    for (int n = 0; n < BANKS - 1; n++) begin
      holders.push_back(send_new(0, 30));
      idle(10);
    end
    wait_link_quiet();
    wait_core(40);
    foreach (holders[n]) begin
      index = window_index(holders[n]);
      if (index < 0) begin
        error($sformatf("banks: %s has no record", holders[n].describe()));
        continue;
      end
      taken[window[index].bank] = 1;
    end
    foreach (taken[bank])
      if (!taken[bank] && last_bank < 0)
        last_bank = bank;

    // no pixels, one idle link cycle, then two packets back to back
    empty = send_new(0, 0);
    idle(1);
    reused = send_new(0, length);
    behind = send_new(0, behind_length);
    wait_link_quiet();
    wait_core(60);

    // Both slots follow the empty one's two words in the same bank
    reused_at = window_index(reused);
    behind_at = window_index(behind);
    if (reused_at < 0 || behind_at < 0) begin
      error($sformatf("banks: %s or %s has no record", reused.describe(), behind.describe()));
    end else begin
      if (window[reused_at].bank != last_bank || window[behind_at].bank != last_bank)
        error($sformatf("banks: %s in bank %0d and %s in bank %0d, the free bank was %0d",
                        reused.describe(), window[reused_at].bank, behind.describe(), window[behind_at].bank, last_bank));
      if (window[reused_at].first != 2 && window[reused_at].first != 4)
        error($sformatf("banks: %s has its payload at word %0d, 2 or 4 expected", reused.describe(), window[reused_at].first));
      if (window[behind_at].first != window[reused_at].first + window[reused_at].words + 2)
        error($sformatf("banks: %s has its payload at word %0d, over the slot of %s at words %0d to %0d",
                        behind.describe(), window[behind_at].first, reused.describe(),
                        window[reused_at].first - 2, window[reused_at].first + window[reused_at].words - 1));
    end

    // send every record and require each in full
    send_mode = SEND_AUTO;
    drain();
    holders.push_back(empty);
    holders.push_back(reused);
    holders.push_back(behind);
    require_full(holders, $sformatf("banks, %0d and %0d pixels behind an emptied bank", length, behind_length));
  endtask

  // A burst of packets of one length at full rate. The top's side takes
  // every descriptor but sends nothing until the slot of the last held
  // packet is due, then sends at once while the rest of the burst arrives.
  task automatic held_burst(int length, int held, int count);
    plf_packet burst[$];
    note($sformatf("banks: %0d packets of %0d pixels, %0d held before the first send", count, length, held));
    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    send_mode = SEND_MANUAL;
    for (int n = 0; n < count; n++)
      burst.push_back(send_new(0, length));
    while (burst[held - 1].words_sampled < HEADER_WORDS)
      @(posedge core_clk_free);
    send_mode = SEND_AUTO;
    drain(200);
    require_full(burst, $sformatf("banks, burst of %0d pixels", length));
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after the burst of %0d pixels", length));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after the burst of %0d pixels", length));
    check_unsent(burst, length, $sformatf("banks, burst of %0d pixels", length));
  endtask

  // A burst of one length at full rate. The top's side takes the first
  // descriptor and then neither returns a credit nor sends a command until
  // the given packet has started. From then on it takes each descriptor at
  // once and sends each record as soon as the drain rules allow. With
  // pause_cycles set, it stops sending for a while once pause_after records
  // were commanded, or from the start with pause_after at 0. The first
  // copies of the burst are dropped, each as soon as its descriptor is out.
  task automatic held_back_burst(int length, int count, int held, int pause_after, int pause_cycles, int copies_first,
                                 output plf_packet burst[$]);
    string what = $sformatf("banks, %0d packets of %0d pixels held back until %0d started", count, length, held);
    plf_packet packet;
    int first_command;
    if (copies_first > 0)
      what = $sformatf("%s, the first %0d dropped as copies", what, copies_first);
    if (pause_cycles > 0)
      what = $sformatf("%s, sends paused for %0d cycles after %0d records", what, pause_cycles, pause_after);
    note(what);
    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    if (!credit_held)
      error($sformatf("%s: the partition holds no credit at the start", what));
    desc_mode = DESC_MANUAL;
    send_mode = SEND_MANUAL;
    for (int n = 0; n < count; n++) begin
      packet = make(0, length);
      if (n < copies_first)
        copies[packet.id] = 1;
      send(packet);
      burst.push_back(packet);
    end
    while (burst[held - 1].sample_ps < 0)
      @(posedge core_clk_free);
    note($sformatf("banks: packet %0d of the burst started, credits and commands from now on", held - 1));
    late_meetings.delete();
    probe_watch = 1;
    handed_peak = 0;
    first_command = commands_issued;
    automatic_ready();
    if (pause_cycles == 0 || pause_after > 0)
      send_mode = SEND_AUTO;
    while (commands_issued - first_command < pause_after)
      @(posedge core_clk_free);
    if (pause_cycles > 0) begin
      send_mode = SEND_MANUAL;
      note($sformatf("banks: %0d records commanded, no send for %0d cycles", commands_issued - first_command, pause_cycles));
      wait_core(pause_cycles);
      send_mode = SEND_AUTO;
    end
    drain(400);
    probe_watch = 0;
    note($sformatf("%s: at most %0d records with payload handed over and neither sent nor discarded", what, handed_peak));
    report_meetings(burst);
    require_full(burst, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(burst, length, what);
  endtask

  // Count at each packet's header the packets of the burst that still hold
  // their words and those whose descriptor is not yet taken, that one
  // included. A packet holds its words until its last credit or its discard
  // is registered, or, without payload, until its descriptor is taken, and
  // until every older packet of the burst has done so. The case holds only
  // within the plan's limits, the banks' space and 79 packets of a link.
  // While the top's side holds back its credits the partition alone keeps
  // the descriptors, in the address queue and the head register. The count
  // stops at the first packet not logged in full, since a partition that
  // fails may stop the drain.
  function automatic void check_unsent(plf_packet burst[$], int length, string what);
    int per_bank = BANK_WORDS / (2 + (length + 3) / 4);
    int limit = BANKS * ((per_bank < BANK_PACKETS) ? per_bank : BANK_PACKETS);
    int kept_limit = ADDRESS_QUEUE + 1;
    int peak = 0;
    int peak_at = -1;
    int kept_peak = 0;
    int kept_at = -1;
    if (limit > LINK_HOLDS)
      limit = LINK_HOLDS;
    foreach (burst[n]) begin
      longint header_ps = burst[n].header_ps[HEADER_WORDS - 1];
      int unsent = 0;
      int kept = 0;
      bit holding = 0;
      for (int m = 0; m <= n; m++) begin
        if (!released_ps.exists(burst[m].id) || released_ps[burst[m].id] > header_ps)
          holding = 1;
        if (holding)
          unsent++;
        if (!taken_ps.exists(burst[m].id) || taken_ps[burst[m].id] > header_ps)
          kept++;
      end
      if (unsent > peak) begin
        peak = unsent;
        peak_at = n;
      end
      if (kept > kept_peak) begin
        kept_peak = kept;
        kept_at = n;
      end
      if (!logged_whole(burst[n])) begin
        if (unsent <= limit)
          error($sformatf("%s: packet %0d is the first not logged in full (%s), with %0d earlier packets unsent at its header, within the plan's limit of %0d",
                          what, n, (burst[n].prediction.matched == 0) ? "no record" : outcome_name(burst[n].prediction.outcome),
                          unsent - 1, limit));
        else
          note($sformatf("%s: packet %0d is the first not logged in full, with %0d earlier packets unsent at its header",
                         what, n, unsent - 1));
        break;
      end
    end
    note($sformatf("%s: at a header at most %0d packets unsent (packet %0d, limit %0d) and %0d descriptors not taken (packet %0d, limit %0d)",
                   what, peak, peak_at, limit, kept_peak, kept_at, kept_limit));
    if (peak > limit)
      error($sformatf("%s: %0d packets unsent at the header of packet %0d, beyond the plan's limit of %0d, so the case proves nothing",
                      what, peak, peak_at, limit));
    if (kept_peak > kept_limit)
      error($sformatf("%s: %0d descriptors not taken at the header of packet %0d, beyond the %0d that the partition keeps, so the case proves nothing",
                      what, kept_peak, kept_at, kept_limit));
  endfunction

  // Name each descriptor word whose read-back waited in a late payload write cycle
  function automatic void report_meetings(plf_packet burst[$]);
    string met = "";
    if (!pool_probe_bound())
      return;
    foreach (late_meetings[i]) begin
      int bank = late_meetings[i] >> 9;
      int address = late_meetings[i] & 511;
      string word = "";
      if (i > 0 && late_meetings[i] == late_meetings[i - 1])
        continue;
      foreach (burst[n])
        if (record_bank.exists(burst[n].id) && record_bank[burst[n].id] == bank)
          for (int w = 0; w < 2; w++)
            if ((record_first[burst[n].id] - 2 + w + BANK_WORDS) % BANK_WORDS == address)
              word = $sformatf(" (word %0d of packet %0d)", w, n);
      met = {met, $sformatf(", bank %0d address %0d%s", bank, address, word)};
    end
    note($sformatf("banks: %0d read-back cycles met a late payload write%s", late_meetings.size(), met));
  endfunction

  // Packets 1 to 29 of a held-back burst fill bank 1 at two banks. Bank 1
  // comes under drain as packet 29 is written, so its words are written
  // late, and the read-back of a later descriptor from bank 1 then waits in
  // the cycles of those writes. The claim needs two banks, because with
  // more a free bank takes packet 29.
  task automatic late_write_readback();
    plf_packet burst[$];
    int bank_first[BANKS];
    int bank_last[BANKS];
    string places = "";
    if (BANKS != 2) begin
      note("banks: the read-back in a late write cycle needs two banks, not run");
      return;
    end
    note("banks: a descriptor read back from the bank into which a held-back burst's payload is written late");
    held_back_burst(25, 70, 30, 0, 0, 0, burst);

    // places of the held packets' records, as runs of packets by bank
    foreach (bank_first[b]) begin
      bank_first[b] = -1;
      bank_last[b] = -1;
    end
    for (int n = 0; n < 30; n++) begin
      int bank;
      if (!record_bank.exists(burst[n].id))
        continue;
      bank = record_bank[burst[n].id];
      if (bank_last[bank] >= 0 && bank_last[bank] != n - 1) begin
        places = {places, $sformatf(" bank %0d: %0d-%0d", bank, bank_first[bank], bank_last[bank])};
        bank_first[bank] = -1;
      end
      if (bank_first[bank] < 0)
        bank_first[bank] = n;
      bank_last[bank] = n;
    end
    foreach (bank_first[b])
      if (bank_first[b] >= 0)
        places = {places, $sformatf(" bank %0d: %0d-%0d", b, bank_first[b], bank_last[b])};
    note($sformatf("banks: packets 0 to 29 of the burst by bank,%s", places));
    if (places != " bank 0: 0-0 bank 1: 1-29")
      error("banks: packet 0 is not alone in bank 0 with packets 1 to 29 in bank 1, so the case no longer shows what it claims");

    if (!pool_probe_bound())
      note("banks: the pool probe is not bound in (+pool_probe), so the read-back in a late write cycle is not observed");
    else if (late_meetings.size() == 0)
      error("banks: no descriptor read-back met a late payload write, so the case no longer shows what it claims");
  endtask

  // Records without payload at the heads of the banks. The top's side takes
  // one descriptor and then holds back its credits and commands while 17
  // such records arrive (the 17 packets before them again, as markers, or
  // packets cut short after 40 pixels, as TRUNC) and then new packets of
  // 100 pixels, until the slots reach the banks' limit (65 descriptors kept
  // at four banks). It then takes every descriptor at once but sends nothing
  // for 1,500 cycles, so the new packets find room only if the words of the
  // records without payload came back as those were read back. Header
  // errors take 2 words each, so 26 of them come first and the sends wait
  // until the new packets alone reach the banks' limit, which they then
  // reach only with the words of the header errors back.
  task automatic heads_without_payload(outcome_t kind);
    plf_packet originals[$];
    plf_packet chosen[$];
    plf_packet packet;
    int limit = BANKS * (BANK_WORDS / 27);
    int held = (limit < ADDRESS_QUEUE + 1) ? limit : ADDRESS_QUEUE + 1;
    int leading = (kind == OUT_HEADER) ? 26 : 17;
    int fresh = (kind == OUT_HEADER) ? limit + 10 : held - leading + 24;
    string what = $sformatf("banks, %0d %s records ahead of %0d packets of 100 pixels, held until %0d slots",
                            leading, outcome_name(kind), fresh, held);
    note(what);

    // log the packets that the markers repeat
    if (kind == OUT_REPLAY) begin
      for (int n = 0; n < leading; n++)
        originals.push_back(send_new(0, 100));
      drain();
      require_full(originals, $sformatf("%s, first sending", what));
    end

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    if (!credit_held)
      error($sformatf("%s: the partition holds no credit at the start", what));
    desc_mode = DESC_MANUAL;
    send_mode = SEND_MANUAL;
    for (int n = 0; n < leading; n++) begin
      case (kind)
        OUT_REPLAY: begin
          packet = retransmit(originals[n]);
          send(packet);
        end
        OUT_TRUNC: packet = send_new(0, 100, FAULT_EOP_EARLY, HEADER_WORDS + 40);
        default: packet = send_new(0, 100, FAULT_HEADER_CRC);
      endcase
      chosen.push_back(packet);
    end
    for (int n = 0; n < fresh; n++)
      chosen.push_back(send_new(0, 100));

    // every descriptor at once, but no command for a while
    while (chosen[held - 1].words_sampled < HEADER_WORDS)
      @(posedge core_clk_free);
    note($sformatf("banks: %0d slots placed, every descriptor taken from now on", held));
    handed_peak = 0;
    automatic_ready();
    if (kind == OUT_HEADER) begin
      while (chosen[leading + limit - 1].words_sampled < HEADER_WORDS)
        @(posedge core_clk_free);
    end else begin
      wait_core(1500);
    end
    note("banks: commands from now on");
    send_mode = SEND_AUTO;
    drain(400);
    note($sformatf("%s: at most %0d records with payload handed over and neither sent nor discarded", what, handed_peak));
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(chosen, 100, what);
  endtask

  // Copies at the heads of the banks. The first 17 packets of a held-back
  // burst are dropped, each as soon as its descriptor is out, and the top's
  // side sends nothing for 1,500 cycles after the hold, so the others find
  // room only if the copies' words came back at their discards. More than
  // 16 records with payload are then handed over and neither sent nor
  // discarded.
  task automatic copies_ahead();
    plf_packet burst[$];
    held_back_burst(100, (BANKS == 2) ? 60 : 100, (BANKS == 2) ? 36 : 66, 0, 1500, 17, burst);
    if (handed_peak <= 16)
      error($sformatf("banks: at most %0d records handed over and neither sent nor discarded, so the case no longer shows what it claims", handed_peak));
  endtask

  // Copies dropped behind packets that are not yet sent keep their words
  // until those are sent. The top's side takes every descriptor at once and
  // sends nothing until the burst reaches the banks' limit, then sends at
  // once while the rest arrives. It drops packets 5, 6, 17 and 18 as copies
  // as soon as their descriptors are out, the last two while more than 16
  // records are handed over and neither sent nor discarded. Their words
  // given back early would let a later slot run over the payload of an
  // older packet.
  task automatic copies_behind_unsent();
    plf_packet burst[$];
    plf_packet packet;
    int limit = BANKS * (BANK_WORDS / 27);
    string what = $sformatf("banks, %0d packets of 100 pixels with copies behind unsent packets, held until %0d started", limit + 20, limit);
    note(what);
    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    handed_peak = 0;
    send_mode = SEND_MANUAL;
    for (int n = 0; n < limit + 20; n++) begin
      packet = make(0, 100);
      if (n inside {5, 6, 17, 18})
        copies[packet.id] = 1;
      send(packet);
      burst.push_back(packet);
    end
    while (burst[limit - 1].words_sampled < HEADER_WORDS)
      @(posedge core_clk_free);
    send_mode = SEND_AUTO;
    drain(400);
    note($sformatf("%s: at most %0d records with payload handed over and neither sent nor discarded", what, handed_peak));
    if (handed_peak <= 16)
      error($sformatf("%s: at most %0d records handed over and neither sent nor discarded, so the case no longer shows what it claims", what, handed_peak));
    require_full(burst, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(burst, 100, what);
  endtask

  // A marker or a dropped copy between two packets of its bank that are not
  // yet sent. Packets held in every other bank keep the bank open for the
  // older packet, 15 such records and the newer packet. The top's side takes
  // every descriptor up to the newer packet's and the next one. Once the
  // newer packet is placed it sends the held packets and the older one, and
  // it holds the newer one back until one packet more has started than
  // the banks would take if the 15 slots between the two were still in use.
  task automatic between_unsent(outcome_t kind);
    plf_packet originals[$];
    plf_packet holders[$];
    plf_packet behind[$];
    plf_packet chosen[$];
    plf_packet older;
    plf_packet newer;
    plf_packet packet;
    int stop = (BANKS - 1) * (BANK_WORDS / 27) + 3;
    string what = $sformatf("banks, 15 %s between two packets of a bank, the newer one held until %0d more started",
                             (kind == OUT_REPLAY) ? "markers" : "dropped copies", stop + 1);
    note(what);

    // log the packets that the markers repeat
    if (kind == OUT_REPLAY) begin
      for (int n = 0; n < 15; n++)
        originals.push_back(send_new(0, 100));
      drain();
      require_full(originals, $sformatf("%s, first sending", what));
    end

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    send_mode = SEND_MANUAL;
    for (int n = 0; n < BANKS - 1; n++) begin
      packet = send_new(0, 100);
      holders.push_back(packet);
      chosen.push_back(packet);
    end
    older = send_new(0, 100);
    chosen.push_back(older);
    for (int n = 0; n < 15; n++) begin
      if (kind == OUT_REPLAY) begin
        packet = retransmit(originals[n]);
      end else begin
        packet = make(0, 100);
        copies[packet.id] = 1;
      end
      send(packet);
      chosen.push_back(packet);
    end
    newer = send_new(0, 100);
    chosen.push_back(newer);
    for (int n = 0; n < stop + 10; n++) begin
      packet = send_new(0, 100);
      behind.push_back(packet);
      chosen.push_back(packet);
    end

    // send the held packets and the older one
    while (newer.words_sampled < HEADER_WORDS)
      @(posedge core_clk_free);
    holders.push_back(older);
    foreach (holders[n]) begin
      int index = window_index(holders[n]);
      if (index < 0)
        error($sformatf("%s: %s has no record to send", what, holders[n].describe()));
      else
        command(index, 0);
    end

    // take no descriptor after the next one
    while (newer.prediction.matched == 0)
      @(posedge core_clk_free);
    desc_mode = DESC_MANUAL;
    while (behind[stop].sample_ps < 0)
      @(posedge core_clk_free);
    note($sformatf("banks: %0d packets started behind the newer one, which is commanded from now on", stop + 1));
    automatic_ready();
    send_mode = SEND_AUTO;
    drain(400);
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(chosen, 100, what);
  endtask

  // A packet of more than 510 payload words whose record carries no payload
  // holds only the 2-word slot of its descriptor in its own bank. The top's
  // side takes the first descriptors and then holds back its credits and
  // commands. A packet of 25 pixels and lines of 2,040 pixels hold every
  // bank but one, and a packet without pixels, whose descriptor waits in the
  // head register, leaves the last one free. A line of 2,048 pixels takes it
  // as REPLAY or TRUNC, and 60 packets of 25 pixels follow at full rate.
  // For OVERFLOW, two packets without pixels are followed by the lines of
  // 2,040 pixels and two of 2,048 pixels, the second of which finds the
  // descriptor register still taken by the first, and then 50 packets of 25
  // pixels.
  task automatic long_without_payload(outcome_t kind);
    plf_packet line;
    plf_packet first;
    plf_packet fillers[$];
    plf_packet chosen[$];
    plf_packet cut;
    plf_packet trail[$];
    plf_packet packet;
    int count = (kind == OUT_OVERFLOW) ? 50 : 60;
    int handed;
    string what = $sformatf("banks, a 2048-pixel %s record in a 2-word slot, then %0d packets of 25 pixels", outcome_name(kind), count);
    note(what);

    // log the line that the marker repeats
    if (kind == OUT_REPLAY) begin
      line = send_new(0, 2048);
      chosen.push_back(line);
      drain();
      require_full(chosen, $sformatf("%s, first sending", what));
      chosen.delete();
    end

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    if (!credit_held)
      error($sformatf("%s: the partition holds no credit at the start", what));
    desc_mode = DESC_MANUAL;
    send_mode = SEND_MANUAL;
    first = send_new(0, (kind == OUT_OVERFLOW) ? 0 : 25);
    chosen.push_back(first);
    if (kind == OUT_OVERFLOW) begin
      chosen.push_back(send_new(0, 0));
      idle(30);
    end
    for (int n = 0; n < BANKS - 2; n++) begin
      packet = send_new(0, 2040);
      fillers.push_back(packet);
      chosen.push_back(packet);
    end
    if (kind == OUT_OVERFLOW) begin
      chosen.push_back(send_new(0, 2048));
      cut = send_new(0, 2048);
    end else begin
      chosen.push_back(send_new(0, 0));
      idle(30);
      if (kind == OUT_REPLAY) begin
        cut = retransmit(line);
        send(cut);
      end else begin
        cut = send_new(0, 2048, FAULT_EOP_EARLY, HEADER_WORDS + 40);
      end
    end
    chosen.push_back(cut);
    for (int n = 0; n < count; n++) begin
      packet = send_new(0, 25);
      trail.push_back(packet);
      chosen.push_back(packet);
    end

    // A packet that finds no slot would stop order_valid and the drain, so
    // the packets of 25 pixels are made optional there, and a loss is
    // reported by the records and the counters
    fork
      foreach (trail[n]) begin
        while (trail[n].prediction == null)
          @(posedge core_clk_free);
        trail[n].prediction.optional = 1;
      end
    join_none

    // The lines take the credits that follow the first descriptor, so
    // that the packet without pixels after them waits in the head register
    if (kind != OUT_OVERFLOW) begin
      packet = first;
      foreach (fillers[n]) begin
        while (packet.prediction == null || packet.prediction.matched == 0)
          @(posedge core_clk_free);
        return_credit();
        packet = fillers[n];
      end
    end
    if (kind == OUT_OVERFLOW) begin
      while (cut.prediction == null)
        @(posedge core_clk_free);
      require_status(cut, 8'h10);
    end

    // then every descriptor and record
    wait_link_quiet();
    wait_core(100);
    note("banks: every packet arrived, credits and commands from now on");
    automatic_ready();
    send_mode = SEND_AUTO;

    // optional records hold no drain, so wait until the descriptors stop
    do begin
      handed = descriptors;
      drain(400);
      wait_core(200);
    end while (descriptors != handed);
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(chosen, 25, what);
  endtask

  task automatic wait_header(plf_packet packet);
    while (packet.words_sampled < HEADER_WORDS)
      @(posedge core_clk_free);
  endtask

  task automatic wait_taken(plf_packet packet, string what);
    longint start_ps = $time;
    while ((packet.prediction == null || packet.prediction.matched == 0) && $time - start_ps < 200_000_000)
      @(posedge core_clk_free);
    if (packet.prediction == null || packet.prediction.matched == 0)
      error($sformatf("%s: no descriptor of %s within 200 us", what, packet.describe()));
  endtask

  // A case that starts while an earlier one left records or the credit
  // behind would only repeat that failure, so it stops there
  function automatic bit partition_clear(string what);
    if (credit_held && scoreboard.outstanding() == 0 && sends.size() == 0)
      return 1;
    if (!credit_held)
      error($sformatf("%s: not run, an earlier case left the descriptor credit out", what));
    else
      error($sformatf("%s: not run, an earlier case left %0d records outstanding and %0d sends open",
                      what, scoreboard.outstanding(), sends.size()));
    return 0;
  endfunction

  // Send a record without pixels and wait for it. Its end sets the open
  // bank aside, since every other bank is free, and its read-back frees its
  // bank, so the pool then stands as after a reset.
  task automatic clear_open_bank();
    void'(send_new(0, 0));
    drain();
  endtask

  // Place each slot by the rules at its packet's header and set the open
  // bank aside at the packet's end, for packets that follow at full rate.
  // A packet that finds no room is logged as OVERFLOW unless it ends as a
  // record that allows no other status. The model takes the header at the
  // pins, a few cycles before the partition places the slot, so a case must
  // keep every release that decides a slot clear of its header.
  task automatic track_slots(plf_packet list[$], string what);
    foreach (list[n]) begin
      placement_t slot;
      wait_header(list[n]);
      slot = pool.place(list[n].slot_payload());
      if (slot.lost) begin
        error($sformatf("%s: the placement rules find no 2 words for %s", what, list[n].describe()));
        list[n].prediction.optional = 1;
        list[n].prediction.drop(OUT_FULL);
        model.lose(list[n].prediction);
      end else begin
        slot_start[list[n].id] = (pool.tail[slot.bank] - (slot.overflow ? 2 : slot_words(list[n])) + BANK_WORDS) % BANK_WORDS;
      end
      if (slot.overflow && list[n].prediction.allows(OUT_FULL))
        require_status(list[n], 8'h10);
      placed[list[n].id] = slot;
      while (list[n].end_ps < 0)
        @(posedge core_clk_free);
      pool.end_write(slot);
      placed[list[n].id] = slot;
    end
  endtask

  // A packet that finds no room for its slot takes 2 words and keeps them
  // when it ends as TRUNC, or as REPLAY of a packet logged before. A line of
  // 1,000 pixels takes bank 0, a packet without pixels frees bank 1 as it is
  // read back, and lines of 2,040 pixels fill every other bank, so the
  // header of 1,200 pixels that follows finds no room and takes bank 0
  // words 252 and 253. 30 packets of 100 pixels go on round bank 0 from
  // word 254, and the pool model gives OVERFLOW to those that find no room.
  // The top's side sends the first line after the first short packet's
  // header, and holds the other descriptors back until 21 short packets
  // are placed. It then takes those up to the last line's, so that the cut
  // packet's descriptor is read back while unread slots lie behind its 2
  // words, and once 7 more are placed it takes every descriptor and sends
  // every record.
  task automatic overflow_kept_short(outcome_t kind);
    plf_packet original;
    plf_packet first;
    plf_packet empty;
    plf_packet lines[$];
    plf_packet cut;
    plf_packet trail[$];
    plf_packet chosen[$];
    int overflowed = 0;
    string what = $sformatf("banks, a 1200-pixel header with no room for its slot, ended as %s, then 30 packets of 100 pixels",
                            outcome_name(kind));
    note(what);
    if (!partition_clear(what))
      return;

    // log the packet that the replay repeats
    if (kind == OUT_REPLAY) begin
      original = send_new(0, 1200);
      chosen.push_back(original);
      drain();
      require_full(chosen, $sformatf("%s, first sending", what));
      chosen.delete();
    end
    clear_open_bank();

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    if (!credit_held)
      error($sformatf("%s: the partition holds no credit at the start", what));
    // Sends name bank 0 while later packets are still written into it, so
    // drain_hold may stay high for longer than a read-back's two cycles
    tracked = 1;
    write_hold = 1;
    pool.reset();
    desc_mode = DESC_MANUAL;
    send_mode = SEND_MANUAL;
    first = make(0, 1000);
    empty = make(0, 0);
    chosen.push_back(first);
    chosen.push_back(empty);
    for (int n = 0; n < BANKS - 1; n++) begin
      lines.push_back(make(0, 2040));
      chosen.push_back(lines[n]);
    end
    if (kind == OUT_REPLAY)
      cut = retransmit(original);
    else
      cut = make(0, 1200, FAULT_EOP_EARLY, HEADER_WORDS + 12);
    chosen.push_back(cut);
    for (int n = 0; n < 30; n++) begin
      trail.push_back(make(0, 100));
      chosen.push_back(trail[n]);
    end
    fork
      track_slots(chosen, what);
    join_none

    // the first line's descriptor taken, the next one left in the landing register
    send(first);
    send(empty);
    wait_taken(first, what);
    return_credit();
    wait_taken(empty, what);
    pool.let_go(placed[empty.id].bank);

    // The lines follow once the empty bank is free, so that the first one fills it
    foreach (lines[n])
      send(lines[n]);
    send(cut);
    foreach (trail[n])
      send(trail[n]);
    wait_header(trail[0]);
    if (window_index(first) < 0)
      error($sformatf("%s: %s has no record to send", what, first.describe()));
    else
      command(window_index(first), 0);

    // Read the cut packet's descriptor back into the head register
    wait_header(trail[20]);
    wait_core(20);
    note($sformatf("banks: 21 packets placed behind %s, descriptors taken up to the last line's", cut.describe()));
    for (int n = 0; n < BANKS - 1; n++)
      return_credit();
    wait_taken(lines[BANKS - 2], what);
    wait_core(10);
    pool.let_go(placed[cut.id].bank, slot_start[cut.id]);

    // then every descriptor and record
    wait_header(trail[27]);
    note("banks: 7 more placed, every descriptor taken and every record sent from now on");
    automatic_ready();
    send_mode = SEND_AUTO;
    drain(400);
    tracked = 0;
    write_hold = 0;

    // The packets placed after the cut one's read-back find no room by the rules
    foreach (trail[n])
      if (placed[trail[n].id].overflow)
        overflowed++;
    note($sformatf("%s: the placement rules give %0d of the 30 packets OVERFLOW", what, overflowed));
    if (!placed[cut.id].overflow || placed[cut.id].bank != 0 || !placed[trail[21].id].overflow)
      error($sformatf("%s: the cut packet does not lie in 2 words of bank 0 with packet 21 behind it finding no room, so the case no longer shows what it claims",
                      what));
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
  endtask

  // True where the slot of 27 words before payload word first covers one of
  // count words from low on, round the ring
  function automatic bit covers(int first, int low, int count);
    for (int word = first - 2; word < first + 25; word++)
      if ((word - low + 2 * BANK_WORDS) % BANK_WORDS < count)
        return 1;
    return 0;
  endfunction

  // A send's last credit and a discard of its bank meet in one cycle. One
  // packet of 100 pixels held in each other bank keeps the last bank open
  // for the packets O, C and Y, 12 markers and the first new packet N1.
  // The top's side takes every descriptor up to the last marker's and then
  // none, so N1's waits in the landing register. Once N1 is placed it sends
  // the held packets and O, discards C in the cycle of O's last credit, and
  // sends Y. N1 is then the only record of the bank read back and neither
  // sent nor discarded, so the markers' words must come back with Y's last
  // credit. From then on it takes every descriptor at once but sends
  // nothing until the header of the new packet two short of the banks'
  // limit, while the new packets fill the other banks and come back to the
  // markers' words.
  task automatic credit_and_discard();
    plf_packet originals[$];
    plf_packet holders[$];
    plf_packet fresh[$];
    plf_packet chosen[$];
    plf_packet older;
    plf_packet dropped;
    plf_packet younger;
    plf_packet packet;
    int limit = BANKS * (BANK_WORDS / 27);
    int resume = limit - 3;
    int waited = 0;
    int bank;
    int low;
    bit reached = 0;
    string what = $sformatf("banks, a discard in the cycle of a last credit of its bank, then new packets held until %0d are unsent", resume + 1);
    note(what);
    if (!partition_clear(what))
      return;

    // log the packets that the markers repeat
    for (int n = 0; n < 12; n++)
      originals.push_back(send_new(0, 100));
    drain();
    require_full(originals, $sformatf("%s, first sending", what));
    clear_open_bank();

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    meetings = 0;
    desc_mode = DESC_AUTO;
    send_mode = SEND_MANUAL;
    // Give the held packets 4 pixels at four banks, so that their sends end
    // as early as the one held packet's at two banks, and N2 is not yet read
    // back when Y's last credit comes
    for (int n = 0; n < BANKS - 1; n++) begin
      packet = send_new(0, (BANKS == 2) ? 100 : 4);
      holders.push_back(packet);
      chosen.push_back(packet);
    end
    older = send_new(0, 100);
    dropped = send_new(0, 100);
    younger = send_new(0, 100);
    chosen.push_back(older);
    chosen.push_back(dropped);
    chosen.push_back(younger);
    foreach (originals[n]) begin
      packet = retransmit(originals[n]);
      send(packet);
      chosen.push_back(packet);
    end
    for (int n = 0; n < limit + 4; n++) begin
      packet = send_new(0, 100);
      fresh.push_back(packet);
      chosen.push_back(packet);
    end

    // no descriptor after the last marker's
    wait_taken(chosen[BANKS + 13], what);
    desc_mode = DESC_MANUAL;

    // send the held packets and O once N1 is placed
    wait_header(fresh[0]);
    holders.push_back(older);
    foreach (holders[n])
      if (window_index(holders[n]) < 0)
        error($sformatf("%s: %s has no record to send", what, holders[n].describe()));
      else
        command(window_index(holders[n]), 0);

    // discard C with O's last credit, then send Y
    tie_discard = dropped.id;
    tie_send = older.id;
    while (tie_send >= 0 && waited < 2000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (tie_send >= 0) begin
      error($sformatf("%s: the last credit of %s did not come within %0d cycles", what, older.describe(), waited));
      tie_send = -1;
      tie_discard = -1;
    end
    if (window_index(younger) < 0)
      error($sformatf("%s: %s has no record to send", what, younger.describe()));
    else
      command(window_index(younger), 0);
    while (!released_ps.exists(younger.id) && waited < 4000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (fresh[0].prediction.matched == 0)
      note($sformatf("banks: %s was not handed over before the last credit of %s", fresh[0].describe(), younger.describe()));

    // every descriptor from now on, but no send for a while
    automatic_ready();
    wait_header(fresh[resume]);
    note($sformatf("banks: new packet %0d started, every record sent from now on", resume));
    send_mode = SEND_AUTO;
    drain(400);
    note($sformatf("%s: %0d cycles in which a discard met a last credit of its bank at the pins", what, meetings));
    if (meetings != 1)
      error($sformatf("%s: %0d discards met a last credit of their bank at the pins, not 1, so the case no longer shows what it claims",
                      what, meetings));

    // O, C, Y and N1 in one bank, the markers' slots between Y and N1, and
    // a new packet over the markers' words before the sends resume
    bank = record_bank.exists(older.id) ? record_bank[older.id] : -1;
    low = record_bank.exists(younger.id) ? (record_first[younger.id] + 25) % BANK_WORDS : 0;
    for (int n = 0; n < resume; n++)
      if (record_bank.exists(fresh[n].id) && record_bank[fresh[n].id] == bank && covers(record_first[fresh[n].id], low, 12 * 27))
        reached = 1;
    if (!record_bank.exists(dropped.id) || !record_bank.exists(younger.id) || !record_bank.exists(fresh[0].id) ||
        record_bank[dropped.id] != bank || record_bank[younger.id] != bank || record_bank[fresh[0].id] != bank ||
        record_first[fresh[0].id] != (low + 12 * 27 + 2) % BANK_WORDS)
      error($sformatf("%s: O, C, Y and N1 do not share one bank with the markers' slots between Y and N1, so the case no longer shows what it claims",
                      what));
    else if (!reached && scoreboard.errors == 0)
      error($sformatf("%s: no new packet went over the markers' words before the sends resumed, so the case no longer shows what it claims",
                      what));
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(chosen, 100, what);
  endtask

  // Dropped copies or markers behind an older packet of their bank, with
  // two or more younger packets held. One packet of 100 pixels held in each
  // other bank keeps the last bank open for a packet O, 9 copies that are
  // dropped as soon as their descriptors are out (or 9 markers of packets
  // logged before) and 3 packets whose descriptors are taken. After the
  // third one's header the top's side sends the held packets and O and then
  // nothing until the header of the new packet two short of the banks'
  // limit. The new packets fill the other banks and come back to the last
  // one, where they find room only if the 9 slots came back when O was sent.
  task automatic behind_older(outcome_t kind);
    plf_packet originals[$];
    plf_packet holders[$];
    plf_packet waiting[$];
    plf_packet fresh[$];
    plf_packet chosen[$];
    plf_packet older;
    plf_packet packet;
    int limit = BANKS * (BANK_WORDS / 27);
    int resume = limit - 6;
    int bank;
    int low;
    bit reached = 0;
    string released = "dropped copies";
    string what;
    if (kind == OUT_REPLAY)
      released = "markers";
    what = $sformatf("banks, 9 %s behind an older packet of their bank with 3 younger ones held", released);
    note(what);
    if (!partition_clear(what))
      return;

    // log the packets that the markers repeat
    if (kind == OUT_REPLAY) begin
      for (int n = 0; n < 9; n++)
        originals.push_back(send_new(0, 100));
      drain();
      require_full(originals, $sformatf("%s, first sending", what));
    end
    clear_open_bank();

    cfg_write_word(counter_address(0, 0), 16'h0);
    cfg_write_word(counter_address(0, 3), 16'h0);
    desc_mode = DESC_AUTO;
    send_mode = SEND_MANUAL;
    for (int n = 0; n < BANKS - 1; n++) begin
      packet = send_new(0, 100);
      holders.push_back(packet);
      chosen.push_back(packet);
    end
    older = send_new(0, 100);
    chosen.push_back(older);
    for (int n = 0; n < 9; n++) begin
      if (kind == OUT_REPLAY) begin
        packet = retransmit(originals[n]);
      end else begin
        packet = make(0, 100);
        copies[packet.id] = 1;
      end
      send(packet);
      chosen.push_back(packet);
    end
    for (int n = 0; n < 3; n++) begin
      packet = send_new(0, 100);
      waiting.push_back(packet);
      chosen.push_back(packet);
    end
    for (int n = 0; n < limit; n++) begin
      packet = send_new(0, 100);
      fresh.push_back(packet);
      chosen.push_back(packet);
    end

    // send the held packets and O, then nothing for a while
    wait_header(waiting[2]);
    holders.push_back(older);
    foreach (holders[n])
      if (window_index(holders[n]) < 0)
        error($sformatf("%s: %s has no record to send", what, holders[n].describe()));
      else
        command(window_index(holders[n]), 0);
    wait_header(fresh[resume]);
    note($sformatf("banks: new packet %0d started, every record sent from now on", resume));
    send_mode = SEND_AUTO;
    drain(400);

    // O and the 3 packets in one bank, the 9 slots between them, and a new
    // packet over the 9 slots' words before the sends resume
    bank = record_bank.exists(older.id) ? record_bank[older.id] : -1;
    low = record_bank.exists(older.id) ? (record_first[older.id] + 25) % BANK_WORDS : 0;
    for (int n = 0; n < resume; n++)
      if (record_bank.exists(fresh[n].id) && record_bank[fresh[n].id] == bank && covers(record_first[fresh[n].id], low, 9 * 27))
        reached = 1;
    foreach (waiting[n])
      if (!record_bank.exists(waiting[n].id) || record_bank[waiting[n].id] != bank ||
          record_first[waiting[n].id] != (low + 27 * (9 + n) + 2) % BANK_WORDS) begin
        error($sformatf("%s: O and the 3 younger packets do not share one bank with the 9 slots between them, so the case no longer shows what it claims",
                        what));
        break;
      end
    if (!reached && scoreboard.errors == 0)
      error($sformatf("%s: no new packet went over the words of the 9 slots before the sends resumed, so the case no longer shows what it claims",
                      what));
    require_full(chosen, what);
    counter_expect(counter_address(0, 0), $sformatf("PACKETS_0 after %s", what));
    counter_expect(counter_address(0, 3), $sformatf("CUT_0 after %s", what));
    check_unsent(chosen, 100, what);
  endtask

  // A record without payload is whole where the packet allows no other
  function automatic bit logged_whole(plf_packet packet);
    plf_expect prediction = packet.prediction;
    if (prediction.matched == 0)
      return 0;
    if (prediction.outcome == OUT_FULL)
      return 1;
    return prediction.kinds.size() == 1 && prediction.outcome == prediction.kinds[0];
  endfunction

  function automatic void require_full(plf_packet chosen[$], string what);
    int full = 0;
    foreach (chosen[n])
      if (chosen[n].prediction.matched == 0)
        error($sformatf("%s: %s has no record", what, chosen[n].describe()));
      else if (!logged_whole(chosen[n]))
        error($sformatf("%s: %s was not logged in full", what, chosen[n].describe()));
      else
        full++;
    note($sformatf("%s: %0d of %0d packets have a record of full status", what, full, chosen.size()));
  endfunction

  // run: a head descriptor read back from a bank under drain, and a send that names a bank being written
  task automatic run_readback();
    plf_packet line;
    plf_packet first;
    plf_packet second;
    plf_packet filler;
    plf_packet late;
    longint handed_cycle;
    longint pulses_before;
    int index;
    note("readback: the head descriptor lies in the bank that a long record drains");
    tracked = 1;
    pool.reset();
    send_mode = SEND_MANUAL;
    desc_mode = DESC_MANUAL;
    window.delete();

    // bank 0 takes the line and later the late packet, banks 1 to 3 the others
    line = make(0, 400);
    place_one(line, 1);
    first = make(1, 8);
    place_one(first, 1);
    second = make(2, 8);
    place_one(second, 1);
    filler = make(3, 2020);
    place_one(filler, 1);
    late = make(0, 100);
    place_one(late, 1);
    if (placed[late.id].bank != placed[line.id].bank)
      error("readback: the placement rules did not put the late packet beside the line");

    // line, first and second handed over, filler in the head register, late in the queue
    return_credit();
    return_credit();
    wait_core(40);
    index = window_index(line);
    if (index < 0) begin
      error("readback: the line's descriptor never arrived");
    end else begin
      pulses_before = hold_pulses;
      command(index, 0);
      while (sends.size() > 0 && sends[0].sent < 40)
        @(posedge core_clk);
      handed_cycle = cycle;
      ready_owed++;
      while (sends.size() > 0 && hold_pulses == pulses_before)
        @(posedge core_clk);
      if (hold_pulses == pulses_before)
        error("readback: no two-cycle drain_hold while the head descriptor waited in the drained bank");
      else if (cycle - handed_cycle > READ_BACK_CYCLES + 8)
        error($sformatf("readback: drain_hold rose %0d cycles after the head register emptied", cycle - handed_cycle));
      else
        note($sformatf("readback: forced read-back %0d cycles after the credit", cycle - handed_cycle));
    end
    return_credit();
    automatic_ready();
    send_mode = SEND_AUTO;
    drain();

    // A send names the open bank while a later line is written into it
    note("readback: a send names the bank into which a later line is written");
    pool.empty();
    send_mode = SEND_MANUAL;
    window.delete();
    for (int n = 0; n < BANKS; n++) begin
      first = make(n % STREAMS, 8);
      place_one(first, 1);
    end
    line = make(1, 1200);
    send(line);
    while (line.words_sampled < 40)
      @(posedge core_clk_free);
    index = window_index(first);
    if (index < 0) begin
      error("readback: the last short line has no descriptor");
    end else begin
      write_hold = 1;
      command(index, 0);
      wait_core(8);
      if (drain_hold !== 1'b1)
        error("drain_hold is low while a later line is written into the sent bank");
      while (line.end_ps < 0) begin
        @(posedge core_clk);
        if (drain_hold !== 1'b1) begin
          error("drain_hold fell before the later line's last word reached the pins");
          break;
        end
      end
    end
    send_mode = SEND_AUTO;
    drain();
    write_hold = 0;
    tracked = 0;
  endtask

  // run: order_ while packets are open, queued, held in the head register and cut by the timeout
  task automatic run_order();
    plf_packet packet;
    note("order: control, video and bad-stream packets open as the oldest, credits held back");
    desc_mode = DESC_MANUAL;
    for (int round = 0; round < 3; round++) begin
      packet = make(CONTROL_STREAM, 32);
      send_words(packet, 0, 12);
      idle(40);
      send_words(packet, 12, packet.words.size());
      void'(send_new(5 + round, 20, FAULT_STREAM));
      void'(send_new(round, 60));
      void'(send_new(CONTROL_STREAM, 4));
      packet = make(3 - round, 30);
      send_words(packet, 0, 8);
      idle(30);
      send_words(packet, 8, packet.words.size());
      wait_link_quiet();
      wait_core(80);
      for (int n = 0; n < 6; n++) begin
        return_credit();
        wait_core(40);
      end
    end
    automatic_ready();
    drain();

    note("order: a packet cut by the timeout stays on order_ until its descriptor is queued");
    cfg_write_word(LINK_TIMEOUT, 16'd64);
    packet = make(1, 40, FAULT_STOP, 12);
    send(packet);
    idle(200);
    void'(send_new(2, 16));
    expect_timeout(packet, 64);
    packet = make(CONTROL_STREAM, 20, FAULT_STOP, 2);
    send(packet);
    idle(200);
    void'(send_new(0, 8));
    expect_timeout(packet, 64);
    drain();
    cfg_write_word(LINK_TIMEOUT, 16'd4096);
  endtask

  // The region keeps its clock while a packet is open, so the timeout cuts a
  // stopped packet on a quiet link and its descriptor follows at once
  task automatic expect_timeout(plf_packet packet, int timeout);
    int waited = 0;
    wait_sampled(packet);
    while (packet.prediction.matched == 0 && waited < timeout + TIMEOUT_MARGIN) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (packet.prediction.matched == 0)
      error($sformatf("%s: no descriptor within %0d cycles of its last word, TIMEOUT being %0d", packet.describe(), timeout + TIMEOUT_MARGIN, timeout));
    else if (waited < timeout)
      error($sformatf("%s: descriptor %0d cycles after its last word, before TIMEOUT (%0d)", packet.describe(), waited, timeout));
    else
      note($sformatf("order: %s cut by the timeout, descriptor %0d cycles after its last word", packet.describe(), waited));
  endtask

  // run: gated region, wake stamps, start words that cross while the region wakes
  task automatic run_gating();
    logic [15:0] data;
    note("gating: single packets on a stopped region, each woken with a stamp");
    for (int n = 0; n < 6; n++) begin
      wait_stopped();
      void'(send_new(n % STREAMS, 8 + n));
      drain();
    end

    // several start words visible at the waking edge take the stamp
    note("gating: single-word packets back to back on a stopped region");
    for (int round = 0; round < 4; round++) begin
      wait_stopped();
      asleep = 1;
      idle(round);
      for (int n = 0; n < 6; n++)
        void'(send_new(n % STREAMS, 20, FAULT_EOP_EARLY, 1));
      void'(send_new(1, 12));
      drain();
    end

    note("gating: a register access that opens the gate while a start word arrives");
    for (int offset = -6; offset <= 6; offset++) begin
      wait_stopped();
      fork
        begin
          if (offset > 0)
            #(offset * 4000);
          cfg_access(0, LINK_CTRL, 16'h0, data);
        end
        begin
          if (offset < 0)
            #(-offset * 4000);
          void'(send_new(2, 4));
        end
      join
      if (data !== 16'h1)
        error($sformatf("CTRL reads %h", data));
      drain();
    end

    // The flush of a stopped region takes a stamp that no start word may use
    note("gating: link reset of a stopped region, then packets from the end of the flush on");
    for (int round = 0; round < 2; round++) begin
      wait_stopped();
      link_reset_left = LINK_RESET_CYCLES;
      while (!link_reset_on)
        @(posedge core_clk_free);
      while (link_reset_on)
        @(posedge core_clk_free);
      for (int n = 0; n < 12; n++)
        void'(send_new(n % STREAMS, 0));
      void'(send_new(1, 16));
      drain();
    end

    note("gating: gate held open by the top, no stamp");
    gating_on = 0;
    void'(send_new(0, 40));
    drain();
    gating_on = 1;
  endtask

  task automatic wait_stopped();
    int waited = 0;
    while (gate_latched !== 1'b0 && waited < 2000) begin
      @(posedge core_clk_free);
      waited++;
    end
    if (gate_latched !== 1'b0)
      error("the region never became idle");
    wait_core(12);
  endtask

  // run: core and link resets alone in traffic, with an access in the first cycle after
  task automatic run_resets();
    plf_packet packet;
    logic [15:0] data;
    int held;
    note("resets: core reset in traffic, register read right after it");
    for (int n = 0; n < 12; n++) begin
      void'(send_new(n % STREAMS, random_range(0, 300)));
      idle(random_range(0, 10));
    end
    wait_core(random_range(300, 900));
    #(random_range(1, 7999));
    core_reset_left = CORE_RESET_CYCLES;
    begin_core_reset();
    while (core_reset_on)
      @(posedge core_clk_free);
    cfg_access(0, LINK_TIMEOUT, 16'h0, data);
    if (data !== 16'd4096)
      error($sformatf("TIMEOUT reads %0d after core reset", data));
    wait_core(80);
    for (int n = 0; n < 6; n++)
      void'(send_new(n % STREAMS, 40));
    drain();

    // A credit registered just before a core reset must end with it, so no
    // drain word may follow the reset and the next record starts afresh
    note("resets: core reset in the cycle after a drain credit, then a record that must start with drain_first");
    packet = send_new(1, 400);
    wait_sampled(packet);
    while (sends.size() == 0 || sends[0].sent < 20)
      @(posedge core_clk_free);
    #(core_period_ps / 4);
    core_reset_left = CORE_RESET_CYCLES;
    begin_core_reset();
    while (core_reset_on)
      @(posedge core_clk_free);
    #(SETTLE_PS);
    void'(send_new(2, 40));
    drain();

    // The partition keeps its counters across a link reset alone, so a read
    // in the first cycle after it returns the count held and clears it
    note("resets: link reset in mid-packet while records drain, with counts held across it");
    void'(send_new(0, 24));
    void'(send_new(0, 8));
    stray(3);
    drain();
    dropped_events += 3;
    held = counter_due(counter_index(counter_address(0, 0)));
    if (held == 0 || counter_due(DROPPED_INDEX) == 0)
      error("resets: PACKETS_0 and DROPPED must hold a count before the link reset");
    packet = send_new(1, 600);
    for (int n = 0; n < 3; n++)
      void'(send_new(2, 40));
    while (packet.words_sampled < 200)
      @(posedge core_clk_free);
    link_reset_left = LINK_RESET_CYCLES;
    while (!link_reset_on)
      @(posedge core_clk_free);
    while (link_reset_on)
      @(posedge core_clk_free);
    counter_expect(counter_address(0, 0), "PACKETS_0 in the first cycle after the link reset");
    counter_expect(counter_address(0, 0), "PACKETS_0 read again after the link reset");
    counter_expect(LINK_DROPPED, "DROPPED after the link reset");
    counter_expect(LINK_DROPPED, "DROPPED read again after the link reset");
    note($sformatf("resets: PACKETS_0 held %0d across the link reset", held));
    wait_core(80);
    void'(send_new(3, 20));
    drain();

    note("resets: both resets together from a random state");
    for (int n = 0; n < 8; n++)
      void'(send_new(n % STREAMS, random_range(0, 200)));
    wait_core(random_range(100, 600));
    #(random_range(1, 7999));
    link_reset_left = LINK_RESET_CYCLES + 1;
    core_reset_left = CORE_RESET_CYCLES;
    begin_core_reset();
    while (core_reset_on || link_reset_on)
      @(posedge core_clk_free);
    #(SETTLE_PS);
    void'(send_new(0, 16));
    drain();
  endtask

  // Every kind of record on every stream, then each good packet again once its CRC is in the filter
  task automatic send_every_kind();
    plf_packet good[$];
    for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
      good.push_back(send_new(stream, 12 + 4 * stream));
      idle(8);
      seq_next[stream] = seq_next[stream] + 16'd3;
      void'(send_new(stream, 8));
      idle(8);
      void'(send_new(stream, 20, FAULT_PAYLOAD_CRC));
      void'(send_new(stream, 16, FAULT_HEADER_CRC));
      void'(send_new(stream, 30, FAULT_EOP_EARLY, 12));
      void'(send_new(stream, 30, FAULT_CUT_BY_SOP, 2));
      idle(12);
    end
    void'(send_new(6, 10, FAULT_STREAM));
    wait_link_quiet();
    wait_core(200);
    foreach (good[i]) begin
      send(retransmit(good[i]));
      idle(10);
    end
    drain();
  endtask

  function automatic void require_straddle(string pattern, string what);
    bit with_event = 0;
    bit without_event = 0;
    foreach (pattern[i]) begin
      with_event |= pattern[i] == "1";
      without_event |= pattern[i] == "0";
    end
    if (!with_event || !without_event)
      error($sformatf("%s: the swept reads (%s) do not lie on both sides of the event", what, pattern));
  endfunction

  // Sweep a read's start over 16 cycles around an event of the counter, and
  // add the next read: a clear one edge early or late loses an event at one
  // offset. The partition counts a few cycles behind the pins, so the first
  // reads must show the count both without and with the event.
  task automatic sweep_reads();
    string pattern;
    logic [15:0] data;
    plf_packet packet;
    int in_burst;

    // Keep the gate open, so that no wake-up moves the event between offsets
    gating_on = 0;

    note("registers: a read of DROPPED started at 16 offsets around one word outside packets");
    pattern = "";
    for (int offset = 0; offset < 16; offset++) begin
      wait_link_quiet();
      wait_core(20);
      @(negedge lnk_clk);
      stray(1);
      dropped_events++;
      wait_core(offset);
      cfg_access(0, LINK_DROPPED, 16'h0, data);
      pattern = {pattern, (data == 16'h0) ? "0" : (data == 16'h1) ? "1" : "x"};
      wait_link_quiet();
      wait_core(20);
      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d", offset));
    end
    note($sformatf("registers: first reads %s", pattern));
    require_straddle(pattern, "DROPPED");

    note("registers: a read of PACKETS_2 started at 16 offsets around the log of a packet");
    pattern = "";
    for (int offset = 0; offset < 16; offset++) begin
      wait_core(20);
      packet = send_new(2, 0);
      wait_sampled(packet);
      wait_core(offset);
      cfg_access(0, counter_address(2, 0), 16'h0, data);
      pattern = {pattern, (data == 16'h0) ? "0" : (data == 16'h1) ? "1" : "x"};
      drain();
      counter_expect(counter_address(2, 0), $sformatf("PACKETS_2 after a read at offset %0d", offset));
    end
    note($sformatf("registers: first reads %s", pattern));
    require_straddle(pattern, "PACKETS_2");

    // A count arrives in most cycles of a burst, also in the cycle of the clear
    note("registers: a read of DROPPED started at 16 offsets inside a burst of 24 words outside packets");
    in_burst = 0;
    for (int offset = 0; offset < 16; offset++) begin
      wait_link_quiet();
      wait_core(20);
      @(negedge lnk_clk);
      stray(24);
      dropped_events += 24;
      wait_core(8 + offset);
      cfg_access(0, LINK_DROPPED, 16'h0, data);
      if (data > 16'h0 && data < 16'd24)
        in_burst++;
      wait_link_quiet();
      wait_core(20);
      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d of a burst", offset));
    end
    if (in_burst < 16)
      error($sformatf("only %0d of 16 reads fell inside the burst", in_burst));
    gating_on = 1;
  endtask


  function automatic bit counter_dead(int index);
    return index >= 3 && (index - 3) / 4 == CONTROL_STREAM && ((index - 3) % 4 == 1 || (index - 3) % 4 == 2);
  endfunction

  // Give every live counter a count, and check that each holds one
  task automatic count_everything(string what);
    send_every_kind();
    stray(3);
    idle(10);
    void'(send_new(0, 4));
    drain();
    dropped_events += 3;
    for (int index = 0; index < COUNTERS; index++)
      if (!counter_dead(index) && counter_due(index) == 0)
        error($sformatf("%s: %s holds no count before the case", what, counter_label(index)));
  endtask

  // Revision 3: a CTRL write with bit 1 set clears every counter, and no other access does
  task automatic clear_all_cases();
    logic [15:0] data;
    note("registers: every counter holds a count, then a CTRL read with write data 0xFFFF, a CTRL write of 1 and a TIMEOUT write with bit 1");
    count_everything("no clear");
    cfg_access(0, LINK_CTRL, 16'hFFFF, data);
    if (data !== 16'h1)
      error($sformatf("CTRL read with write data 0xFFFF returns %h, expected 1", data));
    cfg_write_word(LINK_CTRL, 16'h1);
    cfg_write_word(LINK_TIMEOUT, 16'h1002);
    cfg_expect(LINK_TIMEOUT, 16'h1002, "TIMEOUT after a write with bit 1 set");
    cfg_write_word(LINK_TIMEOUT, 16'd4096);
    check_counters("after accesses that must clear nothing");

    note("registers: a CTRL write of 3 clears every counter and keeps capture on");
    count_everything("CTRL write of 3");
    cfg_write_word(LINK_CTRL, 16'h3);
    cfg_expect(LINK_CTRL, 16'h1, "CTRL after a write of 3");
    check_counters("after a CTRL write of 3");
    void'(send_new(1, 8));
    drain();
    check_counters("after a packet that follows the clear");

    note("registers: a CTRL write of 2 clears every counter and stops capture");
    count_everything("CTRL write of 2");
    cfg_write_word(LINK_CTRL, 16'h2);
    capture_on = 0;
    cfg_expect(LINK_CTRL, 16'h0, "CTRL after a write of 2");
    check_counters("after a CTRL write of 2");
    void'(send_new(0, 16));
    void'(send_new(2, 16, FAULT_HEADER_CRC));
    stray(2);
    wait_link_quiet();
    wait_core(100);
    check_counters("after packets with capture stopped by a CTRL write of 2");
    cfg_write_word(LINK_CTRL, 16'hFFFF);
    capture_on = 1;
    cfg_expect(LINK_CTRL, 16'h1, "CTRL after a write of 0xFFFF");
    wait_core(20);
    void'(send_new(3, 8));
    drain();
    check_counters("after capture was started by a CTRL write of 0xFFFF");

    note("registers: a CTRL write of 3 to a stopped region");
    count_everything("CTRL write of 3 to a stopped region");
    wait_stopped();
    if (gate_latched !== 1'b0)
      error("the region runs before the CTRL write of 3 that should find it stopped");
    cfg_write_word(LINK_CTRL, 16'h3);
    check_counters("after a CTRL write of 3 to a stopped region");
  endtask

  // Wait for a falling link edge with the same core clock phase as the first call's
  longint clock_phase = -1;
  task automatic align_clocks();
    int waited = 0;
    @(negedge lnk_clk);
    if (clock_phase < 0)
      clock_phase = ($time - CORE_START_PS) % core_period_ps;
    while (($time - CORE_START_PS) % core_period_ps != clock_phase && waited < 1000) begin
      @(negedge lnk_clk);
      waited++;
    end
    if (waited >= 1000)
      error("the link and core clocks never came back to the same phase");
  endtask

  // A CTRL write of 3 clears at the edge at which a read of DROPPED would
  // clear it. With the clocks in the same phase, the same word outside
  // packets is counted at the same edge, so where the read at one offset
  // finds the count the clear removes it, and where the read leaves it for
  // later, also in the cycle of the clear, the clear leaves it counted.
  task automatic sweep_clear_all();
    string pattern;
    logic [15:0] read_data;
    logic [15:0] after_clear;
    gating_on = 0;
    note("registers: a read of DROPPED and a CTRL write of 3 started at the same 16 offsets around one word outside packets");
    pattern = "";
    for (int offset = 0; offset < 16; offset++) begin
      wait_link_quiet();
      wait_core(20);
      align_clocks();
      stray(1);
      dropped_events++;
      wait_core(offset);
      cfg_access(0, LINK_DROPPED, 16'h0, read_data);
      wait_link_quiet();
      wait_core(20);
      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d", offset));

      wait_core(20);
      align_clocks();
      stray(1);
      wait_core(offset);
      cfg_write_word(LINK_CTRL, 16'h3);
      wait_link_quiet();
      wait_core(20);
      cfg_access(0, LINK_DROPPED, 16'h0, after_clear);
      pattern = {pattern, (after_clear == 16'h0) ? "0" : (after_clear == 16'h1) ? "1" : "x"};
      if (read_data > 16'h1 || after_clear !== 16'h1 - read_data)
        error($sformatf("DROPPED: a read at offset %0d returns %0d, and after a CTRL write of 3 at the same offset it reads %0d, expected %0d",
                        offset, read_data, after_clear, 1 - int'(read_data)));
      rebase_counters();
    end
    note($sformatf("registers: DROPPED after the clear by offset %s", pattern));
    require_straddle(pattern, "DROPPED after a CTRL write of 3");
    gating_on = 1;
  endtask

  // run: register values, every counter against the records, capture enable
  task automatic run_registers();
    plf_packet packet;
    logic [7:0] unmapped[6] = '{8'h05, 8'h0F, 8'h24, 8'h25, 8'h80, 8'hFF};
    note("registers: reset values and unmapped addresses");
    cfg_expect(LINK_CTRL, 16'h1, "CTRL");
    cfg_expect(LINK_TIMEOUT, 16'd4096, "TIMEOUT");
    check_counters("after reset");
    foreach (unmapped[i]) begin
      cfg_write_word(unmapped[i], 16'hFFFF);
      cfg_expect(unmapped[i], 16'h0, $sformatf("unmapped address %02h", unmapped[i]));
    end
    cfg_write_word(LINK_TIMEOUT, 16'hA5C3);
    cfg_expect(LINK_TIMEOUT, 16'hA5C3, "TIMEOUT after a write");
    cfg_write_word(LINK_TIMEOUT, 16'd4096);
    check_counters("after writes to unmapped addresses");

    note("registers: every kind of record on every stream, then each good packet again");
    send_every_kind();
    check_counters("after every kind of record");

    // The reads above cleared every counter, so only a write can clear the new counts
    note("registers: the same records again, then a write to one counter of each stream");
    send_every_kind();
    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
      cfg_write_word(counter_address(stream, stream % 4), 16'h0);
    cfg_write_word(LINK_HDR_ERRORS, 16'h0);
    check_counters("after clearing one counter of each stream");

    note("registers: the same records again, then every counter written and read");
    send_every_kind();
    for (int index = 0; index < COUNTERS; index++) begin
      cfg_write_word(counter_register(index), 16'h0);
      counter_expect(counter_register(index), {counter_label(index), " after a write"});
    end
    check_counters("after clearing every counter");

    // A lone word with sop and eop ends its packet at once, long before TIMEOUT
    note("registers: a packet of one word on a quiet link gives its record at once");
    wait_link_quiet();
    wait_core(40);
    packet = send_new(3, 20, FAULT_EOP_EARLY, 1);
    wait_sampled(packet);
    begin
      longint sampled_ps = $time;
      while (packet.prediction.matched == 0 && $time < sampled_ps + 1_000_000)
        @(posedge core_clk_free);
      if (packet.prediction.matched == 0)
        error($sformatf("%s: no descriptor within 1 us of its only word", packet.describe()));
    end
    drain();

    // Words outside packets count only after a packet has framed the link
    note("registers: words outside packets count in DROPPED");
    stray(3);
    idle(10);
    void'(send_new(0, 4));
    stray(2);
    idle(10);
    void'(send_new(1, 4));
    drain();
    dropped_events += 5;
    counter_expect(LINK_DROPPED, "DROPPED after 5 words outside packets");
    stray(4);
    wait_link_quiet();
    wait_core(20);
    dropped_events += 4;
    cfg_write_word(LINK_DROPPED, 16'h0);
    counter_expect(LINK_DROPPED, "DROPPED after 4 more words and a write");

    note("registers: capture disabled, packets dropped whole without a count");
    cfg_write_word(LINK_CTRL, 16'h0);
    cfg_expect(LINK_CTRL, 16'h0, "CTRL after a write");
    capture_on = 0;
    void'(send_new(0, 16));
    void'(send_new(1, 16, FAULT_EOP_EARLY, 1));
    stray(2);
    void'(send_new(2, 16, FAULT_HEADER_CRC));
    void'(send_new(CONTROL_STREAM, 4));
    wait_link_quiet();
    wait_core(100);
    cfg_write_word(LINK_CTRL, 16'h1);
    capture_on = 1;
    wait_core(20);
    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
      void'(send_new(stream, 16));
    drain();
    check_counters("after capture was off");

    // The words after the flush belong to a packet that started before the
    // reset, so they must be dropped on the link side, uncounted
    note("registers: a link that keeps sending through its reset");
    keep_driving = 1;
    idle(20);
    packet = send_new(0, 200);
    while (packet.words_sampled < 50)
      @(posedge core_clk_free);
    link_reset_left = LINK_RESET_CYCLES + 2;
    while (!link_reset_on)
      @(posedge core_clk_free);
    void'(send_new(1, 2));
    while (link_reset_on)
      @(posedge core_clk_free);
    keep_driving = 0;
    wait_core(80);
    void'(send_new(2, 12));
    drain();
    check_counters("after the link reset");

    clear_all_cases();
    sweep_reads();
    sweep_clear_all();

    // The cheapest counter to saturate counts one link word a cycle
    note("registers: 65,538 words outside packets saturate DROPPED");
    cfg_write_word(LINK_DROPPED, 16'h0);
    stray(SATURATING_WORDS);
    dropped_events += SATURATING_WORDS;
    wait_link_quiet();
    wait_core(20);
    counter_expect(LINK_DROPPED, "DROPPED after 65,538 words outside packets");
    counter_expect(LINK_DROPPED, "DROPPED after the read of its saturated value");
    stray(1);
    dropped_events++;
    wait_link_quiet();
    wait_core(20);
    counter_expect(LINK_DROPPED, "DROPPED after one word since the read of its saturated value");
    check_counters("at the end");
  endtask

  // run: sustained full rate, the activity for power
  task automatic run_workload();
    int lines;
    plf_packet line[$];
    longint start_ps;
    longint end_ps;
    longint words = 0;
    if (!$value$plusargs("lines=%d", lines))
      lines = 6;
    if (lines < 2)
      lines = 2;
    note($sformatf("workload: %0d lines of %0d pixels back to back, four streams interleaved", lines, MAX_LENGTH));
    start_background_reads();
    for (int n = 0; n < lines; n++)
      line.push_back(send_new(n % STREAMS, MAX_LENGTH));
    while (line[1].sample_ps < 0)
      @(posedge core_clk_free);
    start_ps = line[1].sample_ps;
    wait_sampled(line[lines - 1]);
    end_ps = line[lines - 1].end_ps;
    for (int n = 1; n < lines; n++)
      words += line[n].words.size();
    $display("FIGURE workload_start_ns %0d", start_ps / 1000);
    $display("FIGURE workload_end_ns %0d", end_ps / 1000);
    $display("FIGURE link_gbps %0.3f", real'(words * 16) * 1000.0 / real'(end_ps - start_ps + LINK_PERIOD_PS));
    drain();
    finish_background_reads("workload");
  endtask

  // Wait until the time base is the given number of cycles before the boundary
  task automatic wait_boundary(int cycles);
    if (time_top > TIME_BOUNDARY - 48'(cycles))
      error($sformatf("the time base passed %0d cycles before the boundary before the case began", cycles));
    while (time_top < TIME_BOUNDARY - 48'(cycles))
      @(posedge core_clk_free);
  endtask

  // run: a start word read in the cycle in which the time base carries into bit 47
  task automatic run_time_carry();
    plf_packet packet;
    gating_on = 0;
    note("time_carry: a start word stamped exactly at the boundary 0x800000000000");
    for (int n = 0; n < 4; n++) begin
      void'(send_new(n, 8 + 4 * n));
      idle(20);
    end
    drain();
    wait_boundary(120);

    // A start word alone in the FIFO is read in the cycle it shows, so its
    // time is the carried one that the decoder forms from its register
    packet = make(1, 8);
    forever begin
      @(negedge lnk_clk);
      if (model.stamp_at(0, $time + LINK_PERIOD_PS + LINK_PERIOD_PS / 2) == TIME_BOUNDARY) begin
        send(packet);
        break;
      end
      if (model.stamp_at(0, $time + LINK_PERIOD_PS + LINK_PERIOD_PS / 2) > TIME_BOUNDARY) begin
        error("time_carry: no link edge gives a start word the boundary's time");
        break;
      end
    end
    drain();
    for (int n = 0; n < 4; n++) begin
      void'(send_new(n, 8));
      idle(20);
    end
    drain();
    gating_on = 1;
  endtask

  // run: start words that show before the boundary and are read after it
  task automatic run_time_borrow();
    gating_on = 0;
    note("time_borrow: start words read late across the boundary 0x800000000000");
    for (int n = 0; n < 4; n++) begin
      void'(send_new(n, 8 + 4 * n));
      idle(20);
    end
    drain();
    wait_boundary(24);

    // Single-word packets take several decoder cycles each, so they queue up
    for (int n = 0; n < 12; n++)
      void'(send_new(n % STREAMS, 20, FAULT_EOP_EARLY, 1));
    idle(40);
    void'(send_new(2, 12));
    drain();
    for (int n = 0; n < 4; n++) begin
      void'(send_new(n, 8));
      idle(20);
    end
    drain();
    gating_on = 1;
  endtask

  // Bring both domains out of reset and let the flush finish
  task automatic power_on();
    core_rst_n <= 1'b0;
    lnk_rst_n <= 1'b0;
    core_reset_on = 1;
    core_reset_left = CORE_RESET_CYCLES + 4;
    link_reset_on = 1;
    link_reset_left = LINK_RESET_CYCLES;
    while (core_reset_on)
      @(posedge core_clk_free);
    powered = 1;
    while (link_reset_on)
      @(posedge core_clk_free);
    #(SETTLE_PS);
    note("out of reset");
  endtask

  task automatic finish_run();
    drain();
    scoreboard.finish();
    note($sformatf("summary: %0d packets sent, %0d descriptors checked, %0d forced read-backs", packets.size(), descriptors, hold_pulses));
    $display("FIGURE cycles %0d", cycle);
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
    string run;
    if (!$value$plusargs("test=%s", run))
      run = "";
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = (run == "registers") ? 1500 : (run == "banks") ? 3000 : 1000;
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
      test = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    foreach (test[i])
      rng = (rng ^ 64'(test[i])) * 64'h0000_0100_0000_01B3;
    if (rng == 0)
      rng = 64'h1;
    void'(random_int());
    background_rng = rng ^ 64'h9E37_79B9_7F4A_7C15;

    // idle ports
    time_base_start = {16'(random_int()), 32'hFFFF_F000} + 48'(random_range(0, 65535));
    if (test == "time_carry" || test == "time_borrow")
      time_base_start = TIME_BOUNDARY - 48'(BOUNDARY_LEAD);
    time_top = time_base_start;
    time_input = time_base_start - 48'd1;
    time_base = time_base_start - 48'd2;
    lnk_data = 16'h0;
    lnk_valid = 1'b0;
    lnk_sop = 1'b0;
    lnk_eop = 1'b0;
    desc_ready = 1'b0;
    drain_cmd_valid = 1'b0;
    drain_cmd_discard = 1'b0;
    drain_cmd_bank = 2'b0;
    drain_cmd_addr = 9'b0;
    drain_credit = 1'b0;
    drain_credit_last = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 16'h0;
    gate_stamp = 8'h0;
    gate_stamp_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    gate_enable = 1'b1;
    gate_latched = 1'b1;
    gating_on = 1;
    idle_count = 0;
    wake_sync = 2'b0;
    stopped_history = 3'h0;
    asleep = 0;
    wake_ps = -1;
    driven_packet = -1;
    driven_first = 0;
    driven_last = 0;
    link_reset_left = 0;
    link_reset_on = 0;
    link_settle_ps = 0;
    link_edges = 0;
    core_reset_left = 0;
    core_reset_on = 0;
    core_settle_ps = 0;
    capture_on = 1;
    keep_driving = 0;
    last_link_reset_ps = -1;
    tracked = 0;
    cycle = 0;
    credit_held = 1;
    word_one_due = 0;
    ready_cycle = -10;
    ready_owed = 0;
    ready_delay = 0;
    ready_wait = 0;
    random_mix = 0;
    descriptors = 0;
    discard_percent = 0;
    credit_percent = 100;
    credits_on = 1;
    hold_start = -1;
    write_hold = 0;
    hold_pulses = 0;
    readies_sent = 0;
    last_send_cycle = -10;
    command_gap = 0;
    send_limit = SENDS;
    last_order_stream = 3'h0;
    last_order_time = 48'h0;
    word_one_cycle = -10;
    credit_gone_cycle = 0;
    drain_busy_cycle = 0;
    commands_issued = 0;
    handed_peak = 0;
    tie_send = -1;
    tie_discard = -1;
    last_credit_cycle = -10;
    last_credit_bank = 0;
    meetings = 0;
    probe_watch = 0;
    cfg_due = 0;
    cfg_open = 0;
    dropped_events = 0;
    background_on = 0;
    background_done = 1;
    background_reads = 0;
    background_counts = 0;
    foreach (counter_base[i]) begin
      counter_base[i] = 0;
      counter_read[i] = 0;
    end
    quiet_since_ps = 0;
    desc_mode = DESC_AUTO;
    send_mode = SEND_AUTO;
    finished = 0;
    powered = 0;
    for (int stream = 0; stream < 8; stream++)
      seq_next[stream] = 16'(random_range(0, 65535));

    model = new();
    model.core_start_ps = CORE_START_PS;
    model.core_period_ps = period_from_plusargs();
    model.link_period_ps[0] = LINK_PERIOD_PS;
    model.time_base_start = time_base_start;
    scoreboard = new(model);
    scoreboard.verbose = $test$plusargs("verbose");
    pool = new();
    wake_window_ps = 12 * period_from_plusargs();

    $display("[%s] plf_link_tb: run %s, seed %0d, core clock %0d ps, link clock %0d ps", now(), test, seed, period_from_plusargs(), LINK_PERIOD_PS);
    power_on();
    if (!(test inside {"traffic", "sends", "pool", "banks", "readback", "order", "gating", "resets", "registers", "workload", "time_carry", "time_borrow"})) begin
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
    if (test == "traffic") begin
      run_traffic();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "sends") begin
      run_sends();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "pool") begin
      run_pool();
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
    if (test == "readback") begin
      run_readback();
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
    if (test == "gating") begin
      run_gating();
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
    if (test == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "time_carry") begin
      run_time_carry();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "time_borrow") begin
      run_time_borrow();
      run_done = 1;
    end
  end

endmodule
