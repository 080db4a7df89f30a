// Record formatter

module record_formatter
  import plf_pkg::*;
#(
  parameter int CAPACITY = 512
) (
  input  logic                 clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic                 rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                 leave_valid,
  input  logic [3:0]           leave_index,
  input  logic [1:0]           leave_link,
  input  logic                 leave_send,
  input  logic [1:0]           leave_bank,
  input  logic [8:0]           leave_addr,
  input  logic [9:0]           leave_words,
  output logic                 leave_take,
  output logic [3:0]           read_index,
  output logic                 read_word,
  input  logic [63:0]          read_data,
  output logic                 release_valid,
  output logic [3:0]           release_index,
  input  logic                 discard_valid,
  input  logic [1:0]           discard_link,
  input  logic [1:0]           discard_bank,
  input  logic [8:0]           discard_addr,
  output logic                 discard_ready,
  output logic [3:0]           drain_cmd_valid,
  output logic [3:0]           drain_cmd_discard,
  output logic [3:0][1:0]      drain_cmd_bank,
  output logic [3:0][8:0]      drain_cmd_addr,
  input  logic [3:0]           drain_hold,
  output logic [3:0]           drain_credit,
  output logic [3:0]           drain_credit_last,
  input  logic [3:0]           drain_valid,
  input  logic [3:0]           drain_first,
  input  logic [3:0]           drain_last,
  input  logic [3:0][63:0]     drain_data,
  output logic [3:0]           serve,
  input  logic [3:0]           gate_open,
  input  logic [3:0]           gate_keep,
  output logic                 arrive_valid,
  output logic [63:0]          arrive_data,
  output logic                 flight_empty,
  input  logic                 hold,
  input  logic                 word_sent,
  output logic                 pending
);

  localparam int LINKS = 4;
  localparam int STAGES = DRAIN_LATENCY + 4;
  localparam int LINGER = DRAIN_LATENCY + 2;
  localparam int FREE_W = $clog2(CAPACITY + 1);

  // Leave five cycles at the pins from a send command to its first credit
  // The partition raises drain_hold for a send two cycles after the command
  // reaches its pins, and the hold returns through two registers here.
  localparam logic [2:0] LEAD = 3'd5;

  typedef enum logic [1:0] {
    SLOT_DESC0,
    SLOT_DESC1,
    SLOT_PAYLOAD
  } slot_t;

  typedef struct packed {
    logic       valid;
    slot_t      slot;
    logic [3:0] index;
    logic [1:0] link;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic [3:0] index;
    logic [1:0] link;
    logic [9:0] words;
  } record_t;

  logic                  current_valid;
  logic [3:0]            current_index;
  logic [1:0]            current_link;
  slot_t                 current_slot;
  logic [9:0]            current_left;
  logic                  current_started;
  logic [2:0]            current_age;
  logic                  next_valid;
  record_t               next;
  logic [2:0]            next_age;
  record_t               taken;
  logic                  near_end;
  logic                  take;
  logic                  take_current;
  logic                  take_next;
  logic                  promote;
  logic                  finish;
  logic [FREE_W-1:0]     free;
  logic [FREE_W-1:0]     free_down;
  logic [FREE_W-1:0]     free_up;
  logic                  slot_ok;
  logic                  send_desc0;
  logic                  send_desc1;
  logic                  send_credit;
  logic                  send_discard;
  logic                  issue;
  tag_t                  issue_tag;
  tag_t [STAGES-1:0]     tags;
  // Link and framing bits of the tag serve only the drain checks
  // verilator lint_off UNUSEDSIGNAL
  tag_t                  emerge;
  // verilator lint_on UNUSEDSIGNAL
  logic [LINKS-1:0]      hold_q;
  logic [LINKS-1:0]      hold_late;
  logic [LINKS-1:0]      valid_q;
  logic [LINKS-1:0]      first_q;
  logic [LINKS-1:0]      last_q;
  logic [LINKS-1:0][63:0] data_q;
  logic [1:0][63:0]      pair_data;
  logic [63:0]           drain_word;
  logic [LINKS-1:0][2:0] open_sends;
  logic [LINKS-1:0]      send_room;
  logic [LINKS-1:0][2:0] linger;
  logic [LINKS-1:0]      serve_next;
  logic [LINKS-1:0]      clocked_next;

  // Register the partition outputs beside their pins
  // drain_hold passes a second register, so that a credit leaves only when
  // the hold was low three cycles before the credit reaches the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
      hold_late <= '0;
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      hold_q <= drain_hold;
      hold_late <= hold_q;
      valid_q <= drain_valid;
      first_q <= drain_first;
      last_q <= drain_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= drain_data;
  end

  // Send to a partition only if its gate passes the edge that delivers the command
  // Either its idle count keeps the gate open, or serve is high in this cycle,
  // which the enable register samples at the next edge. Both are registers, so
  // the late partition outputs that also open a gate stay out of the take. A
  // gate that was closed costs one cycle while serve rises for the command.
  assign clocked_next = serve | gate_keep;

  // Decide this cycle's slot
  assign slot_ok = ~hold & (free != '0);
  assign send_desc0 = slot_ok & current_valid & (current_slot == SLOT_DESC0);
  assign send_desc1 = slot_ok & current_valid & (current_slot == SLOT_DESC1);
  assign send_credit = slot_ok
                     & current_valid
                     & (current_slot == SLOT_PAYLOAD)
                     & (current_age == LEAD)
                     & ~hold_late[current_link];
  assign finish = (send_desc1 & (current_left == 10'd0))
                | (send_credit & (current_left == 10'd1));

  // Take the next entry two slots before the last slot of the current record
  // Its command then reaches the partition three cycles ahead of its first
  // descriptor word, which leaves the five cycles to its first credit.
  always_comb begin
    case (current_slot)
      SLOT_DESC0: near_end = (current_left <= 10'd1);
      SLOT_DESC1: near_end = (current_left <= 10'd2);
      default:    near_end = (current_left <= 10'd3);
    endcase
  end

  // Count the sends of each partition from command to last credit
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      send_room[link] = (open_sends[link] < 3'(DRAIN_QUEUE_DEPTH));
    end
  end

  assign take = leave_valid
              & ~next_valid
              & (~current_valid | near_end)
              & (~leave_send | (clocked_next[leave_link] & send_room[leave_link]));
  assign take_current = take & (~current_valid | finish);
  assign take_next = take & ~take_current;
  assign promote = finish & next_valid;
  assign leave_take = take;

  assign taken.index = leave_index;
  assign taken.link = leave_link;
  assign taken.words = leave_words;

  assign send_discard = discard_valid
                      & clocked_next[discard_link]
                      & ~(take & leave_send);
  assign discard_ready = send_discard;

  assign issue = send_desc0 | send_desc1 | send_credit;

  always_comb begin
    issue_tag = '0;
    issue_tag.valid = issue;
    issue_tag.slot = current_slot;
    issue_tag.index = current_index;
    issue_tag.link = current_link;
    if (current_slot == SLOT_DESC1) begin
      issue_tag.last = (current_left == 10'd0);
    end else if (current_slot == SLOT_PAYLOAD) begin
      issue_tag.first = ~current_started;
      issue_tag.last = (current_left == 10'd1);
    end
  end

  // Step through the current record and hold the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_index <= '0;
      current_link <= '0;
      current_slot <= SLOT_DESC0;
      current_left <= '0;
      current_started <= 1'b0;
      next_valid <= 1'b0;
      next <= '0;
    end else begin
      if (take_current) begin
        current_valid <= 1'b1;
        current_index <= leave_index;
        current_link <= leave_link;
        current_slot <= SLOT_DESC0;
        current_left <= leave_words;
        current_started <= 1'b0;
      end else if (promote) begin
        current_index <= next.index;
        current_link <= next.link;
        current_slot <= SLOT_DESC0;
        current_left <= next.words;
        current_started <= 1'b0;
      end else if (finish) begin
        current_valid <= 1'b0;
      end else if (send_desc0) begin
        current_slot <= SLOT_DESC1;
      end else if (send_desc1) begin
        current_slot <= SLOT_PAYLOAD;
      end else if (send_credit) begin
        current_started <= 1'b1;
        current_left <= current_left - 10'd1;
      end
      if (take_next) begin
        next_valid <= 1'b1;
        next <= taken;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Count the cycles since each record was taken, up to LEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_age <= LEAD;
      next_age <= LEAD;
    end else begin
      if (take_current) begin
        current_age <= 3'd1;
      end else if (promote) begin
        current_age <= (next_age == LEAD) ? LEAD : next_age + 3'd1;
      end else if (current_age != LEAD) begin
        current_age <= current_age + 3'd1;
      end
      if (take_next) begin
        next_age <= 3'd1;
      end else if (next_age != LEAD) begin
        next_age <= next_age + 3'd1;
      end
    end
  end

  // Count output buffer space, words in flight included
  // Both neighbours of the count are formed from the register, so a late
  // issue only selects among them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= FREE_W'(CAPACITY);
    end else if (issue && !word_sent) begin
      free <= free_down;
    end else if (word_sent && !issue) begin
      free <= free_up;
    end
  end

  assign free_down = free - FREE_W'(1);
  assign free_up = free + FREE_W'(1);

  // Send commands and credits
  // Each partition has its own registers, which read 0 while they carry
  // nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_cmd_valid <= '0;
      drain_cmd_discard <= '0;
      drain_cmd_bank <= '0;
      drain_cmd_addr <= '0;
      drain_credit <= '0;
      drain_credit_last <= '0;
    end else begin
      drain_cmd_valid <= '0;
      drain_cmd_discard <= '0;
      drain_cmd_bank <= '0;
      drain_cmd_addr <= '0;
      drain_credit <= '0;
      drain_credit_last <= '0;
      if (take && leave_send) begin
        drain_cmd_valid[leave_link] <= 1'b1;
        drain_cmd_bank[leave_link] <= leave_bank;
        drain_cmd_addr[leave_link] <= leave_addr;
      end else if (send_discard) begin
        drain_cmd_valid[discard_link] <= 1'b1;
        drain_cmd_discard[discard_link] <= 1'b1;
        drain_cmd_bank[discard_link] <= discard_bank;
        drain_cmd_addr[discard_link] <= discard_addr;
      end
      if (send_credit) begin
        drain_credit[current_link] <= 1'b1;
        drain_credit_last[current_link] <= (current_left == 10'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_sends <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        open_sends[link] <= open_sends[link]
                          + 3'(take && leave_send && (leave_link == 2'(link)))
                          - 3'(send_credit && (current_left == 10'd1) && (current_link == 2'(link)));
      end
    end
  end

  // Keep a partition clocked while it has work from this unit
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      serve_next[link] = (leave_valid & leave_send & (leave_link == 2'(link)))
                       | (current_valid & (current_left != 10'd0) & (current_link == 2'(link)))
                       | (next_valid & (next.words != 10'd0) & (next.link == 2'(link)))
                       | (discard_valid & (discard_link == 2'(link)))
                       | (linger[link] != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve <= '0;
      linger <= '0;
    end else begin
      serve <= serve_next;
      for (int link = 0; link < LINKS; link++) begin
        if (drain_credit[link] || drain_cmd_valid[link]) begin
          linger[link] <= 3'(LINGER);
        end else if (linger[link] != 3'd0) begin
          linger[link] <= linger[link] - 3'd1;
        end
      end
    end
  end

  // Carry each slot to the cycle its word reaches the merge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags <= '0;
    end else begin
      tags <= {tags[STAGES-2:0], issue_tag};
    end
  end

  assign emerge = tags[STAGES-1];

  // Join each pair's drain data and register it where the pair's buses meet
  // A partition drives zeros while it returns no word, and one record's
  // credits go to one partition, so an OR joins the buses.
  always_ff @(posedge clk) begin
    pair_data[0] <= data_q[0] | data_q[1];
    pair_data[1] <= data_q[2] | data_q[3];
  end

  assign drain_word = pair_data[0] | pair_data[1];

  // Read the descriptor words from the window as their slots emerge
  assign read_index = emerge.index;
  assign read_word = (emerge.slot == SLOT_DESC1);
  assign release_valid = emerge.valid & (emerge.slot == SLOT_DESC1);
  assign release_index = emerge.index;

  // Merge descriptor and payload words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= emerge.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emerge.valid) begin
      arrive_data <= (emerge.slot == SLOT_PAYLOAD) ? drain_word : read_data;
    end
  end

  always_comb begin
    flight_empty = ~arrive_valid;
    for (int stage = 0; stage < STAGES; stage++) begin
      flight_empty = flight_empty & ~tags[stage].valid;
    end
  end

  assign pending = current_valid | next_valid | ~flight_empty | (|serve);

  // Check the drain return against the slots
  // verilator lint_off UNUSEDSIGNAL
  tag_t returning;
  // verilator lint_on UNUSEDSIGNAL
  assign returning = tags[STAGES-2];

  assert property (@(posedge clk) disable iff (!rst_n)
    (returning.valid && returning.slot == SLOT_PAYLOAD) |->
      (valid_q[returning.link]
       && first_q[returning.link] == returning.first
       && last_q[returning.link] == returning.last))
    else $error("drain word from partition %0d missing or misframed", returning.link);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(returning.valid && returning.slot == SLOT_PAYLOAD) |-> (valid_q == '0))
    else $error("drain word without a credit");

  assert property (@(posedge clk) disable iff (!rst_n)
    free <= FREE_W'(CAPACITY))
    else $error("credits exceed the output buffer space");

  assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> (free != '0))
    else $error("slot issued without output buffer space");

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(drain_cmd_valid))
    else $error("two drain commands in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    next_valid |-> current_valid)
    else $error("next record held while no record is current");

  assert property (@(posedge clk) disable iff (!rst_n)
    (send_credit && !current_started) |-> (current_age == LEAD))
    else $error("first credit of a send within five cycles of its command");

  for (genvar link = 0; link < LINKS; link++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (drain_credit[link] || drain_cmd_valid[link]) |-> gate_open[link])
      else $error("drain traffic to partition %0d before its gate was asked open", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      drain_credit[link] |-> !$past(hold_q[link], 2))
      else $error("credit to partition %0d within three cycles of drain_hold", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      open_sends[link] <= 3'(DRAIN_QUEUE_DEPTH))
      else $error("more than %0d sends open at partition %0d", DRAIN_QUEUE_DEPTH, link);

    assert property (@(posedge clk) disable iff (!rst_n)
      drain_credit_last[link] |-> drain_credit[link])
      else $error("last-credit mark to partition %0d without a credit", link);
  end

endmodule
