// Line bank pool

module bank_pool
  import plf_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                     clk,
  // Resets also disable the checks, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic                     rst_n,
  // verilator lint_on SYNCASYNCNET

  // Slot of the packet that the decoder starts
  input  logic                     dec_start,
  input  logic                     dec_hdr_err,
  input  logic [11:0]              dec_length,
  input  logic                     dec_end,
  input  logic                     queue_space,
  output logic                     reserve,
  output logic                     place_done,
  output logic                     place_valid,
  output logic                     place_payload,
  output logic                     place_large,
  output logic [1:0]               place_bank,
  output logic [8:0]               place_slot,

  // Lanes 0 to STREAMS-1 carry the video streams and lane STREAMS the control stream
  input  logic [STREAMS:0]         write_valid,
  input  logic [STREAMS:0][63:0]   write_data,

  // Descriptor words and the end of each packet's write
  input  logic                     desc_write,
  input  logic [1:0]               desc_write_bank,
  input  logic [8:0]               desc_write_addr,
  input  logic [63:0]              desc_write_data,
  input  logic                     packet_push,

  // Space given back
  input  logic                     readback_release,
  input  logic [1:0]               readback_release_bank,
  input  logic                     handover_valid,
  input  logic                     handover_payload,
  input  logic [1:0]               handover_bank,
  input  logic [8:0]               handover_slot,
  input  logic [8:0]               handover_end,
  input  logic                     discard_valid,
  input  logic [1:0]               discard_bank,
  input  logic                     sent_valid,
  input  logic [1:0]               sent_bank,
  input  logic                     named_valid,
  input  logic [1:0]               named_bank,
  input  logic [8:0]               command_slot,

  // Drain reads
  input  logic                     read_valid,
  input  logic [1:0]               read_bank,
  input  logic [8:0]               read_addr,
  output logic [63:0]              read_data,

  // Descriptor read-back
  input  logic                     readback_request,
  input  logic [1:0]               readback_bank,
  input  logic [8:0]               readback_addr,
  output logic                     readback_grant,
  output logic                     readback_valid,
  output logic [63:0]              readback_data,
  input  logic                     force_hold,

  output logic                     write_holding,
  output logic                     hold,
  output logic                     busy
);

  localparam int LANES = STREAMS + 1;
  localparam int BANKS = (STREAMS > 2) ? STREAMS : 2;
  localparam int COUNT_W = 6;
  localparam logic [COUNT_W-1:0] COUNT_MAX = COUNT_W'(BANK_PACKETS_MAX);
  localparam logic [9:0] ALONE_WORDS = 10'(BANK_WORDS - SLOT_DESC_WORDS);
  localparam logic [10:0] BANK_END = 11'(BANK_WORDS);

  // Pool state
  // Each bank is a ring of 512 words. Slots are placed at its tail, and the
  // words from the oldest slot still held up to the tail are in use. The
  // front is the first word of the oldest slot not yet read back, pending
  // counts the records with payload read back and neither sent nor
  // discarded, and newest is the first word of the last of those records
  // read back.
  logic [BANKS-1:0][COUNT_W-1:0] packets;
  logic [BANKS-1:0][8:0]         tail;
  logic [BANKS-1:0][9:0]         used;
  logic [BANKS-1:0][8:0]         front;
  logic [BANKS-1:0][COUNT_W-1:0] pending;
  logic [BANKS-1:0][8:0]         newest;
  logic [BANKS-1:0]              newest_live;
  logic [BANKS-1:0]              newest_named;
  logic [BANKS-1:0][2:0]         sends;
  logic [BANKS-1:0]              alone;
  logic                          open_valid;
  logic [1:0]                    open_bank;

  // Size the slot in the cycle of the start and place it in the next
  // The words in use of each bank are compared with the slot at the start
  // already. A bank freed meanwhile is taken as a free bank. Words given back
  // by a send that ends in the start cycle count only for the next packet,
  // and no slot is counted between the two cycles.
  logic             start;
  logic [9:0]       payload;
  logic [9:0]       slot_full;
  logic             oversize;
  logic [BANKS-1:0] fits_full;
  logic [9:0]       start_payload;
  logic [10:0]      start_slot;

  assign start_payload = dec_hdr_err ? 10'd0 : payload_words(dec_length);
  assign start_slot = 11'(start_payload) + 11'(SLOT_DESC_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      payload <= '0;
      slot_full <= '0;
      oversize <= 1'b0;
      fits_full <= '0;
    end else begin
      start <= dec_start;
      if (dec_start) begin
        payload <= start_payload;
        slot_full <= start_slot[9:0];
        oversize <= (start_payload > ALONE_WORDS);
        for (int b = 0; b < BANKS; b++) begin
          fits_full[b] <= ((11'(used[b]) + start_slot) <= BANK_END);
        end
      end
    end
  end

  // Count a placed slot in its bank one cycle later
  // This keeps the slot's size off the path that chooses the bank. The next
  // packet's slot comes at least two cycles later.
  logic             grow_valid;
  logic [1:0]       grow_bank;
  logic [9:0]       grow_size;
  logic [BANKS-1:0] grow_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grow_here[b] = grow_valid && (grow_bank == 2'(b));
    end
  end

  // Find the banks that can take a slot
  // A bank is under drain while a send that names it is outstanding, from
  // the cycle in which its command is registered. Such a bank takes a slot
  // only when no other bank can. A bank released in this cycle counts as free
  // only from the next one.
  logic [BANKS-1:0] draining;
  logic [BANKS-1:0] free;
  logic [BANKS-1:0] free_ok;
  logic [BANKS-1:0] fits_slot;
  logic [BANKS-1:0] fits_desc;
  logic [BANKS-1:0] takes_full;
  logic [BANKS-1:0] takes_desc;
  logic [BANKS-1:0] shares_full;
  logic [BANKS-1:0] shares_desc;
  logic [BANKS-1:0] open_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      open_here[b] = open_valid && (open_bank == 2'(b));
      draining[b] = (sends[b] != '0) || (named_valid && named_bank == 2'(b));
      free[b] = (packets[b] == '0) && !grow_here[b];
      free_ok[b] = free[b] && !draining[b];
      fits_slot[b] = free[b] || ((packets[b] != COUNT_MAX) && fits_full[b]);
      fits_desc[b] = (packets[b] != COUNT_MAX) && (used[b] <= 10'(BANK_WORDS - SLOT_DESC_WORDS));
      takes_full[b] = !draining[b] && fits_slot[b];
      takes_desc[b] = !draining[b] && fits_desc[b];
      shares_full[b] = draining[b] && fits_slot[b];
      shares_desc[b] = draining[b] && fits_desc[b];
    end
  end

  // Pick the open bank, then the lowest free bank, then the lowest other bank
  function automatic logic [1:0] lowest(input logic [BANKS-1:0] banks);
    logic [1:0] index;
    index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (banks[b]) begin
        index = 2'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] choose(input logic [BANKS-1:0] takes,
                                        input logic [BANKS-1:0] open_mask,
                                        input logic [BANKS-1:0] free_mask);
    if (|(takes & open_mask)) begin
      return {1'b1, lowest(takes & open_mask)};
    end
    if (|(takes & free_mask)) begin
      return {1'b1, lowest(takes & free_mask)};
    end
    if (|takes) begin
      return {1'b1, lowest(takes)};
    end
    return 3'b000;
  endfunction

  logic [2:0]  choice_full;
  logic [2:0]  choice_desc;
  logic [2:0]  shared_full;
  logic [2:0]  shared_desc;
  logic [2:0]  pick_full;
  logic [2:0]  pick_desc;
  logic        place;
  logic        place_whole;
  logic        place_alone;
  logic [1:0]  bank_now;
  logic [9:0]  size_now;
  logic [BANKS-1:0] place_here;
  logic [8:0]  tail_now;

  // Fall back on a bank under drain
  assign choice_full = choose(takes_full, open_here, free_ok);
  assign choice_desc = choose(takes_desc, open_here, free_ok);
  assign shared_full = choose(shares_full, open_here, '0);
  assign shared_desc = choose(shares_desc, open_here, '0);
  assign pick_full = choice_full[2] ? choice_full : shared_full;
  assign pick_desc = choice_desc[2] ? choice_desc : shared_desc;

  // A packet that finds every entry of the address queue taken or reserved
  // gets no slot at all
  assign place_alone = start && queue_space && oversize && (|free_ok);
  assign place_whole = start && queue_space && !oversize && pick_full[2];
  assign place = place_alone || place_whole || (start && queue_space && pick_desc[2]);
  assign reserve = place;

  always_comb begin
    if (place_alone) begin
      bank_now = lowest(free_ok);
      size_now = payload;
    end else if (place_whole) begin
      bank_now = pick_full[1:0];
      size_now = slot_full;
    end else begin
      bank_now = pick_desc[1:0];
      size_now = 10'(SLOT_DESC_WORDS);
    end
    tail_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      place_here[b] = place && (bank_now == 2'(b));
      if (bank_now == 2'(b)) begin
        tail_now = tail[b];
      end
    end
  end

  // Answer one cycle after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_done <= 1'b0;
      place_valid <= 1'b0;
      place_payload <= 1'b0;
      place_large <= 1'b0;
      place_bank <= '0;
      place_slot <= '0;
    end else begin
      place_done <= start;
      place_valid <= place;
      place_payload <= place_alone || (place_whole && (payload != '0));
      place_large <= place_alone;
      place_bank <= bank_now;
      place_slot <= place_alone ? 9'd0 : tail_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_valid <= 1'b0;
      grow_bank <= '0;
      grow_size <= '0;
    end else begin
      grow_valid <= place;
      grow_bank <= bank_now;
      grow_size <= size_now;
    end
  end

  // Count packets, words in use, outstanding sends and held records by bank
  // A bank that lets its last packet go in the cycle in which it takes a
  // slot keeps its tail, because the slot was placed there and is counted a
  // cycle later. An empty bank otherwise starts again from word 0. A packet
  // placed alone whose record carries no payload keeps only its descriptor
  // words 0 and 1 from the first of their writes.
  logic [BANKS-1:0][COUNT_W-1:0] packets_next;
  logic [BANKS-1:0][COUNT_W-1:0] pending_next;
  logic [BANKS-1:0][2:0]         released;
  logic [BANKS-1:0]              named_here;
  logic [BANKS-1:0]              sent_here;
  logic [BANKS-1:0]              dropped_here;
  logic [BANKS-1:0]              handed_here;
  logic [BANKS-1:0]              changed;
  logic [BANKS-1:0]              shrink;
  logic [BANKS-1:0][8:0]         tail_next;
  logic [BANKS-1:0][8:0]         front_next;
  logic [BANKS-1:0]              moves;
  logic [BANKS-1:0][8:0]         first_held;
  logic [BANKS-1:0][8:0]         ring_used;
  logic [BANKS-1:0]              to_newest;
  logic [BANKS-1:0]              newest_only;
  logic                          command_newest;
  logic [8:0]                    sent_end;
  logic                          handed_valid;
  logic                          handed_payload;
  logic [1:0]                    handed_bank;
  logic [8:0]                    handed_end;

  assign sent_end = read_addr + 9'd1;

  // Take each read-back a cycle late
  // This keeps the descriptor's decoding off the pool's counts. A read-back
  // that emptied its bank a cycle before is not counted again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handed_valid <= 1'b0;
      handed_payload <= 1'b0;
      handed_bank <= '0;
      handed_end <= '0;
    end else begin
      handed_valid <= handover_valid;
      handed_payload <= handover_payload;
      handed_bank <= handover_bank;
      handed_end <= handover_end;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      named_here[b] = named_valid && (named_bank == 2'(b));
      sent_here[b] = sent_valid && (sent_bank == 2'(b));
      dropped_here[b] = discard_valid && (discard_bank == 2'(b));
      handed_here[b] = handed_valid && (handed_bank == 2'(b)) && (packets[b] != '0);
      released[b] = 3'(readback_release && readback_release_bank == 2'(b))
                  + 3'(dropped_here[b])
                  + 3'(sent_here[b]);
      packets_next[b] = packets[b] - COUNT_W'(released[b]) + COUNT_W'(grow_here[b]);
      pending_next[b] = pending[b] + COUNT_W'(handed_here[b] && handed_payload)
                      - COUNT_W'(sent_here[b] && !alone[b])
                      - COUNT_W'(dropped_here[b] && !alone[b]);
      shrink[b] = alone[b] && desc_write && (desc_write_bank == 2'(b));
      if (grow_here[b]) begin
        tail_next[b] = tail[b] + grow_size[8:0];
      end else if (shrink[b]) begin
        tail_next[b] = 9'(SLOT_DESC_WORDS);
      end else begin
        tail_next[b] = tail[b];
      end
      front_next[b] = handed_here[b] ? handed_end : front[b];
    end
  end

  // Give back the words before the first slot still held
  // A send ends only after every older record of its bank has been sent or
  // waits for its discard, which reads no word again, so the words up to the
  // send's last word come back. When a send or a discard leaves only the
  // newest held record, and that record is younger than the one let go,
  // every slot before it has let the bank go. With no record held, every
  // slot before the front has. Both are applied in the cycle after the
  // release, read-back or shrink.
  // A command names the newest record when its slot is the newest's, and
  // the send that ends is the newest's when that was named and no other send
  // of the bank is outstanding. A send's end and a discard in one cycle let
  // two records go, and neither may be the newest.
  assign command_newest = (command_slot == newest[named_bank]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      to_newest[b] = newest_live[b] && (pending_next[b] == COUNT_W'(1)) && !handed_here[b]
                  && (dropped_here[b] || sent_here[b])
                  && !(dropped_here[b] && command_newest)
                  && !(sent_here[b] && newest_named[b] && sends[b] == 3'd1);
      moves[b] = 1'b1;
      if (pending[b] == '0 && changed[b]) begin
        first_held[b] = front[b];
      end else if (newest_only[b]) begin
        first_held[b] = newest[b];
      end else begin
        first_held[b] = sent_end;
        moves[b] = sent_here[b];
      end
      ring_used[b] = tail[b] - first_held[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
      tail <= '0;
      used <= '0;
      front <= '0;
      changed <= '0;
      pending <= '0;
      newest <= '0;
      newest_live <= '0;
      newest_named <= '0;
      newest_only <= '0;
      sends <= '0;
      alone <= '0;
    end else begin
      packets <= packets_next;
      changed <= handed_here | sent_here | dropped_here | shrink;
      newest_only <= to_newest;
      for (int b = 0; b < BANKS; b++) begin
        sends[b] <= sends[b] + 3'(named_here[b]) - 3'(sent_here[b]);
        if (packets_next[b] == '0) begin
          if (!place_here[b]) begin
            tail[b] <= '0;
            front[b] <= '0;
          end else begin
            front[b] <= tail[b];
          end
          used[b] <= '0;
          pending[b] <= '0;
          newest_live[b] <= 1'b0;
          alone[b] <= 1'b0;
        end else begin
          tail[b] <= tail_next[b];
          front[b] <= front_next[b];
          pending[b] <= pending_next[b];
          if (handed_here[b] && handed_payload) begin
            newest[b] <= front[b];
            newest_live[b] <= 1'b1;
            newest_named[b] <= 1'b0;
          end else if ((dropped_here[b] && command_newest)
                       || (sent_here[b] && newest_named[b] && sends[b] == 3'd1)) begin
            newest_live[b] <= 1'b0;
          end else if (named_here[b] && command_newest) begin
            newest_named[b] <= 1'b1;
          end
          used[b] <= (moves[b] ? {1'b0, ring_used[b]} : used[b])
                   + (grow_here[b] ? grow_size : 10'd0);
          if (grow_here[b]) begin
            alone[b] <= place_large;
          end else if (shrink[b]) begin
            alone[b] <= 1'b0;
          end
        end
      end
    end
  end

  // Track the open bank
  // A packet alone in its bank leaves the open bank as it is. In the cycle in
  // which the decoder decides a packet's end, the open bank is set aside while
  // another bank is free. Placement and this set-aside both come one cycle
  // after the decoder's events. A packet that ends before its header is
  // placed in the cycle of its end, and its bank is then set aside.
  logic             open_next_valid;
  logic [1:0]       open_next_bank;
  logic [BANKS-1:0] spare;

  always_comb begin
    open_next_valid = open_valid;
    open_next_bank = open_bank;
    if (place && !place_alone) begin
      open_next_valid = 1'b1;
      open_next_bank = bank_now;
    end
    for (int b = 0; b < BANKS; b++) begin
      spare[b] = free[b] && !(open_next_bank == 2'(b)) && !place_here[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_bank <= '0;
    end else begin
      open_valid <= open_next_valid && !(dec_end && (|spare));
      open_bank <= open_next_bank;
    end
  end

  // Track the bank of the packet placed last until its descriptor is pushed
  logic       packet_valid;
  logic [1:0] packet_bank;
  logic       packet_shared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_bank <= '0;
      packet_shared <= 1'b0;
    end else if (start) begin
      packet_valid <= place;
      packet_bank <= bank_now;
      packet_shared <= draining[bank_now] && !place_alone;
    end else if (packet_push) begin
      packet_valid <= 1'b0;
    end
  end

  // Hold the drain while a send names the bank being written
  // The hold stays up to the cycle of the second descriptor word of the last
  // packet placed in the bank, which follows its push by one cycle. A packet
  // placed in a bank under drain needs no such hold, because its words are
  // written late and each takes the one cycle that its own hold frees. A
  // forced read-back adds two cycles and starts only while no write hold is
  // high.
  logic       write_hold;
  logic       write_hold_next;
  logic [1:0] hold_bank;
  logic       force_second;
  logic       force_start;
  logic       late_hold;

  assign force_start = force_hold && !write_hold;
  assign write_holding = write_hold;

  logic       hold_hit;

  assign hold_hit = packet_valid && !packet_shared && named_valid && (named_bank == packet_bank);
  assign write_hold_next = hold_hit
                        || (packet_valid && !packet_shared && write_hold && hold_bank == packet_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
      hold_bank <= '0;
      force_second <= 1'b0;
      hold <= 1'b0;
    end else begin
      write_hold <= write_hold_next;
      if (hold_hit) begin
        hold_bank <= named_bank;
      end
      force_second <= force_start;
      hold <= write_hold_next || force_start || force_second || late_hold;
    end
  end

  // Merge the lane words
  logic        lane_write;
  logic [63:0] lane_word;

  always_comb begin
    lane_write = |write_valid;
    lane_word = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_word = lane_word | (write_data[i] & {64{write_valid[i]}});
    end
  end

  // Step the payload address from the slot
  // A packet's payload words come at least two cycles after the descriptor
  // words of the packet before it, because that packet is pushed at this
  // one's start at the latest, so the two never meet at a bank's port.
  logic       payload_active;
  logic [1:0] payload_bank;
  logic [8:0] payload_addr;
  logic       lane_active;
  logic [1:0] lane_bank;
  logic [8:0] lane_addr;

  // Write in the new slot from the cycle of its placement
  // A packet cut one pixel after its header flushes its word in that cycle,
  // before the slot's bank and address are registered.
  assign lane_active = place_done ? place_payload : payload_active;
  assign lane_bank = place_done ? place_bank : payload_bank;
  assign lane_addr = !place_done ? payload_addr
                   : place_large ? 9'd0
                   : (place_slot + 9'(SLOT_DESC_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      payload_bank <= '0;
      payload_addr <= '0;
    end else begin
      payload_active <= lane_active;
      payload_bank <= lane_bank;
      payload_addr <= lane_addr + 9'(lane_write);
    end
  end

  // Delay the writes into a bank under drain
  // The drain reads a bank at fixed latency, so a word for a bank under drain
  // is written LATE_CYCLES later, and the drain is held for the one cycle
  // that keeps the credit of that write cycle back. Later words follow the
  // same delay while any wait, so that the writes keep their order and never
  // meet at a port. A stage loads only behind a valid word, so the delay is
  // clock gated while no word waits.
  localparam int LATE_CYCLES = 5;

  logic        new_write;
  logic        new_desc;
  logic [1:0]  new_bank;
  logic [8:0]  new_addr;
  logic [63:0] new_data;
  logic        new_late;

  logic [LATE_CYCLES-1:0]       late_valid;
  logic [LATE_CYCLES-1:0]       late_desc;
  logic [LATE_CYCLES-1:0][1:0]  late_bank;
  logic [LATE_CYCLES-1:0][8:0]  late_addr;
  logic [LATE_CYCLES-1:0][63:0] late_data;

  assign new_write = desc_write || lane_write;
  assign new_desc = desc_write;
  assign new_bank = desc_write ? desc_write_bank : lane_bank;
  assign new_addr = desc_write ? desc_write_addr : lane_addr;
  assign new_data = desc_write ? desc_write_data : lane_word;
  assign new_late = new_write && (draining[new_bank] || (|late_valid));
  assign late_hold = new_late && draining[new_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= '0;
      late_desc <= '0;
      late_bank <= '0;
      late_addr <= '0;
      late_data <= '0;
    end else begin
      late_valid <= {late_valid[LATE_CYCLES-2:0], new_late};
      late_desc <= {late_desc[LATE_CYCLES-2:0], new_late && new_desc};
      if (new_late) begin
        late_bank[0] <= new_bank;
        late_addr[0] <= new_addr;
        late_data[0] <= new_data;
      end
      for (int i = 1; i < LATE_CYCLES; i++) begin
        if (late_valid[i-1]) begin
          late_bank[i] <= late_bank[i-1];
          late_addr[i] <= late_addr[i-1];
          late_data[i] <= late_data[i-1];
        end
      end
    end
  end

  assign busy = !(&free) || (|late_valid);

  // Arbitrate each bank's port: writes, then drain reads, then read-back
  // A read-back takes only a cycle without a write, a late one included, and
  // waits while its bank's descriptor words are still delayed.
  logic [BANKS-1:0]       bank_desc;
  logic [BANKS-1:0]       bank_payload;
  logic [BANKS-1:0]       bank_late;
  logic [BANKS-1:0]       bank_late_desc;
  logic [BANKS-1:0]       bank_drain;
  logic [BANKS-1:0]       bank_readback;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][8:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_desc[b] = desc_write && !new_late && (desc_write_bank == 2'(b));
      bank_payload[b] = lane_write && !new_late && (lane_bank == 2'(b));
      bank_late[b] = late_valid[LATE_CYCLES-1] && (late_bank[LATE_CYCLES-1] == 2'(b));
      bank_late_desc[b] = 1'b0;
      for (int i = 0; i < LATE_CYCLES; i++) begin
        bank_late_desc[b] = bank_late_desc[b] || (late_desc[i] && (late_bank[i] == 2'(b)));
      end
      bank_drain[b] = read_valid && (read_bank == 2'(b));
      bank_readback[b] = readback_request && (readback_bank == 2'(b))
                      && !bank_desc[b]
                      && !bank_payload[b]
                      && !bank_late[b]
                      && !bank_late_desc[b]
                      && !bank_drain[b];
      bank_write[b] = bank_desc[b] || bank_payload[b] || bank_late[b];
      bank_enable[b] = bank_write[b] || bank_drain[b] || bank_readback[b];
      if (bank_late[b]) begin
        bank_addr[b] = late_addr[LATE_CYCLES-1];
      end else if (bank_desc[b]) begin
        bank_addr[b] = desc_write_addr;
      end else if (bank_payload[b]) begin
        bank_addr[b] = lane_addr;
      end else if (bank_drain[b]) begin
        bank_addr[b] = read_addr;
      end else begin
        bank_addr[b] = readback_addr;
      end
      if (bank_late[b]) begin
        bank_wdata[b] = late_data[LATE_CYCLES-1];
      end else begin
        bank_wdata[b] = bank_desc[b] ? desc_write_data : lane_word;
      end
    end
  end

  assign readback_grant = |bank_readback;

  sram_512x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  if (BANKS > 2) begin : g_bank2
    sram_512x64 u_bank2 (
      .clk    (clk),
      .enable (bank_enable[2]),
      .write  (bank_write[2]),
      .addr   (bank_addr[2]),
      .wdata  (bank_wdata[2]),
      .rdata  (bank_rdata[2])
    );
  end

  if (BANKS > 3) begin : g_bank3
    sram_512x64 u_bank3 (
      .clk    (clk),
      .enable (bank_enable[3]),
      .write  (bank_write[3]),
      .addr   (bank_addr[3]),
      .wdata  (bank_wdata[3]),
      .rdata  (bank_rdata[3])
    );
  end

  // Register read data beside each macro with no logic in front
  // The macro holds its output between reads, so the words are taken every
  // cycle and the bank is picked one stage later.
  logic [BANKS-1:0]       drain_step;
  logic [BANKS-1:0]       drain_pick;
  logic [BANKS-1:0]       readback_step;
  logic [BANKS-1:0]       readback_pick;
  logic [BANKS-1:0][63:0] bank_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_step <= '0;
      drain_pick <= '0;
      readback_step <= '0;
      readback_pick <= '0;
      bank_word <= '0;
    end else begin
      drain_step <= bank_drain;
      drain_pick <= drain_step;
      readback_step <= bank_readback;
      readback_pick <= readback_step;
      bank_word <= bank_rdata;
    end
  end

  // Join the banks
  logic [63:0] read_join;

  always_comb begin
    read_join = '0;
    readback_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_join = read_join | (bank_word[b] & {64{drain_pick[b]}});
      readback_data = readback_data | (bank_word[b] & {64{readback_pick[b]}});
    end
  end

  assign readback_valid = |readback_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_join;
    end
  end

  // Check banks, counts and requests
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_drain[b] && bank_write[b]))
          else $error("bank %0d drained and written in one cycle", b);
        assert (!(bank_readback[b] && bank_write[b]))
          else $error("bank %0d read back and written in one cycle", b);
        assert (!(grow_here[b] && (32'(used[b]) + 32'(grow_size) > BANK_WORDS)))
          else $error("bank %0d holds more than %0d words", b, BANK_WORDS);
        assert (!(sent_here[b] && (32'(9'(tail[b] - sent_end)) > 32'(used[b]))))
          else $error("bank %0d gave back words beyond its tail", b);
        assert (!(sent_here[b] && (32'(9'(tail[b] - sent_end)) < 2 * (32'(packets[b]) - 32'(released[b])))))
          else $error("bank %0d: a send ended before an older send of the bank", b);
        assert (!(handover_valid && handover_bank == 2'(b) && (handover_slot != front_next[b])))
          else $error("bank %0d: slot read back at word %0d, but the slot before ended at word %0d",
                      b, handover_slot, front_next[b]);
        assert (32'(pending[b]) + 32'(handed_here[b] && handed_payload)
                >= 32'(sent_here[b] && !alone[b]) + 32'(dropped_here[b] && !alone[b]))
          else $error("bank %0d: a record was sent or discarded before it was read back", b);
        assert (!(named_here[b] && !alone[b]
                  && ((9'(tail[b] - command_slot) == '0) ? 32'(BANK_WORDS) : 32'(9'(tail[b] - command_slot)))
                     > 32'(used[b])))
          else $error("bank %0d: a send names word %0d, which the bank no longer holds", b, command_slot);
        assert (!(handover_valid && handover_bank == 2'(b)
                  && ((9'(tail[b] - handover_slot) == '0) ? 32'(BANK_WORDS) : 32'(9'(tail[b] - handover_slot)))
                     > 32'(used[b])))
          else $error("bank %0d: a slot at word %0d is read back, but the bank no longer holds it", b, handover_slot);
        assert (!(packets_next[b] == '0 && pending_next[b] != '0))
          else $error("bank %0d emptied with records still held", b);
        assert (!(bank_desc[b] && bank_payload[b]))
          else $error("bank %0d took a descriptor and a payload word in one cycle", b);
        assert (!(bank_late[b] && (bank_desc[b] || bank_payload[b])))
          else $error("bank %0d took a late and a new word in one cycle", b);
        assert (32'(sends[b]) + 32'(named_here[b]) >= 32'(sent_here[b]))
          else $error("bank %0d send count underflow", b);
        assert (!(sends[b] == 3'd4 && named_here[b] && !sent_here[b]))
          else $error("bank %0d holds more than 4 sends", b);
        assert (32'(packets[b]) + 32'(grow_here[b]) >= 32'(released[b]))
          else $error("bank %0d packet count underflow", b);
        assert (!(grow_here[b] && packets[b] == COUNT_MAX))
          else $error("bank %0d packet count overflow", b);
      end
      assert (!(start && grow_valid))
        else $error("slots placed in consecutive cycles");
      assert (!(desc_write && lane_write))
        else $error("descriptor and payload word in one cycle");
      assert (!(lane_write && !lane_active))
        else $error("payload word outside a slot with payload");
      assert ((write_valid & (write_valid - 1'b1)) == '0)
        else $error("two lanes wrote at once");
      assert (!read_valid || (32'(read_bank) < BANKS))
        else $error("read of a bank that is not built");
    end
  end

endmodule
