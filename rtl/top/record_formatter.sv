// Record formatter

module record_formatter
  import plf_pkg::*;
#(
  parameter int CAPACITY = 512
) (
  input  logic             clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             leave_valid,
  input  logic [3:0]       leave_index,
  input  logic [1:0]       leave_link,
  input  logic             leave_send,
  input  logic [2:0]       leave_bank,
  input  logic [8:0]       leave_addr,
  input  logic [9:0]       leave_words,
  output logic             leave_take,
  output logic [3:0]       read_index,
  output logic             read_word,
  input  logic [63:0]      read_data,
  output logic             release_valid,
  output logic [3:0]       release_index,
  input  logic             discard_valid,
  input  logic [1:0]       discard_link,
  input  logic [2:0]       discard_bank,
  input  logic [8:0]       discard_addr,
  input  logic [9:0]       discard_words,
  output logic             discard_ready,
  output logic [3:0]       drain_cmd_valid,
  input  logic [3:0]       drain_cmd_ready,
  output logic             drain_cmd_discard,
  output logic [2:0]       drain_cmd_bank,
  output logic [8:0]       drain_cmd_addr,
  output logic [9:0]       drain_cmd_words,
  input  logic [3:0]       drain_hold,
  output logic [3:0]       drain_credit,
  input  logic [3:0]       drain_valid,
  input  logic [3:0]       drain_first,
  input  logic [3:0]       drain_last,
  input  logic [3:0][63:0] drain_data,
  output logic [3:0]       serve,
  input  logic [3:0]       gate_open,
  input  logic [3:0]       gate_keep,
  output logic             arrive_valid,
  output logic [63:0]      arrive_data,
  output logic             flight_empty,
  input  logic             hold,
  input  logic             word_sent,
  output logic             pending
);

  localparam int LINKS = 4;
  localparam int STAGES = DRAIN_LATENCY + 3;
  localparam int LINGER = DRAIN_LATENCY + 2;
  localparam int FREE_W = $clog2(CAPACITY + 1);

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

  typedef enum logic [1:0] {
    REC_IDLE,
    REC_DESC0,
    REC_DESC1,
    REC_PAYLOAD
  } record_t;

  record_t               record_state;
  logic [3:0]            record_index;
  logic [1:0]            record_link;
  logic [9:0]            record_left;
  logic                  record_started;
  logic [FREE_W-1:0]     free;
  logic [FREE_W-1:0]     free_down;
  logic [FREE_W-1:0]     free_up;
  logic                  slot_ok;
  logic                  take;
  logic                  take_send;
  logic                  finish;
  logic                  take_idle;
  logic [1:0]            command_age;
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
  logic [1:0][63:0]      pair_data;
  logic [63:0]           drain_word;
  logic [LINKS-1:0][2:0] linger;
  logic [LINKS-1:0]      serve_next;
  logic [LINKS-1:0]      clocked_next;

  // Send to a partition only if its gate passes the edge that delivers the command
  // Either its idle count keeps the gate open, or serve is high in this cycle,
  // which the enable register samples at the next edge. Both are registers, so
  // the late partition outputs that also open a gate stay out of the take. A
  // gate that was closed costs one cycle while serve rises for the command.
  assign clocked_next = serve | gate_keep;

  // Decide this cycle's slot
  // The first credit waits until three cycles after the take, because a
  // partition's drain_hold for the command is seen here no earlier.
  assign slot_ok = ~hold & (free != '0);
  assign send_desc0 = slot_ok & (record_state == REC_DESC0);
  assign send_desc1 = slot_ok & (record_state == REC_DESC1);
  assign send_credit = slot_ok
                     & (record_state == REC_PAYLOAD)
                     & (command_age == 2'd3)
                     & ~drain_hold[record_link];

  // Take the next entry in the cycle of the last slot of the current record
  // Its command then leaves one cycle ahead of its first descriptor word, so
  // records follow each other without a gap. From idle the take sends the
  // first descriptor word at once.
  assign finish = (send_desc1 & (record_left == 10'd0))
                | (send_credit & (record_left == 10'd1));
  assign take_send = leave_send;
  assign take_idle = (record_state == REC_IDLE) & slot_ok;
  assign take = (take_idle | finish)
              & leave_valid
              & (~take_send | (clocked_next[leave_link] & drain_cmd_ready[leave_link]));
  assign issue = (take & take_idle) | send_desc0 | send_desc1 | send_credit;
  assign send_discard = discard_valid
                      & clocked_next[discard_link]
                      & drain_cmd_ready[discard_link]
                      & ~(take & take_send);
  assign leave_take = take;
  assign discard_ready = send_discard;

  always_comb begin
    issue_tag = '0;
    issue_tag.valid = issue;
    if (take & take_idle) begin
      issue_tag.slot = SLOT_DESC0;
      issue_tag.index = leave_index;
      issue_tag.link = leave_link;
    end else if (send_desc0) begin
      issue_tag.slot = SLOT_DESC0;
      issue_tag.index = record_index;
      issue_tag.link = record_link;
    end else if (send_desc1) begin
      issue_tag.slot = SLOT_DESC1;
      issue_tag.index = record_index;
      issue_tag.link = record_link;
      issue_tag.last = (record_left == 10'd0);
    end else begin
      issue_tag.slot = SLOT_PAYLOAD;
      issue_tag.index = record_index;
      issue_tag.link = record_link;
      issue_tag.first = ~record_started;
      issue_tag.last = (record_left == 10'd1);
    end
  end

  // Step through the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= REC_IDLE;
      record_index <= '0;
      record_link <= '0;
      record_left <= '0;
      record_started <= 1'b0;
    end else begin
      if (take) begin
        record_started <= 1'b0;
        record_state <= take_idle ? REC_DESC1 : REC_DESC0;
        record_index <= leave_index;
        record_link <= leave_link;
        record_left <= leave_words;
      end else if (send_desc0) begin
        record_state <= REC_DESC1;
      end else if (send_desc1) begin
        record_state <= (record_left == 10'd0) ? REC_IDLE : REC_PAYLOAD;
      end else if (send_credit) begin
        record_started <= 1'b1;
        record_left <= record_left - 10'd1;
        if (record_left == 10'd1) begin
          record_state <= REC_IDLE;
        end
      end
    end
  end

  // Count the cycles since the take, up to three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_age <= '0;
    end else if (take) begin
      command_age <= 2'd1;
    end else if (command_age != 2'd3) begin
      command_age <= command_age + 2'd1;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_cmd_valid <= '0;
      drain_cmd_discard <= 1'b0;
      drain_cmd_bank <= '0;
      drain_cmd_addr <= '0;
      drain_cmd_words <= '0;
      drain_credit <= '0;
    end else begin
      drain_cmd_valid <= '0;
      drain_credit <= '0;
      if (take && take_send) begin
        drain_cmd_valid[leave_link] <= 1'b1;
        drain_cmd_discard <= 1'b0;
        drain_cmd_bank <= leave_bank;
        drain_cmd_addr <= leave_addr;
        drain_cmd_words <= leave_words;
      end else if (send_discard) begin
        drain_cmd_valid[discard_link] <= 1'b1;
        drain_cmd_discard <= 1'b1;
        drain_cmd_bank <= discard_bank;
        drain_cmd_addr <= discard_addr;
        drain_cmd_words <= discard_words;
      end
      if (send_credit) begin
        drain_credit[record_link] <= 1'b1;
      end
    end
  end

  // Keep a partition clocked while it has work from this unit
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      serve_next[link] = (leave_valid & take_send & (leave_link == 2'(link)))
                       | ((record_state != REC_IDLE) & (record_left != 10'd0) & (record_link == 2'(link)))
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

  // Join each pair's drain data and register it where the pair's pins meet
  // A partition drives zeros while it returns no word, and the credits of one
  // record go to one partition, so an OR joins the buses.
  always_ff @(posedge clk) begin
    pair_data[0] <= drain_data[0] | drain_data[1];
    pair_data[1] <= drain_data[2] | drain_data[3];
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

  assign pending = (record_state != REC_IDLE) | ~flight_empty | (|serve);

  // Mark the last credit of a record for the checks
  logic credit_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_last <= 1'b0;
    end else begin
      credit_last <= send_credit & (record_left == 10'd1);
    end
  end

  // Check the drain return against the slots
  // verilator lint_off UNUSEDSIGNAL
  tag_t returning;
  // verilator lint_on UNUSEDSIGNAL
  assign returning = tags[STAGES-2];

  assert property (@(posedge clk) disable iff (!rst_n)
    (returning.valid && returning.slot == SLOT_PAYLOAD) |->
      (drain_valid[returning.link]
       && drain_first[returning.link] == returning.first
       && drain_last[returning.link] == returning.last))
    else $error("drain word from partition %0d missing or misframed", returning.link);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(returning.valid && returning.slot == SLOT_PAYLOAD) |-> (drain_valid == '0))
    else $error("drain word without a credit");

  assert property (@(posedge clk) disable iff (!rst_n)
    free <= FREE_W'(CAPACITY))
    else $error("credits exceed the output buffer space");

  assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> (free != '0))
    else $error("slot issued without output buffer space");

  assert property (@(posedge clk) disable iff (!rst_n)
    (drain_cmd_valid != '0) |-> $onehot(drain_cmd_valid))
    else $error("two drain commands in one cycle");

  for (genvar link = 0; link < LINKS; link++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (drain_credit[link] || drain_cmd_valid[link]) |-> gate_open[link])
      else $error("drain traffic to partition %0d before its gate was asked open", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      drain_credit[link] |-> !$past(drain_hold[link]))
      else $error("credit to partition %0d during drain_hold", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      drain_credit[link] |-> !(($past(drain_cmd_valid[link]) && !$past(drain_cmd_discard))
                               || ($past(drain_cmd_valid[link], 2) && !$past(drain_cmd_discard, 2))))
      else $error("credit to partition %0d within 3 cycles of its send command", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      (drain_credit[link] && drain_cmd_valid[link] && !drain_cmd_discard) |-> credit_last)
      else $error("credit to partition %0d beside its send command is not the last of a record", link);
  end

endmodule
