// Descriptor hand-over and bank drain

module link_drain
  import plf_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                    clk,
  // Resets also disable the checks, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic                    rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic                    dec_start,
  input  logic [2:0]              dec_stream,
  input  logic [15:0]             dec_seq,
  input  logic [11:0]             dec_length,
  input  logic [47:0]             dec_time,
  input  logic                    dec_hdr_err,
  input  logic                    dec_end,
  input  logic                    dec_trunc,
  input  logic                    dec_open,
  input  logic [2:0]              dec_open_stream,
  input  logic [47:0]             dec_open_time,
  input  logic                    dec_busy,

  // Lanes 0 to STREAMS-1 carry the video streams and lane STREAMS the control stream
  input  logic [STREAMS:0]        lane_result_valid,
  input  logic [STREAMS:0][5:0]   lane_result_status,
  input  logic [STREAMS:0]        lane_result_stored,
  input  logic [STREAMS:0]        lane_result_good,
  input  logic [31:0]             packet_crc,
  output logic [15:0]             packet_seq,
  output logic                    commit,
  input  logic                    filter_busy,

  // Slot of the packet started last
  input  logic                    reserve,
  output logic                    queue_space,
  input  logic                    place_done,
  input  logic                    place_valid,
  input  logic                    place_payload,
  input  logic                    place_large,
  input  logic [1:0]              place_bank,
  input  logic [8:0]              place_slot,

  // Bank pool
  output logic                    desc_write,
  output logic [1:0]              desc_write_bank,
  output logic [8:0]              desc_write_addr,
  output logic [63:0]             desc_write_data,
  output logic                    packet_push,
  output logic                    readback_release,
  output logic [1:0]              readback_release_bank,
  output logic                    handover_valid,
  output logic                    handover_payload,
  output logic [1:0]              handover_bank,
  output logic [8:0]              handover_slot,
  output logic [8:0]              handover_end,
  output logic                    discard_valid,
  output logic [1:0]              discard_bank,
  output logic [8:0]              command_slot,
  output logic                    sent_valid,
  output logic [1:0]              sent_bank,
  output logic                    named_valid,
  output logic [1:0]              named_bank,
  output logic                    read_valid,
  output logic [1:0]              read_bank,
  output logic [8:0]              read_addr,
  input  logic [63:0]             read_data,
  output logic                    readback_request,
  output logic [1:0]              readback_bank,
  output logic [8:0]              readback_addr,
  input  logic                    readback_grant,
  input  logic                    readback_valid,
  input  logic [63:0]             readback_data,
  output logic                    force_hold,
  input  logic                    write_holding,
  input  logic                    pool_hold,
  input  logic                    pool_busy,

  output logic                    log_valid,
  output logic [2:0]              log_stream,
  output logic [7:0]              log_status,

  output logic                    desc_valid,
  output logic [63:0]             desc_data,
  input  logic                    desc_ready,
  input  logic                    drain_cmd_valid,
  input  logic                    drain_cmd_discard,
  input  logic [1:0]              drain_cmd_bank,
  input  logic [8:0]              drain_cmd_addr,
  output logic                    drain_hold,
  input  logic                    drain_credit,
  input  logic                    drain_credit_last,
  output logic                    drain_valid,
  output logic                    drain_first,
  output logic                    drain_last,
  output logic [63:0]             drain_data,
  output logic                    order_valid,
  output logic [2:0]              order_stream,
  output logic [47:0]             order_time,
  output logic                    gate_busy
);

  localparam int LANES = STREAMS + 1;
  localparam int DEPTH = ADDRESS_QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam logic [5:0] KEEP_WITH_OVERFLOW = 6'(STATUS_CRC_ERR | STATUS_SEQ_GAP);
  localparam logic [4:0] FORCE_AFTER = 5'(READBACK_WAIT_CYCLES);

  // Track the packet from its start word until its descriptor is pushed
  logic        live;
  logic        ended;
  logic        finished;
  logic        header_bad;
  logic        header_cut;
  logic [2:0]  live_age;
  logic [2:0]  live_stream;
  logic [15:0] live_seq;
  logic [11:0] live_length;
  logic [47:0] live_time;
  logic [5:0]  live_status;
  logic        live_stored;
  logic        live_good;
  logic        live_placed;
  logic        live_payload;
  logic        live_large;
  logic [1:0]  live_bank;
  logic [8:0]  live_slot;

  // Merge the results of the lanes
  logic       result_valid;
  logic [5:0] result_status;
  logic       result_stored;
  logic       result_good;

  always_comb begin
    result_valid = 1'b0;
    result_status = '0;
    result_stored = 1'b0;
    result_good = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      result_valid = result_valid | lane_result_valid[i];
      result_status = result_status | (lane_result_status[i] & {6{lane_result_valid[i]}});
      result_stored = result_stored | (lane_result_stored[i] && lane_result_valid[i]);
      result_good = result_good | (lane_result_good[i] && lane_result_valid[i]);
    end

    // Log a header error or a cut header one cycle after its end
    if (header_bad && ended && !finished) begin
      result_valid = 1'b1;
      result_status = header_cut ? 6'(STATUS_TRUNC) : 6'(STATUS_HDR_ERR);
    end
  end

  assign packet_seq = live_seq;

  // Push once the time is final or the next packet starts
  // The decoder may replace the time by the wake stamp up to four cycles after
  // the start, so a short packet waits for that unless the next one starts.
  logic time_final;
  logic done;
  logic push;

  assign time_final = (live_age == 3'd4);
  assign done = finished || result_valid;
  assign push = live && done && (time_final || dec_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      ended <= 1'b0;
      finished <= 1'b0;
      header_bad <= 1'b0;
      header_cut <= 1'b0;
      live_age <= '0;
      live_stream <= '0;
      live_seq <= '0;
      live_length <= '0;
      live_time <= '0;
      live_status <= '0;
      live_stored <= 1'b0;
      live_good <= 1'b0;
      live_placed <= 1'b0;
      live_payload <= 1'b0;
      live_large <= 1'b0;
      live_bank <= '0;
      live_slot <= '0;
    end else begin
      if (!time_final) begin
        live_age <= live_age + 3'd1;
        live_time <= dec_time;
      end

      if (result_valid) begin
        finished <= 1'b1;
        live_status <= result_status;
        live_stored <= result_stored;
        live_good <= result_good;
      end

      if (dec_end) begin
        ended <= 1'b1;
        header_cut <= dec_trunc;
      end

      if (place_done) begin
        live_placed <= place_valid;
        live_payload <= place_payload;
        live_large <= place_large;
        live_bank <= place_bank;
        live_slot <= place_slot;
      end

      if (push) begin
        live <= 1'b0;
        ended <= 1'b0;
        finished <= 1'b0;
      end

      if (dec_start) begin
        live <= 1'b1;
        ended <= dec_end;
        finished <= 1'b0;
        header_bad <= dec_hdr_err;
        header_cut <= 1'b0;
        live_age <= '0;
        live_stream <= dec_stream;
        live_seq <= dec_seq;
        live_length <= dec_length;
        live_time <= dec_time;
      end
    end
  end

  // Check that the slot is known before the push
  logic placed_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_seen <= 1'b0;
    end else if (dec_start) begin
      placed_seen <= 1'b0;
    end else if (place_done) begin
      placed_seen <= 1'b1;
    end
  end

  // Form the descriptor at the push
  // A packet alone in its bank puts its descriptor into the register if its
  // record carries payload. If the register is still taken, the packet gives
  // up its payload. A record without payload goes to words 0 and 1 of its
  // own bank.
  logic [127:0] register_word;
  logic         register_valid;
  logic [5:0]   push_status;
  logic         push_stored;
  logic         push_good;
  logic         to_register;
  logic         large_cut;
  logic         stored;
  logic [5:0]   status;
  logic [8:0]   first_word;
  logic [31:0]  crc;
  logic [63:0]  word0;
  logic [63:0]  word1;

  assign push_status = finished ? live_status : result_status;
  assign push_stored = finished ? live_stored : result_stored;
  assign push_good = finished ? live_good : result_good;
  assign to_register = live_placed && live_large && push_stored && !register_valid;
  assign large_cut = live_placed && live_large && register_valid && push_stored;

  always_comb begin
    stored = push_stored && live_placed && !large_cut;
    status = push_status;
    if (large_cut) begin
      status = 6'(STATUS_OVERFLOW) | (push_status & KEEP_WITH_OVERFLOW);
    end
    first_word = live_large ? 9'd0 : (live_slot + 9'(SLOT_DESC_WORDS));
    crc = (push_status[ST_HDR_ERR] || push_status[ST_TRUNC]) ? 32'd0 : packet_crc;
    word0 = descriptor_word0(live_seq, live_time);
    word1 = slot_word1(live_stream, live_length, status,
                        stored ? live_bank : 2'd0,
                        stored ? first_word : 9'd0, crc);
  end

  // Keep the second word for the next cycle
  logic        stage_valid;
  logic        stage_placed;
  logic        stage_register;
  logic        stage_good;
  logic [1:0]  stage_bank;
  logic [8:0]  stage_slot;
  logic [63:0] stage_word1;
  logic        stage_mark;
  logic        stage_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_placed <= 1'b0;
      stage_register <= 1'b0;
      stage_good <= 1'b0;
      stage_bank <= '0;
      stage_slot <= '0;
      stage_word1 <= '0;
      stage_mark <= 1'b0;
    end else begin
      stage_valid <= push;
      if (push) begin
        stage_mark <= !live_payload && ((status & 6'(STATUS_TRUNC | STATUS_REPLAY)) != '0);
        stage_placed <= live_placed;
        stage_register <= to_register;
        stage_good <= push_good && !large_cut;
        stage_bank <= live_bank;
        stage_slot <= live_slot;
        stage_word1 <= word1;
      end
    end
  end

  // Write both words of a bank slot, or the register at once
  // A TRUNC or REPLAY record whose slot was placed without payload words
  // carries OVERFLOW in the bank's copy of word 1, so that its read-back
  // counts the slot as 2 words. The read-back clears the mark again.
  logic [63:0] bank_word1;

  assign stage_write = stage_valid && stage_placed;

  always_comb begin
    bank_word1 = stage_word1;
    bank_word1[43 + ST_OVERFLOW] = stage_word1[43 + ST_OVERFLOW] || stage_mark;
  end

  always_comb begin
    desc_write = 1'b0;
    desc_write_bank = live_bank;
    desc_write_addr = live_slot;
    desc_write_data = word0;
    if (push && live_placed && !to_register) begin
      desc_write = 1'b1;
    end else if (stage_write && !stage_register) begin
      desc_write = 1'b1;
      desc_write_bank = stage_bank;
      desc_write_addr = stage_slot + 9'd1;
      desc_write_data = bank_word1;
    end
  end

  assign packet_push = push;

  // Write the CRC only for a good packet stored whole and queued
  assign commit = stage_write && stage_good;

  // Count every packet, also one that got no slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_stream <= '0;
      log_status <= '0;
    end else begin
      log_valid <= stage_valid;
      log_stream <= slot_stream(stage_word1);
      log_status <= {2'b00, slot_status(stage_word1) | (stage_placed ? 6'd0 : 6'(STATUS_OVERFLOW))};
    end
  end

  // Hold the address of every waiting descriptor
  // An entry is reserved with the packet's slot and its place, a bank and the
  // slot's first word or the register, is written with the second descriptor
  // word. Packets end in order, so the written entries follow one pointer.
  logic [DEPTH-1:0][11:0] queue;
  logic [INDEX_W-1:0]     queue_write;
  logic [INDEX_W-1:0]     queue_fill;
  logic [INDEX_W-1:0]     queue_read;
  logic [INDEX_W:0]       queued;
  logic [INDEX_W:0]       filled;
  logic [11:0]            entry;
  logic                   pop;

  assign queue_space = !queued[INDEX_W];
  assign entry = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_write <= '0;
      queue_fill <= '0;
      queue_read <= '0;
      queued <= '0;
      filled <= '0;
    end else begin
      if (reserve) begin
        queue_write <= queue_write + INDEX_W'(1);
      end
      if (stage_write) begin
        queue[queue_fill] <= {stage_register, stage_bank, stage_slot};
        queue_fill <= queue_fill + INDEX_W'(1);
      end
      if (pop) begin
        queue_read <= queue_read + INDEX_W'(1);
      end
      queued <= queued + (INDEX_W+1)'(reserve) - (INDEX_W+1)'(pop);
      filled <= filled + (INDEX_W+1)'(stage_write) - (INDEX_W+1)'(pop);
    end
  end

  // Read the oldest descriptor back into the head register
  // The register is copied in one cycle. A bank slot takes two reads in
  // cycles that its bank has free, and after 16 cycles without both the
  // drain is held for two cycles to make room.
  logic [127:0] head;
  logic         head_valid;
  logic         sending;
  logic         reading;
  logic         from_register;
  logic [1:0]   issued;
  logic         received;
  logic [4:0]   wait_cycles;
  logic         forced;
  logic         head_fill;

  // Start the next read-back in the cycle in which word 1 leaves, so that the
  // head is full again when the credit returns 4 cycles later
  assign reading = (!head_valid || sending) && (filled != '0);
  assign from_register = entry[11];
  assign readback_request = reading && !from_register && (issued != 2'd2);
  assign readback_bank = entry[10:9];
  assign readback_addr = entry[8:0] + 9'(issued[0]);
  assign head_fill = reading && from_register;
  assign pop = head_fill || (readback_valid && received);
  assign force_hold = readback_request && (wait_cycles >= FORCE_AFTER) && !forced && !write_holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      received <= 1'b0;
      wait_cycles <= '0;
      forced <= 1'b0;
    end else begin
      if (pop) begin
        issued <= '0;
        wait_cycles <= '0;
        forced <= 1'b0;
      end else begin
        if (force_hold) begin
          forced <= 1'b1;
        end
        if (readback_grant) begin
          issued <= issued + 2'd1;
        end
        if (readback_request && (wait_cycles != '1)) begin
          wait_cycles <= wait_cycles + 5'd1;
        end
      end
      if (readback_valid) begin
        received <= !received;
      end
    end
  end

  // Give back the bank of a record without payload once it is read back
  logic descriptor_empty;

  assign descriptor_empty = descriptor_only(8'(slot_status(readback_data)))
                         || (slot_length(readback_data) == '0);
  assign readback_release = readback_valid && received && descriptor_empty;
  assign readback_release_bank = readback_bank;

  // Tell the pool where each slot read back ends
  // A slot holds the payload words of its header's length unless the packet
  // had a header error, found no room for its payload (OVERFLOW) or lies
  // alone in its bank, whose descriptor-only slot takes words 0 and 1.
  logic [9:0] header_words;
  logic       short_slot;

  assign header_words = payload_words(slot_length(readback_data));
  assign short_slot = (slot_status(readback_data) & 6'(STATUS_HDR_ERR | STATUS_OVERFLOW)) != '0
                   || header_words > 10'(BANK_WORDS - SLOT_DESC_WORDS);
  assign handover_valid = readback_valid && received;
  assign handover_payload = !descriptor_empty;
  assign handover_bank = readback_bank;
  assign handover_slot = entry[8:0];
  assign handover_end = entry[8:0] + 9'(SLOT_DESC_WORDS) + (short_slot ? 9'd0 : header_words[8:0]);

  // Clear the 2-word slot's mark, since TRUNC and REPLAY are set alone
  logic [63:0] unmarked;

  always_comb begin
    unmarked = readback_data;
    if ((slot_status(readback_data) & 6'(STATUS_TRUNC | STATUS_REPLAY)) != '0) begin
      unmarked[43 + ST_OVERFLOW] = 1'b0;
    end
  end

  // Keep the register for a large packet's descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_word <= '0;
      register_valid <= 1'b0;
    end else begin
      if (push && to_register) begin
        register_word <= {word1, word0};
        register_valid <= 1'b1;
      end else if (head_fill) begin
        register_valid <= 1'b0;
      end
    end
  end

  // Hand the head to the top in two words against one credit
  // desc_ready is a one-cycle pulse that returns the credit, and it is
  // registered before use like every other input.
  logic ready;
  logic credit_held;
  logic credit;
  logic send_first;

  assign credit = credit_held || ready;
  assign send_first = credit && head_valid && !sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      credit_held <= 1'b1;
      sending <= 1'b0;
      desc_valid <= 1'b0;
      desc_data <= '0;
    end else begin
      ready <= desc_ready;
      credit_held <= credit && !send_first;
      sending <= send_first;
      desc_valid <= send_first || sending;
      if (send_first) begin
        desc_data <= head[63:0];
      end else if (sending) begin
        desc_data <= head[127:64];
      end else begin
        desc_data <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_fill) begin
        head <= register_word;
      end else if (readback_valid && !received) begin
        head[63:0] <= readback_data;
      end else if (readback_valid) begin
        head[127:64] <= unmarked;
      end
      if (pop) begin
        head_valid <= 1'b1;
      end else if (sending) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Show the oldest packet not yet handed over, never later than its final time
  // order_ leaves the head in the cycle in which its second word goes out. While
  // the next descriptor is read back it keeps its values, which are not later
  // than that descriptor's, because the times of one link do not decrease.
  logic head_shown;
  logic keep;

  assign head_shown = head_valid && !sending;
  assign keep = (filled != '0) || stage_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_stream <= '0;
      order_time <= '0;
    end else begin
      order_valid <= head_shown || keep || live || dec_open;
      if (head_shown) begin
        order_stream <= slot_stream(head[127:64]);
        order_time <= word0_time(head[63:0]);
      end else if (keep) begin
        order_stream <= order_stream;
      end else if (live && (ended || !dec_open)) begin
        order_stream <= live_stream;
        if (time_final) begin
          order_time <= live_time;
        end
      end else if (dec_open) begin
        order_stream <= dec_open_stream;
        order_time <= dec_open_time;
      end
    end
  end

  // Register the command port
  logic       command_valid;
  logic       command_discard;
  logic [1:0] command_bank;
  logic [8:0] command_addr;
  logic       credit_in;
  logic       credit_in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_discard <= 1'b0;
      command_bank <= '0;
      command_addr <= '0;
      credit_in <= 1'b0;
      credit_in_last <= 1'b0;
    end else begin
      command_valid <= drain_cmd_valid;
      command_discard <= drain_cmd_discard;
      command_bank <= drain_cmd_bank;
      command_addr <= drain_cmd_addr;
      credit_in <= drain_credit;
      credit_in_last <= drain_credit && drain_credit_last;
    end
  end

  // Close the bank that a send names, and release discarded space at once
  assign named_valid = command_valid && !command_discard;
  assign named_bank = command_bank;
  assign discard_valid = command_valid && command_discard;
  assign discard_bank = command_bank;
  assign command_slot = command_addr - 9'(SLOT_DESC_WORDS);

  // Queue the sends, the oldest in slot 0
  localparam int SENDS = DRAIN_QUEUE_DEPTH;

  logic [SENDS-1:0]      send_valid;
  logic [SENDS-1:0][1:0] send_bank;
  logic [SENDS-1:0][8:0] send_addr;
  logic                  send_started;
  logic                  send_in;
  logic                  send_out;
  logic [2:0]            sends_queued;
  logic [2:0]            send_tail;

  assign send_in = named_valid;
  assign send_out = credit_in_last;

  always_comb begin
    sends_queued = '0;
    for (int i = 0; i < SENDS; i++) begin
      sends_queued = sends_queued + 3'(send_valid[i]);
    end
  end

  assign send_tail = sends_queued - 3'(send_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= '0;
      send_bank <= '0;
      send_addr <= '0;
      send_started <= 1'b0;
    end else begin
      if (credit_in) begin
        send_started <= !send_out;
        send_addr[0] <= send_addr[0] + 9'd1;
      end
      for (int i = 0; i < SENDS - 1; i++) begin
        if (send_in && send_tail == 3'(i)) begin
          send_valid[i] <= 1'b1;
          send_bank[i] <= command_bank;
          send_addr[i] <= command_addr;
        end else if (send_out) begin
          send_valid[i] <= send_valid[i + 1];
          send_bank[i] <= send_bank[i + 1];
          send_addr[i] <= send_addr[i + 1];
        end
      end
      if (send_in && send_tail == 3'(SENDS - 1)) begin
        send_valid[SENDS - 1] <= 1'b1;
        send_bank[SENDS - 1] <= command_bank;
        send_addr[SENDS - 1] <= command_addr;
      end else if (send_out) begin
        send_valid[SENDS - 1] <= 1'b0;
      end
    end
  end

  // Read the next word of the oldest send
  assign read_valid = credit_in;
  assign read_bank = send_bank[0];
  assign read_addr = send_addr[0];

  // Free the space after the last read
  assign sent_valid = send_out;
  assign sent_bank = send_bank[0];

  // Mark first and last words on the way out
  logic [2:0] flag_valid;
  logic [2:0] flag_first;
  logic [2:0] flag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
      flag_first <= '0;
      flag_last <= '0;
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
      drain_data <= '0;
    end else begin
      flag_valid <= {flag_valid[1:0], credit_in};
      flag_first <= {flag_first[1:0], credit_in && !send_started};
      flag_last <= {flag_last[1:0], send_out};
      drain_valid <= flag_valid[2];
      drain_first <= flag_first[2];
      drain_last <= flag_last[2];
      drain_data <= read_data;
    end
  end

  assign drain_hold = pool_hold;

  // Keep the region clock while anything is held or moving
  // A descriptor handed over keeps the clock until its credit is back, so the
  // credit pulse is never lost to a stopped region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_busy <= 1'b1;
    end else begin
      gate_busy <= dec_busy || live || stage_valid || (queued != '0) || head_valid ||
                   register_valid || desc_valid || !credit_held || ready ||
                   command_valid || credit_in || (send_valid != '0) || (flag_valid != '0) ||
                   drain_valid || pool_busy || filter_busy;
    end
  end

  // Check credits, queues and drain timing
  logic [DRAIN_LATENCY-1:0] credit_history;
  logic                     push_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_history <= '0;
      push_last <= 1'b0;
    end else begin
      credit_history <= {credit_history[DRAIN_LATENCY-2:0], credit_in};
      push_last <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_in && !send_valid[0]))
        else $error("drain credit without a send command");
      assert (!(send_in && sends_queued == 3'(SENDS) && !send_out))
        else $error("drain command queue overflow");
      assert (drain_valid == credit_history[DRAIN_LATENCY-1])
        else $error("drain word not %0d cycles after its credit", DRAIN_LATENCY);
      assert (!(result_valid && !live))
        else $error("packet result without a packet");
      assert (!(dec_start && live && !done))
        else $error("packet started before the last one was decided");
      assert (!(push && !(placed_seen || place_done)))
        else $error("descriptor pushed before its slot was placed");
      assert (!(push && push_last))
        else $error("descriptors pushed in consecutive cycles");
      assert (!(ready && credit_held))
        else $error("descriptor credit returned while one is held");
      assert (!(readback_valid && !reading))
        else $error("read-back word without a read-back");
      assert (!(stage_write && (filled == queued)))
        else $error("descriptor place written without a reserved entry");
      assert (drain_valid || (drain_data == '0))
        else $error("drain data not zero while idle");
    end
  end

endmodule
