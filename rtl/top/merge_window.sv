// Merge window

module merge_window
  import plf_pkg::*;
(
  input  logic             clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [3:0]       gate_open,
  input  logic [3:0]       desc_valid,
  output logic [3:0]       desc_ready,
  input  logic [3:0][2:0]  desc_stream,
  input  logic [3:0][15:0] desc_seq,
  input  logic [3:0][47:0] desc_time,
  input  logic [3:0][11:0] desc_length,
  input  logic [3:0][7:0]  desc_status,
  input  logic [3:0][31:0] desc_crc,
  input  logic [3:0][2:0]  desc_bank,
  input  logic [3:0][8:0]  desc_addr,
  input  logic [3:0]       order_valid,
  input  logic [3:0][2:0]  order_stream,
  input  logic [3:0][47:0] order_time,
  output logic             leave_valid,
  output logic [3:0]       leave_index,
  output logic [1:0]       leave_link,
  output logic [2:0]       leave_bank,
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
  output logic [2:0]       discard_bank,
  output logic [8:0]       discard_addr,
  output logic [9:0]       discard_words,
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
    logic [2:0]  bank;
    logic [8:0]  addr;
  } entry_t;

  typedef struct packed {
    logic [1:0] link;
    logic [2:0] bank;
    logic [8:0] addr;
    logic [9:0] words;
  } discard_t;

  state_t [ENTRIES-1:0]    state;
  entry_t [ENTRIES-1:0]    entry;
  logic [ENTRIES-1:0][ENTRIES-1:0] upper;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [LINKS-1:0]        ready_q;
  logic [1:0]              turn;
  logic [LINKS-1:0]        accept;
  logic                    arrive_valid;
  entry_t                  arrive;
  logic                    arrive_good;
  logic [ENTRIES-1:0]      entry_good;
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      arrive_older;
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
  logic [3:0]              slot_index;

  logic [ENTRIES-1:0]      oldest_waiting;
  logic                    arrive_oldest;
  logic                    candidate_valid;
  logic [3:0]              candidate_index;
  logic [47:0]             candidate_time;
  logic [1:0]              candidate_link;
  logic                    candidate_send;
  logic [3:0]              next_index;
  entry_t                  next_entry;
  logic [LINKS-1:0]        blocked;
  logic                    blocked_by_arrival;

  logic [LINKS-1:0]        holds;
  logic [4:0]              usable;
  logic [2:0]              unheld;
  logic [1:0]              claims;
  logic [LINKS-1:0]        room;
  logic [LINKS-1:0]        eligible;
  logic [LINKS-1:0]        grant;

  discard_t                discard_queue [DISCARD_DEPTH];
  logic [1:0]              discard_head;
  logic [1:0]              discard_tail;
  logic [2:0]              discard_count;
  logic                    discard_push;
  logic                    discard_pop;

  // Compare (time, link) pairs, true when a is later than b
  function automatic logic later(input logic [47:0] time_a, input logic [1:0] link_a,
                                 input logic [47:0] time_b, input logic [1:0] link_b);
    return (time_a > time_b) || ((time_a == time_b) && (link_a > link_b));
  endfunction

  // Decode entry states
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_empty[i] = (state[i] == EMPTY);
      is_waiting[i] = (state[i] == WAITING);
      is_sending[i] = (state[i] == SENDING);
      is_history[i] = (state[i] == HISTORY);
    end
  end

  // Expand the stored triangle into the full age matrix
  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = upper[i][j];
        end else if (i > j) begin
          older[i][j] = ~upper[j][i];
        end
      end
    end
  end

  // Accept the granted descriptor into the arrival register
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      accept[link] = desc_valid[link] & ready_q[link] & gate_open[link];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= |accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (accept[link]) begin
        arrive.link <= 2'(link);
        arrive.stream <= desc_stream[link];
        arrive.seq <= desc_seq[link];
        arrive.stamp <= desc_time[link];
        arrive.length <= desc_length[link];
        arrive.status <= desc_status[link][5:0];
        arrive.crc <= desc_crc[link];
        arrive.bank <= desc_bank[link];
        arrive.addr <= desc_addr[link];
      end
    end
  end

  // Compare the arrival with every entry
  assign arrive_good = ~|({2'b00, arrive.status} & NOT_COPYABLE);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_good[i] = ~|({2'b00, entry[i].status} & NOT_COPYABLE);
      match[i] = ~is_empty[i]
               & (entry[i].link != arrive.link)
               & (entry[i].stream == arrive.stream)
               & (entry[i].seq == arrive.seq)
               & (entry[i].crc == arrive.crc)
               & entry_good[i]
               & arrive_good;
      arrive_older[i] = later(entry[i].stamp, entry[i].link, arrive.stamp, arrive.link);
    end
  end

  assign copy = arrive_valid & (|match);
  assign enter = arrive_valid & ~(|match);
  assign arrive_words = payload_words(arrive.length);

  // Choose a free slot, else the oldest history entry
  // Entries leave in (timestamp, link) order, so the oldest history entry is
  // also the one sent first. Only copy candidates are kept as history.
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
    slot_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (slot[i]) begin
        slot_index = slot_index | 4'(i);
      end
    end
  end

  // Write the entry and its row of the age matrix
  always_ff @(posedge clk) begin
    if (enter) begin
      entry[slot_index] <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (slot[i]) begin
            upper[i][j] <= arrive_older[j];
          end else if (slot[j]) begin
            upper[i][j] <= ~arrive_older[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {ENTRIES{EMPTY}};
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (enter && slot[i]) begin
          state[i] <= WAITING;
        end else if (leave_take && candidate_index == 4'(i)) begin
          state[i] <= SENDING;
        end else if (release_valid && release_index == 4'(i)) begin
          state[i] <= entry_good[i] ? HISTORY : EMPTY;
        end
      end
    end
  end

  // Find the oldest waiting entry, the arrival included
  // A taken candidate is dropped for one cycle because its state changes at
  // the same edge. The formatter needs two slots a record, so no slot is lost.
  always_comb begin
    arrive_oldest = enter;
    for (int j = 0; j < ENTRIES; j++) begin
      if (is_waiting[j] && !arrive_older[j]) begin
        arrive_oldest = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_waiting[i] = is_waiting[i] & ~(enter & arrive_older[i]);
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && is_waiting[j] && !older[i][j]) begin
          oldest_waiting[i] = 1'b0;
        end
      end
    end
    next_index = '0;
    next_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest_waiting[i]) begin
        next_index = next_index | 4'(i);
        next_entry = next_entry | entry[i];
      end
    end
    if (arrive_oldest) begin
      next_index = slot_index;
      next_entry = arrive;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      candidate_time <= '0;
      candidate_link <= '0;
      candidate_send <= 1'b0;
    end else begin
      candidate_valid <= ((|oldest_waiting) | arrive_oldest) & ~leave_take;
      candidate_index <= next_index;
      candidate_time <= next_entry.stamp;
      candidate_link <= next_entry.link;
      candidate_send <= ~descriptor_only({2'b00, next_entry.status}) & (next_entry.length != 12'd0);
    end
  end

  // Let the candidate leave when no older packet can still arrive
  // The arrival register counts as a packet in flight, because its partition's
  // order_ port has already moved past it.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      blocked[link] = (candidate_link != 2'(link))
                    & order_valid[link]
                    & ~later(order_time[link], 2'(link), candidate_time, candidate_link);
    end
  end

  assign blocked_by_arrival = arrive_valid
                            & (arrive.link != candidate_link)
                            & ~later(arrive.stamp, arrive.link, candidate_time, candidate_link);

  assign leave_valid = candidate_valid & ~(|blocked) & ~blocked_by_arrival;
  assign leave_index = candidate_index;
  assign leave_link = candidate_link;
  assign leave_bank = entry[candidate_index].bank;
  assign leave_addr = entry[candidate_index].addr;
  assign leave_words = candidate_send ? payload_words(entry[candidate_index].length) : 10'd0;

  // Read descriptor words for the formatter
  assign read_data = read_word
                   ? descriptor_word1(entry[read_index].link,
                                      entry[read_index].stream,
                                      entry[read_index].length,
                                      {2'b00, entry[read_index].status},
                                      entry[read_index].crc)
                   : descriptor_word0(entry[read_index].seq, entry[read_index].stamp);

  // Grant one partition a cycle, keeping one slot for every link with nothing waiting
  always_comb begin
    usable = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      usable = usable + 5'(is_empty[i] | is_history[i]);
    end
    claims = 2'(arrive_valid) + 2'(|ready_q);
    for (int link = 0; link < LINKS; link++) begin
      holds[link] = ready_q[link] | (arrive_valid & (arrive.link == 2'(link)));
      for (int i = 0; i < ENTRIES; i++) begin
        if (is_waiting[i] && entry[i].link == 2'(link)) begin
          holds[link] = 1'b1;
        end
      end
    end
    unheld = 3'(!holds[0]) + 3'(!holds[1]) + 3'(!holds[2]) + 3'(!holds[3]);
    for (int link = 0; link < LINKS; link++) begin
      room[link] = (6'(usable) > 6'(claims) + 6'(unheld) - 6'(!holds[link]));
      eligible[link] = desc_valid[link]
                     & room[link]
                     & ((discard_count + 3'(arrive_valid) + 3'(|ready_q)) < 3'(DISCARD_DEPTH));
    end
    grant = '0;
    for (int step = LINKS - 1; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        grant = '0;
        grant[2'(turn + 2'(step))] = 1'b1;
      end
    end
  end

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
  assign discard_push = copy & (arrive_words != 10'd0) & (arrive.bank != BANK_NONE);
  assign discard_pop = discard_valid & discard_ready;

  always_ff @(posedge clk) begin
    if (discard_push) begin
      discard_queue[discard_tail] <= '{link: arrive.link,
                                       bank: arrive.bank,
                                       addr: arrive.addr,
                                       words: arrive_words};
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
  assign discard_words = discard_queue[discard_head].words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_dropped <= 1'b0;
    end else begin
      copy_dropped <= copy;
    end
  end

  assign pending = (|is_waiting) | (|is_sending) | arrive_valid | (|ready_q) | discard_valid;

  // Check slots, the reservation and the handshakes
  logic [4:0] check_sending;

  always_comb begin
    check_sending = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      check_sending = check_sending + 5'(is_sending[i]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    enter |-> ($onehot(slot) && (is_empty[slot_index] || is_history[slot_index])))
    else $error("window slot %0d double-booked", slot_index);

  assert property (@(posedge clk) disable iff (!rst_n)
    (6'(usable) + 6'(check_sending)) >= (6'(claims) + 6'(unheld)))
    else $error("a link without a waiting entry has no reserved slot");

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
      accept[link] |-> (order_valid[link]
                        && order_stream[link] == desc_stream[link]
                        && order_time[link] <= desc_time[link]))
      else $error("partition %0d order_ does not show the descriptor it hands over", link);
  end

endmodule
