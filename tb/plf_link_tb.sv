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

  // partition registers
  localparam logic [7:0] LINK_CTRL = 8'h00;
  localparam logic [7:0] LINK_TIMEOUT = 8'h01;
  localparam logic [7:0] LINK_HDR_ERRORS = 8'h02;
  localparam logic [7:0] LINK_CRC_ERRORS = 8'h03;
  localparam logic [7:0] LINK_DROPPED = 8'h04;
  localparam logic [7:0] LINK_STREAM_BASE = 8'h10;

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

  plf_link dut (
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
  logic [3:0]     stopped_history;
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

  // order snapshots, checked when the packet's descriptor arrives
  logic [47:0]    order_seen_max[int];
  logic [2:0]     order_head_stream[int];
  logic [47:0]    order_head_time[int];
  longint         credit_gone_cycle;
  longint         drain_busy_cycle;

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
    if (wake_sync[0] && !wake_sync[1] && stopped_history != 4'h0 && !core_reset_on && !gate_stamp_valid) begin
      gate_stamp <= time_top[7:0];
      gate_stamp_valid <= 1'b1;
    end
    wake_sync <= {wake_sync[0], gate_wake === 1'b1};
    stopped_history <= {stopped_history[2:0], !gate_latched};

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
        monitor_drain(c);
        monitor_hold(c);
        monitor_order(c);
        monitor_config(c);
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
    check_after_end(record.prediction.packet);
    record.bank = int'(desc_data[42:41]);
    record.first = int'(desc_data[40:32]);
    record.payload = (status & 6'h39) == 0 && length != 0;
    record.words = record.payload ? (int'(length) + 3) / 4 : 0;
    record.commanded = 0;
    check_placement(record);
    check_order_snapshots(record.prediction, word_zero[47:0]);

    // descriptor-only records need no command
    if (record.payload)
      window.push_back(record);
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
    end else if (record.bank >= BANKS || (record.words <= LONG_WORDS && record.first + record.words > BANK_WORDS) ||
                 (record.words > LONG_WORDS && record.first != 0)) begin
      error($sformatf("%s: payload of %0d words at bank %0d word %0d does not fit", what, record.words, record.bank, record.first));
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
    drain_cmd_valid <= 1'b1;
    drain_cmd_discard <= discard;
    drain_cmd_bank <= 2'(window[index].bank);
    drain_cmd_addr <= 9'(window[index].first);
    if (discard) begin
      if (tracked)
        pool.let_go(window[index].bank);
      return;
    end
    if (tracked)
      pool.close(window[index].bank);
    send.prediction = window[index].prediction;
    send.bank = window[index].bank;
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
      if (tracked)
        pool.let_go(sends[0].bank);
      void'(sends.pop_front());
    end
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

  // Compare every counter with the tally of the records taken
  task automatic check_counters(string when);
    int header_errors = 0;
    int crc_errors = 0;
    for (int stream = 0; stream < 8; stream++) begin
      header_errors += scoreboard.tally[0][stream][4];
      crc_errors += scoreboard.tally[0][stream][5];
    end
    cfg_expect(LINK_HDR_ERRORS, 16'(header_errors), {"HDR_ERRORS ", when});
    cfg_expect(LINK_CRC_ERRORS, 16'(crc_errors), {"CRC_ERRORS ", when});
    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
      for (int kind = 0; kind < 4; kind++)
        cfg_expect(counter_address(stream, kind), 16'(scoreboard.tally[0][stream][kind]), {counter_name(stream, kind), " ", when});
  endtask

  function automatic void clear_tally(int stream, int kind);
    if (kind >= 4) begin
      for (int named = 0; named < 8; named++)
        scoreboard.tally[0][named][kind] = 0;
    end else begin
      scoreboard.tally[0][stream][kind] = 0;
    end
  endfunction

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
    // Whether a long header's bank counts its 2 descriptor words or its
    // whole payload as filled is left open, so later lines are placed by
    // the rules but their bank is not compared.
    for (int n = 0; n < 12; n++) begin
      packet = make(1, 200);
      place_one(packet, 0);
      placed.delete(packet.id);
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
    packet = make(CONTROL_STREAM, 20, FAULT_STOP, 2);
    send(packet);
    idle(200);
    void'(send_new(0, 8));
    drain();
    cfg_write_word(LINK_TIMEOUT, 16'd4096);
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

    note("resets: link reset in mid-packet while records drain");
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

  // run: register values, every counter against the records, capture enable
  task automatic run_registers();
    plf_packet packet;
    plf_packet good[$];
    logic [7:0] unmapped[6] = '{8'h05, 8'h0F, 8'h24, 8'h25, 8'h80, 8'hFF};
    note("registers: reset values and unmapped addresses");
    cfg_expect(LINK_CTRL, 16'h1, "CTRL");
    cfg_expect(LINK_TIMEOUT, 16'd4096, "TIMEOUT");
    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED");
    check_counters("after reset");
    foreach (unmapped[i]) begin
      cfg_write_word(unmapped[i], 16'hFFFF);
      cfg_expect(unmapped[i], 16'h0, $sformatf("unmapped address %02h", unmapped[i]));
    end
    cfg_write_word(LINK_TIMEOUT, 16'hA5C3);
    cfg_expect(LINK_TIMEOUT, 16'hA5C3, "TIMEOUT after a write");
    cfg_write_word(LINK_TIMEOUT, 16'd4096);
    check_counters("after writes to unmapped addresses");

    // good, gap, CRC error, header error, TRUNC and cut header on every stream
    note("registers: every kind of record on every stream");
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

    // Send each good packet again once its CRC is in the filter
    note("registers: retransmissions on every stream");
    foreach (good[i]) begin
      send(retransmit(good[i]));
      idle(10);
    end
    drain();
    check_counters("after every kind of record");

    note("registers: clearing one counter leaves the others");
    for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
      cfg_write_word(counter_address(stream, stream % 4), 16'h0);
      clear_tally(stream, stream % 4);
    end
    cfg_write_word(LINK_HDR_ERRORS, 16'h0);
    clear_tally(0, 4);
    check_counters("after clearing one counter of each stream");
    cfg_write_word(LINK_CRC_ERRORS, 16'h0);
    clear_tally(0, 5);
    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
      for (int kind = 0; kind < 4; kind++) begin
        cfg_write_word(counter_address(stream, kind), 16'h0);
        clear_tally(stream, kind);
        cfg_expect(counter_address(stream, kind), 16'h0, {counter_name(stream, kind), " after a write"});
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
    cfg_expect(LINK_DROPPED, 16'd5, "DROPPED after 5 words outside packets");
    cfg_write_word(LINK_DROPPED, 16'h0);
    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after a write");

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
    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after capture was off");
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
    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after words sent through a link reset");
    check_counters("after the link reset");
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
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 1000;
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
      test = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    foreach (test[i])
      rng = (rng ^ 64'(test[i])) * 64'h0000_0100_0000_01B3;
    if (rng == 0)
      rng = 64'h1;
    void'(random_int());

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
    stopped_history = 4'h0;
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
    cfg_due = 0;
    cfg_open = 0;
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
    case (test)
      "traffic": run_traffic();
      "sends": run_sends();
      "pool": run_pool();
      "readback": run_readback();
      "order": run_order();
      "gating": run_gating();
      "resets": run_resets();
      "registers": run_registers();
      "workload": run_workload();
      "time_carry": run_time_carry();
      "time_borrow": run_time_borrow();
      default: error($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
