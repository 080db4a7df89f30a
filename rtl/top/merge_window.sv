// Merge window

module merge_window
  import plf_pkg::*;
(
  input  logic             clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             scan_en,
  input  logic [3:0]       desc_valid,
  input  logic [3:0][63:0] desc_data,
  output logic [3:0]       desc_ready,
  input  logic [3:0]       order_valid,
  // The verdict holds whatever stream a partition shows
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][2:0]  order_stream,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][47:0] order_time,
  output logic [3:0]       landing_busy,
  output logic             leave_valid,
  output logic [3:0]       leave_index,
  output logic [1:0]       leave_link,
  output logic             leave_send,
  output logic [1:0]       leave_bank,
  output logic [8:0]       leave_addr,
  output logic [9:0]       leave_words,
  input  logic             leave_take,
  input  logic [3:0]       read_index,
  input  logic             read_word,
  output logic [63:0]      read_data,
  input  logic             release_valid,
  input  logic [3:0]       release_index,
  output logic             discard_valid,
  output logic [1:0]       discard_link,
  output logic [1:0]       discard_bank,
  output logic [8:0]       discard_addr,
  input  logic             discard_ready,
  output logic             copy_dropped,
  output logic             pending
);

  localparam int LINKS = 4;
  localparam int ENTRIES = 16;
  localparam int DISCARD_DEPTH = 4;
  localparam logic [7:0] NOT_COPYABLE = STATUS_HDR_ERR
                                      | STATUS_CRC_ERR
                                      | STATUS_REPLAY
                                      | STATUS_OVERFLOW
                                      | STATUS_TRUNC;

  typedef enum logic [1:0] {
    EMPTY,
    WAITING,
    SENDING,
    HISTORY
  } state_t;

  typedef struct packed {
    logic [1:0]  link;
    logic [2:0]  stream;
    logic [15:0] seq;
    logic [47:0] stamp;
    logic [11:0] length;
    logic [5:0]  status;
    logic [31:0] crc;
    logic [1:0]  bank;
    logic [8:0]  addr;
  } entry_t;

  typedef struct packed {
    logic [1:0] link;
    logic [1:0] bank;
    logic [8:0] addr;
  } discard_t;

  typedef struct packed {
    logic [47:0] stamp;
    logic [11:0] length;
    logic [1:0]  bank;
    logic [8:0]  addr;
  } pick_t;

  state_t [ENTRIES-1:0]    state;
  entry_t [ENTRIES-1:0]    entry;
  logic [ENTRIES-1:0][ENTRIES-1:0] upper;
  logic [ENTRIES-1:0][ENTRIES-1:0] upper_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_next;

  logic [LINKS-1:0]        desc_valid_q;
  logic [LINKS-1:0][63:0]  desc_data_q;
  logic [LINKS-1:0]        order_valid_q;
  logic [LINKS-1:0][47:0]  order_time_q;
  logic [LINKS-1:0]        landing_half;
  logic [LINKS-1:0]        landing_full;
  logic [LINKS-1:0][63:0]  landing_word0;
  logic [LINKS-1:0][63:0]  landing_word1;
  entry_t [LINKS-1:0]      landing;
  logic [LINKS-1:0]        ready_q;
  logic [1:0]              turn;
  logic                    arrive_valid;
  entry_t                  arrive;
  logic                    arrive_good;
  logic [ENTRIES-1:0]      entry_good;
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      arrive_later;
  logic                    copy;
  logic                    enter;
  logic [9:0]              arrive_words;

  logic [ENTRIES-1:0]      is_empty;
  logic [ENTRIES-1:0]      is_waiting;
  logic [ENTRIES-1:0]      is_sending;
  logic [ENTRIES-1:0]      is_history;
  logic [ENTRIES-1:0]      first_empty;
  logic [ENTRIES-1:0]      oldest_history;
  logic [ENTRIES-1:0]      slot;
  logic [4:0]              usable;

  logic                    fresh_valid;
  logic [ENTRIES-1:0]      fresh_slot;
  logic [ENTRIES-1:0]      fresh_later;
  logic [1:0]              fresh_link;

  logic [ENTRIES-1:0]      has_payload;
  logic [ENTRIES-1:0]      chosen;
  logic [ENTRIES-1:0]      next_chosen;
  logic [ENTRIES-1:0]      others;
  logic [ENTRIES-1:0]      oldest;
  logic [ENTRIES-1:0]      runner_up;
  logic                    candidate_valid;
  logic [3:0]              candidate_index;
  logic [1:0]              candidate_link;
  logic                    candidate_send;
  pick_t                   candidate;
  logic [2:0]              oldest_pick;
  logic [2:0]              runner_pick;
  logic                    checked;
  logic                    blocked;
  logic [LINKS-1:0]        blocked_by_link;
  logic [LINKS-1:0]        blocked_by_landing;
  logic                    blocked_by_arrival;
  logic                    blocked_by_fresh;

  logic [LINKS-1:0]        holds;
  logic [LINKS-1:0][4:0]   waiting_count;
  logic [1:0]              claims;
  logic [LINKS-1:0]        spare;
  logic [LINKS-1:0][1:0]   unheld_others;
  logic [LINKS-1:0]        room;
  logic                    discard_space;
  logic [LINKS-1:0]        eligible;
  logic [LINKS-1:0]        grant;

  discard_t                discard_queue [DISCARD_DEPTH];
  logic [1:0]              discard_head;
  logic [1:0]              discard_tail;
  logic [2:0]              discard_count;
  logic                    discard_push;
  logic                    discard_pop;

  // Compare (time, link) pairs, true when a is later than b
  // The bits are combined in a balanced tree, so that the compare takes about
  // eight gate levels instead of a carry chain across all 50 bits.
  function automatic logic later(input logic [47:0] time_a, input logic [1:0] link_a,
                                 input logic [47:0] time_b, input logic [1:0] link_b);
    logic [49:0] a;
    logic [49:0] b;
    logic [63:0] greater;
    logic [63:0] equal;
    a = {time_a, link_a};
    b = {time_b, link_b};
    greater = '0;
    equal = '1;
    for (int i = 0; i < 50; i++) begin
      greater[i] = a[i] & ~b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        greater[i] = greater[i+width] | (equal[i+width] & greater[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return greater[0];
  endfunction

  // Tell whether a record carries payload words
  // payload_words() wraps to 0 above 4092 pixels, so those lengths send nothing.
  function automatic logic carries_payload(input logic [5:0] status, input logic [11:0] length);
    return ~descriptor_only({2'b00, status}) & (length != 12'd0) & (length < 12'd4093);
  endfunction

  // Gather the fields of the entry that a one-hot vector selects
  function automatic pick_t pick(input logic [ENTRIES-1:0] chosen_one);
    pick_t result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (chosen_one[i]) begin
        result.stamp = result.stamp | entry[i].stamp;
        result.length = result.length | entry[i].length;
        result.bank = result.bank | entry[i].bank;
        result.addr = result.addr | entry[i].addr;
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] pick_link_send(input logic [ENTRIES-1:0] chosen_one);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (chosen_one[i]) begin
        result = result | {entry[i].link, has_payload[i]};
      end
    end
    return result;
  endfunction

  // Decode entry states
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_empty[i] = (state[i] == EMPTY);
      is_waiting[i] = (state[i] == WAITING);
      is_sending[i] = (state[i] == SENDING);
      is_history[i] = (state[i] == HISTORY);
      entry_good[i] = ~|({2'b00, entry[i].status} & NOT_COPYABLE);
      has_payload[i] = carries_payload(entry[i].status, entry[i].length);
    end
  end

  // Expand the stored triangle into the full age matrix
  always_comb begin
    older = '0;
    older_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = upper[i][j];
          older_next[i][j] = upper_next[i][j];
        end else if (i > j) begin
          older[i][j] = ~upper[j][i];
          older_next[i][j] = ~upper_next[j][i];
        end
      end
    end
  end

  // Register the partition outputs beside their pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_q <= '0;
      order_valid_q <= '0;
      order_time_q <= '0;
    end else begin
      desc_valid_q <= desc_valid;
      order_valid_q <= order_valid;
      order_time_q <= order_time;
    end
  end

  always_ff @(posedge clk) begin
    desc_data_q <= desc_data;
  end

  // Join the two words of each descriptor in its landing register
  // Word 0 lands in the cycle in which the registered order_ moves past the
  // packet, so from then on the landing register stands for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_half <= '0;
      landing_full <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (desc_valid_q[link]) begin
          landing_half[link] <= ~landing_half[link];
          landing_full[link] <= landing_half[link];
        end else if (ready_q[link]) begin
          landing_full[link] <= 1'b0;
        end
      end
    end
  end

  // Each landing word has a clock gate of its own, as has each entry and the
  // arrival register below, because synthesis infers none at this level.
  for (genvar link = 0; link < LINKS; link++) begin : g_landing
    logic word0_clk;
    logic word1_clk;

    clock_gate u_word0_gate (
      .clk         (clk),
      .enable      (desc_valid_q[link] && !landing_half[link]),
      .test_enable (scan_en),
      .gclk        (word0_clk)
    );

    clock_gate u_word1_gate (
      .clk         (clk),
      .enable      (desc_valid_q[link] && landing_half[link]),
      .test_enable (scan_en),
      .gclk        (word1_clk)
    );

    always_ff @(posedge word0_clk) begin
      landing_word0[link] <= desc_data_q[link];
    end

    always_ff @(posedge word1_clk) begin
      landing_word1[link] <= desc_data_q[link];
    end
  end

  // Read the descriptor fields out of the two words
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      landing[link].link = 2'(link);
      landing[link].seq = landing_word0[link][63:48];
      landing[link].stamp = landing_word0[link][47:0];
      landing[link].stream = landing_word1[link][63:61];
      landing[link].length = landing_word1[link][60:49];
      landing[link].status = landing_word1[link][48:43];
      landing[link].bank = landing_word1[link][42:41];
      landing[link].addr = landing_word1[link][40:32];
      landing[link].crc = landing_word1[link][31:0];
    end
  end

  assign landing_busy = desc_valid_q | landing_half | landing_full;

  // Move the granted descriptor into the arrival register
  // The grant is registered first, as desc_ready, so that the wide move is
  // selected by a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= |ready_q;
    end
  end

  logic arrive_clk;

  clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (|ready_q),
    .test_enable (scan_en),
    .gclk        (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (ready_q[link]) begin
        arrive <= landing[link];
      end
    end
  end

  // Compare the arrival with every entry in the cycle it arrives
  // The entry written in the previous cycle is already in its slot, so it
  // takes part like any other.
  assign arrive_good = ~|({2'b00, arrive.status} & NOT_COPYABLE);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = ~is_empty[i]
               & (entry[i].link != arrive.link)
               & (entry[i].stream == arrive.stream)
               & (entry[i].seq == arrive.seq)
               & (entry[i].crc == arrive.crc)
               & entry_good[i]
               & arrive_good;
      arrive_later[i] = later(entry[i].stamp, entry[i].link, arrive.stamp, arrive.link);
    end
  end

  assign copy = arrive_valid & (|match);
  assign enter = arrive_valid & ~(|match);
  assign arrive_words = payload_words(arrive.length);

  // Choose a free slot, else the oldest history entry
  // Entries leave in (timestamp, link) order, so the oldest history entry is
  // also the one sent first. Only copy candidates are kept as history. The row
  // still missing from the age matrix belongs to a waiting entry, so it plays
  // no part here.
  always_comb begin
    first_empty = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (is_empty[i]) begin
        first_empty = '0;
        first_empty[i] = 1'b1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_history[i] = is_history[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && is_history[j] && !older[i][j]) begin
          oldest_history[i] = 1'b0;
        end
      end
    end
    slot = (is_empty != '0) ? first_empty : oldest_history;
  end

  // Write the entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_clk;
    entry_t value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enter && slot[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= arrive;
    end

    assign entry[i] = value_q;
  end

  // Keep the new entry's age row for one cycle
  // The row is written in the cycle after the entry, from the compare made in
  // the cycle it arrived, so that no timestamp compare feeds the selection.
  assign fresh_valid = |fresh_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_slot <= '0;
    end else begin
      fresh_slot <= enter ? slot : '0;
    end
  end

  logic fresh_clk;

  clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gclk        (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_later <= arrive_later;
    fresh_link <= arrive.link;
  end

  // Write the fresh entry's row of the age matrix
  always_comb begin
    upper_next = upper;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (fresh_slot[i]) begin
          upper_next[i][j] = fresh_later[j];
        end else if (fresh_slot[j]) begin
          upper_next[i][j] = ~fresh_later[i];
        end
      end
    end
  end

  // Each bit selects its own update from the two slots it joins, so no
  // enable spans the whole matrix.
  always_ff @(posedge clk) begin
    upper <= upper_next;
  end

  // Step the entry states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {ENTRIES{EMPTY}};
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (enter && slot[i]) begin
          state[i] <= WAITING;
        end else if (leave_take && chosen[i]) begin
          state[i] <= SENDING;
        end else if (release_valid && release_index == 4'(i)) begin
          state[i] <= entry_good[i] ? HISTORY : EMPTY;
        end
      end
    end
  end

  // Count the waiting entries of each link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (enter && arrive.link == 2'(link) && !(leave_take && candidate_link == 2'(link))) begin
          waiting_count[link] <= waiting_count[link] + 5'd1;
        end else if (leave_take && candidate_link == 2'(link) && !(enter && arrive.link == 2'(link))) begin
          waiting_count[link] <= waiting_count[link] - 5'd1;
        end
      end
    end
  end

  // Count slots that hold no waiting or sending entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usable <= 5'(ENTRIES);
    end else begin
      usable <= usable - 5'(enter) + 5'(release_valid);
    end
  end

  // Select the oldest waiting entry, and the next one for a take
  // The selection reads the age matrix as it stands after this edge, so the
  // fresh entry takes part. The entry written at this edge joins in the next
  // cycle and until then blocks the candidate as an arrival would.
  always_comb begin
    others = is_waiting & ~chosen;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = is_waiting[i];
      runner_up[i] = others[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && is_waiting[j] && !older_next[i][j]) begin
          oldest[i] = 1'b0;
        end
        if (j != i && others[j] && !older_next[i][j]) begin
          runner_up[i] = 1'b0;
        end
      end
    end
    oldest_pick = pick_link_send(oldest);
    runner_pick = pick_link_send(runner_up);
  end

  // Take the next candidate for a take, else the oldest
  // The take arrives late, so it only selects between two choices formed in
  // full at the registers.
  assign next_chosen = leave_take ? runner_up : oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      candidate_link <= '0;
      candidate_send <= 1'b0;
      checked <= 1'b0;
    end else begin
      chosen <= next_chosen;
      {candidate_link, candidate_send} <= leave_take ? runner_pick : oldest_pick;
      checked <= ~leave_take & (|(oldest & chosen));
    end
  end

  // Gather the candidate's fields from its entry
  // Only the one-hot vector, the link and the payload flag are registered.
  always_comb begin
    candidate_valid = |chosen;
    candidate_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (chosen[i]) begin
        candidate_index = candidate_index | 4'(i);
      end
    end
    candidate = pick(chosen);
  end

  // Decide in this cycle whether the candidate may leave in the next
  // A packet that may be older than the candidate is shown on the registered
  // order_, waits in a landing register or the arrival register, or is the
  // fresh entry, which is compared through its age vector. A candidate that
  // changed at the last edge waits one cycle for its own verdict.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      blocked_by_link[link] = (candidate_link != 2'(link))
                            & order_valid_q[link]
                            & ~later(order_time_q[link], 2'(link), candidate.stamp, candidate_link);
      blocked_by_landing[link] = (candidate_link != 2'(link))
                               & (landing_half[link] | landing_full[link])
                               & ~later(landing[link].stamp, 2'(link), candidate.stamp, candidate_link);
    end
  end

  assign blocked_by_arrival = arrive_valid
                            & (arrive.link != candidate_link)
                            & ~later(arrive.stamp, arrive.link, candidate.stamp, candidate_link);

  assign blocked_by_fresh = fresh_valid
                          & (fresh_link != candidate_link)
                          & (|(fresh_later & chosen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else begin
      blocked <= (|blocked_by_link) | (|blocked_by_landing) | blocked_by_arrival | blocked_by_fresh;
    end
  end

  assign leave_valid = candidate_valid & checked & ~blocked;
  assign leave_index = candidate_index;
  assign leave_link = candidate_link;
  assign leave_send = candidate_send;
  assign leave_bank = candidate.bank;
  assign leave_addr = candidate.addr;
  assign leave_words = candidate_send ? payload_words(candidate.length) : 10'd0;

  // Read descriptor words for the formatter
  assign read_data = read_word
                   ? descriptor_word1(entry[read_index].link,
                                      entry[read_index].stream,
                                      entry[read_index].length,
                                      {2'b00, entry[read_index].status},
                                      entry[read_index].crc)
                   : descriptor_word0(entry[read_index].seq, entry[read_index].stamp);

  // Grant one landing register a cycle, keeping one slot for every link with nothing waiting
  // A link has room when the usable slots, less those already claimed,
  // outnumber the other links that hold nothing. The four possible counts of
  // such links are compared first and picked per link afterwards.
  always_comb begin
    claims = 2'(arrive_valid) + 2'(|ready_q);
    for (int count = 0; count < LINKS; count++) begin
      spare[count] = (usable > 5'(claims) + 5'(count));
    end
    for (int link = 0; link < LINKS; link++) begin
      holds[link] = ready_q[link]
                  | (arrive_valid & (arrive.link == 2'(link)))
                  | (waiting_count[link] != 5'd0);
    end
    for (int link = 0; link < LINKS; link++) begin
      unheld_others[link] = '0;
      for (int other = 0; other < LINKS; other++) begin
        if (other != link) begin
          unheld_others[link] = unheld_others[link] + 2'(!holds[other]);
        end
      end
    end
    discard_space = (discard_count + 3'(arrive_valid) + 3'(|ready_q)) < 3'(DISCARD_DEPTH);
    for (int link = 0; link < LINKS; link++) begin
      room[link] = spare[unheld_others[link]];
      eligible[link] = landing_full[link] & ~ready_q[link] & room[link] & discard_space;
    end
    grant = '0;
    for (int step = LINKS - 1; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        grant = '0;
        grant[2'(turn + 2'(step))] = 1'b1;
      end
    end
  end

  // Return the credit of a granted descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      turn <= '0;
    end else begin
      ready_q <= grant;
      for (int link = 0; link < LINKS; link++) begin
        if (grant[link]) begin
          turn <= 2'(link + 1);
        end
      end
    end
  end

  assign desc_ready = ready_q;

  // Queue discards of dropped copies for the formatter
  assign discard_push = copy & (arrive_words != 10'd0);
  assign discard_pop = discard_valid & discard_ready;

  // Write every arrival into the free place at the tail, and let the copy
  // decision move the tail only. The grant leaves a free place for every
  // descriptor in flight, so the write never meets the head.
  always_ff @(posedge clk) begin
    if (arrive_valid && discard_count != 3'(DISCARD_DEPTH)) begin
      discard_queue[discard_tail] <= '{link: arrive.link,
                                       bank: arrive.bank,
                                       addr: arrive.addr};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_head <= '0;
      discard_tail <= '0;
      discard_count <= '0;
    end else begin
      if (discard_push) begin
        discard_tail <= discard_tail + 2'd1;
      end
      if (discard_pop) begin
        discard_head <= discard_head + 2'd1;
      end
      discard_count <= discard_count + 3'(discard_push) - 3'(discard_pop);
    end
  end

  assign discard_valid = (discard_count != '0);
  assign discard_link = discard_queue[discard_head].link;
  assign discard_bank = discard_queue[discard_head].bank;
  assign discard_addr = discard_queue[discard_head].addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_dropped <= 1'b0;
    end else begin
      copy_dropped <= copy;
    end
  end

  assign pending = (|is_waiting) | (|is_sending) | arrive_valid | (|landing_busy) | (|ready_q) | discard_valid;

  // Check slots, the reservation, the selection and the handshakes
  logic [4:0] check_sending;
  logic [4:0] check_usable;

  logic [LINKS-1:0][4:0] check_waiting;

  always_comb begin
    check_sending = '0;
    check_usable = '0;
    check_waiting = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      check_sending = check_sending + 5'(is_sending[i]);
      check_usable = check_usable + 5'(is_empty[i] | is_history[i]);
      if (is_waiting[i]) begin
        check_waiting[entry[i].link] = check_waiting[entry[i].link] + 5'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    waiting_count == check_waiting)
    else $error("waiting entries by link differ from the states");

  assert property (@(posedge clk) disable iff (!rst_n)
    enter |-> ($onehot(slot) && ((slot & (is_empty | is_history)) != '0)))
    else $error("window slot double-booked");

  assert property (@(posedge clk) disable iff (!rst_n)
    usable == check_usable)
    else $error("usable slot count %0d differs from the states (%0d)", usable, check_usable);

  assert property (@(posedge clk) disable iff (!rst_n)
    (6'(usable) + 6'(check_sending)) >= (6'(claims) + 6'(!holds[0]) + 6'(!holds[1]) + 6'(!holds[2]) + 6'(!holds[3])))
    else $error("a link without a waiting entry has no reserved slot");

  assert property (@(posedge clk) disable iff (!rst_n)
    candidate_valid |-> is_waiting[candidate_index])
    else $error("candidate %0d is not waiting", candidate_index);

  assert property (@(posedge clk) disable iff (!rst_n)
    leave_valid |-> (oldest == chosen))
    else $error("candidate %0d leaves but is not the oldest waiting entry", candidate_index);

  assert property (@(posedge clk) disable iff (!rst_n)
    leave_take |-> (leave_valid && is_waiting[candidate_index]))
    else $error("take of an entry that may not leave");

  assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> is_sending[release_index])
    else $error("release of entry %0d that is not being sent", release_index);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(ready_q))
    else $error("two partitions granted at once");

  assert property (@(posedge clk) disable iff (!rst_n)
    discard_count <= 3'(DISCARD_DEPTH))
    else $error("discard queue overflow");

  for (genvar link = 0; link < LINKS; link++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (desc_valid_q[link] && !landing_half[link]) |-> (order_valid_q[link]
                                                      && order_time_q[link] <= desc_data_q[link][47:0]))
      else $error("partition %0d order_ does not show the descriptor it hands over", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      (desc_valid_q[link] && !landing_half[link]) |-> !landing_full[link])
      else $error("partition %0d sends a descriptor into a full landing register", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      (desc_valid_q[link] && !landing_half[link]) |=> desc_valid_q[link])
      else $error("partition %0d sends word 0 of a descriptor without word 1", link);
  end

endmodule
