// Descriptor queue and bank drain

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
  input  logic [STREAMS:0][1:0]   lane_result_bank,
  input  logic [STREAMS:0][8:0]   lane_result_addr,
  input  logic [STREAMS:0]        lane_result_stored,
  input  logic [STREAMS:0]        lane_result_good,
  input  logic [31:0]             packet_crc,
  output logic [15:0]             packet_seq,
  output logic                    commit,
  input  logic                    filter_busy,

  output logic                    named_valid,
  output logic [1:0]              named_bank,
  output logic                    drop_valid,
  output logic [1:0]              drop_bank,
  output logic                    discard_valid,
  output logic [1:0]              discard_bank,
  output logic                    sent_valid,
  output logic [1:0]              sent_bank,
  output logic                    read_valid,
  output logic [1:0]              read_bank,
  output logic [8:0]              read_addr,
  input  logic [63:0]             read_data,
  input  logic                    pool_hold,
  input  logic                    pool_busy,

  output logic                    log_valid,
  output logic [2:0]              log_stream,
  output logic [7:0]              log_status,

  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [2:0]              desc_stream,
  output logic [15:0]             desc_seq,
  output logic [47:0]             desc_time,
  output logic [11:0]             desc_length,
  output logic [7:0]              desc_status,
  output logic [31:0]             desc_crc,
  output logic [2:0]              desc_bank,
  output logic [8:0]              desc_addr,
  input  logic                    drain_cmd_valid,
  output logic                    drain_cmd_ready,
  input  logic                    drain_cmd_discard,
  input  logic [2:0]              drain_cmd_bank,
  input  logic [8:0]              drain_cmd_addr,
  input  logic [9:0]              drain_cmd_words,
  output logic                    drain_hold,
  input  logic                    drain_credit,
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
  localparam int DEPTH = DESC_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [5:0] KEEP_WITH_OVERFLOW = 6'(STATUS_CRC_ERR | STATUS_SEQ_GAP);

  typedef struct packed {
    logic [2:0]  stream;
    logic [15:0] seq;
    logic [47:0] stamp;
    logic [11:0] length;
    logic [5:0]  status;
    logic [31:0] crc;
    logic [2:0]  bank;
    logic [8:0]  addr;
  } entry_t;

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
  logic [2:0]  live_bank;
  logic [8:0]  live_addr;
  logic        live_stored;
  logic        live_good;

  // Merge the results of the lanes
  logic       result_valid;
  logic [5:0] result_status;
  logic [2:0] result_bank;
  logic [8:0] result_addr;
  logic       result_stored;
  logic       result_good;

  always_comb begin
    result_valid = 1'b0;
    result_status = '0;
    result_bank = '0;
    result_addr = '0;
    result_stored = 1'b0;
    result_good = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      result_valid = result_valid | lane_result_valid[i];
      result_status = result_status | (lane_result_status[i] & {6{lane_result_valid[i]}});
      result_addr = result_addr | (lane_result_addr[i] & {9{lane_result_valid[i]}});
      result_stored = result_stored | (lane_result_stored[i] && lane_result_valid[i]);
      result_good = result_good | (lane_result_good[i] && lane_result_valid[i]);
      if (lane_result_valid[i]) begin
        result_bank = result_bank | (lane_result_stored[i] ? {1'b0, lane_result_bank[i]} : BANK_NONE);
      end
    end

    // Log a header error or a cut header one cycle after its end
    if (header_bad && ended && !finished) begin
      result_valid = 1'b1;
      result_status = header_cut ? 6'(STATUS_TRUNC) : 6'(STATUS_HDR_ERR);
      result_bank = BANK_NONE;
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
      live_bank <= BANK_NONE;
      live_addr <= '0;
      live_stored <= 1'b0;
      live_good <= 1'b0;
    end else begin
      if (!time_final) begin
        live_age <= live_age + 3'd1;
        live_time <= dec_time;
      end

      if (result_valid) begin
        finished <= 1'b1;
        live_status <= result_status;
        live_bank <= result_bank;
        live_addr <= result_addr;
        live_stored <= result_stored;
        live_good <= result_good;
      end

      if (dec_end) begin
        ended <= 1'b1;
        header_cut <= dec_trunc;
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

  logic [COUNT_W-1:0]  queued;
  logic                pop;
  logic                space_kept;
  logic                queue_full;
  logic                enqueue;
  entry_t              incoming;
  logic [5:0]          push_status;
  logic [2:0]          push_bank;
  logic                push_stored;
  logic                push_good;
  logic                overflowed;

  assign pop = desc_valid && desc_ready;
  assign push_status = finished ? live_status : result_status;
  assign push_bank = finished ? live_bank : result_bank;
  assign push_stored = finished ? live_stored : result_stored;
  assign push_good = finished ? live_good : result_good;

  // Keep the last entry for records without payload
  // A packet that holds space needs two free entries and becomes OVERFLOW
  // otherwise. A descriptor that finds every entry in use is lost and only counted.
  assign queue_full = (queued == COUNT_W'(DEPTH));
  assign space_kept = (queued < COUNT_W'(DEPTH - 1));
  assign overflowed = push_stored && !space_kept;
  assign enqueue = push && !queue_full;

  always_comb begin
    incoming.stream = live_stream;
    incoming.seq = live_seq;
    incoming.stamp = live_time;
    incoming.length = live_length;
    incoming.status = push_status;
    incoming.crc = packet_crc;
    incoming.bank = push_bank;
    incoming.addr = finished ? live_addr : result_addr;
    if (overflowed) begin
      incoming.status = 6'(STATUS_OVERFLOW) | (push_status & KEEP_WITH_OVERFLOW);
      incoming.bank = BANK_NONE;
    end
    if (incoming.bank == BANK_NONE) begin
      incoming.addr = '0;
    end
    if (push_status[ST_HDR_ERR] || push_status[ST_TRUNC]) begin
      incoming.crc = '0;
    end
  end

  // Hold the oldest descriptor in the port register and the rest in a ring
  localparam int RING = DEPTH - 1;
  localparam int INDEX_W = $clog2(RING);

  entry_t [RING-1:0]  ring;
  entry_t             head;
  logic [INDEX_W-1:0] ring_write;
  logic [INDEX_W-1:0] ring_read;
  logic [COUNT_W-1:0] ring_count;
  logic               head_load;
  logic               bypass;
  logic               ring_put;
  logic               ring_take;

  assign queued = ring_count + COUNT_W'(desc_valid);
  assign head_load = !desc_valid || pop;
  assign bypass = head_load && (ring_count == '0);
  assign ring_put = enqueue && !bypass;
  assign ring_take = head_load && (ring_count != '0);

  function automatic logic [INDEX_W-1:0] ring_step(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(RING - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  // Index the ring entry by entry
  // The ring holds DEPTH - 1 entries, which is no power of two, so an indexed
  // access could reach past its end, where tools disagree on the value.
  entry_t ring_out;

  always_comb begin
    ring_out = '0;
    for (int i = 0; i < RING; i++) begin
      if (ring_read == INDEX_W'(i)) begin
        ring_out = ring[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
      ring_write <= '0;
      ring_read <= '0;
      ring_count <= '0;
    end else begin
      for (int i = 0; i < RING; i++) begin
        if (ring_put && (ring_write == INDEX_W'(i))) begin
          ring[i] <= incoming;
        end
      end
      if (ring_put) begin
        ring_write <= ring_step(ring_write);
      end
      if (ring_take) begin
        ring_read <= ring_step(ring_read);
      end
      ring_count <= ring_count + COUNT_W'(ring_put) - COUNT_W'(ring_take);
    end
  end

  // Form the head after this edge, which order_ shows too
  entry_t head_next;
  logic   desc_valid_next;

  always_comb begin
    head_next = head;
    desc_valid_next = desc_valid;
    if (head_load) begin
      desc_valid_next = ring_take || enqueue;
      if (ring_take) begin
        head_next = ring_out;
      end else if (enqueue) begin
        head_next = incoming;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head.bank <= BANK_NONE;
      desc_valid <= 1'b0;
    end else begin
      head <= head_next;
      desc_valid <= desc_valid_next;
    end
  end

  assign desc_stream = head.stream;
  assign desc_seq = head.seq;
  assign desc_time = head.stamp;
  assign desc_length = head.length;
  assign desc_status = {2'b00, head.status};
  assign desc_crc = head.crc;
  assign desc_bank = head.bank;
  assign desc_addr = head.addr;

  // Return the space of a stored packet that found the queue full
  logic drop_now;

  assign drop_now = push && overflowed;
  assign drop_valid = drop_now && !push_bank[2];
  assign drop_bank = push_bank[1:0];

  // Write the CRC only for a good packet stored whole and queued
  // The request is registered, which the filter allows up to five cycles after
  // the end of the packet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= push && push_good && !overflowed && !queue_full;
    end
  end

  // Count every descriptor, also one that found no entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_stream <= '0;
      log_status <= '0;
    end else begin
      log_valid <= push;
      log_stream <= live_stream;
      log_status <= {2'b00, queue_full ? (incoming.status | 6'(STATUS_OVERFLOW)) : incoming.status};
    end
  end

  // Show the oldest packet not yet accepted, never later than its final time
  // The queue's part is taken from the head after this edge, so that order_
  // moves past a descriptor at its handshake and never shows one that the
  // window already holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_stream <= '0;
      order_time <= '0;
    end else begin
      order_valid <= desc_valid_next || live || dec_open;
      if (desc_valid_next) begin
        order_stream <= head_next.stream;
        order_time <= head_next.stamp;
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
  logic [2:0] command_bank;
  logic [8:0] command_addr;
  logic [9:0] command_words;
  logic       credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_discard <= 1'b0;
      command_bank <= '0;
      command_addr <= '0;
      command_words <= '0;
      credit <= 1'b0;
    end else begin
      command_valid <= drain_cmd_valid && drain_cmd_ready;
      command_discard <= drain_cmd_discard;
      command_bank <= drain_cmd_bank;
      command_addr <= drain_cmd_addr;
      command_words <= drain_cmd_words;
      credit <= drain_credit;
    end
  end

  // Tell the pool which bank a send names
  assign named_valid = command_valid && !command_discard && !command_bank[2];
  assign named_bank = command_bank[1:0];

  // Release discarded space at once
  logic discard_now;

  assign discard_now = command_valid && command_discard;
  assign discard_valid = discard_now && !command_bank[2];
  assign discard_bank = command_bank[1:0];

  // Queue the sends, the oldest in slot 0
  localparam int SENDS = DRAIN_QUEUE_DEPTH;

  logic [SENDS-1:0]      send_valid;
  logic [SENDS-1:0][2:0] send_bank;
  logic [SENDS-1:0][8:0] send_addr;
  logic [SENDS-1:0][9:0] send_left;
  logic                  send_started;
  logic                  send_in;
  logic                  send_out;
  logic [2:0]            sends_queued;
  logic [2:0]            sends_next;
  logic [2:0]            send_tail;

  assign send_in = command_valid && !command_discard;
  assign send_out = credit && (send_left[0] == 10'd1);

  always_comb begin
    sends_queued = '0;
    for (int i = 0; i < SENDS; i++) begin
      sends_queued = sends_queued + 3'(send_valid[i]);
    end
  end

  assign sends_next = sends_queued + 3'(send_in) - 3'(send_out);
  assign send_tail = sends_queued - 3'(send_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= '0;
      send_bank <= '0;
      send_addr <= '0;
      send_left <= '0;
      send_started <= 1'b0;
    end else begin
      if (credit) begin
        send_started <= !send_out;
        send_addr[0] <= send_addr[0] + 9'd1;
        send_left[0] <= send_left[0] - 10'd1;
      end
      for (int i = 0; i < SENDS - 1; i++) begin
        if (send_in && send_tail == 3'(i)) begin
          send_valid[i] <= 1'b1;
          send_bank[i] <= command_bank;
          send_addr[i] <= command_addr;
          send_left[i] <= command_words;
        end else if (send_out) begin
          send_valid[i] <= send_valid[i + 1];
          send_bank[i] <= send_bank[i + 1];
          send_addr[i] <= send_addr[i + 1];
          send_left[i] <= send_left[i + 1];
        end
      end
      if (send_in && send_tail == 3'(SENDS - 1)) begin
        send_valid[SENDS - 1] <= 1'b1;
        send_bank[SENDS - 1] <= command_bank;
        send_addr[SENDS - 1] <= command_addr;
        send_left[SENDS - 1] <= command_words;
      end else if (send_out) begin
        send_valid[SENDS - 1] <= 1'b0;
      end
    end
  end

  // Accept a command while two slots stay free for those in flight
  logic [2:0] sends_after;

  assign sends_after = sends_next + 3'(drain_cmd_valid && drain_cmd_ready && !drain_cmd_discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_cmd_ready <= 1'b0;
    end else begin
      drain_cmd_ready <= (sends_after <= 3'(SENDS - 2));
    end
  end

  // Read the next word of the oldest send
  assign read_valid = credit && !send_bank[0][2];
  assign read_bank = send_bank[0][1:0];
  assign read_addr = send_addr[0];

  // Free the space after the last read
  assign sent_valid = send_out && !send_bank[0][2];
  assign sent_bank = send_bank[0][1:0];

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
      flag_valid <= {flag_valid[1:0], credit};
      flag_first <= {flag_first[1:0], credit && !send_started};
      flag_last <= {flag_last[1:0], send_out};
      drain_valid <= flag_valid[2];
      drain_first <= flag_first[2];
      drain_last <= flag_last[2];
      drain_data <= read_data;
    end
  end

  assign drain_hold = pool_hold;

  // Keep the region clock while anything is held or moving
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_busy <= 1'b1;
    end else begin
      gate_busy <= dec_busy || live || (queued != '0) || command_valid || credit ||
                   (send_valid != '0) || (flag_valid != '0) || drain_valid ||
                   pool_busy || filter_busy;
    end
  end

  // Check credits, queues and drain timing
  logic [DRAIN_LATENCY-1:0] credit_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_history <= '0;
    end else begin
      credit_history <= {credit_history[DRAIN_LATENCY-2:0], credit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit && !send_valid[0]))
        else $error("drain credit without a send command");
      assert (!(enqueue && queue_full))
        else $error("descriptor queue overflow");
      assert (!(send_in && sends_queued == 3'(SENDS)))
        else $error("drain command queue overflow");
      assert (drain_valid == credit_history[DRAIN_LATENCY-1])
        else $error("drain word not %0d cycles after its credit", DRAIN_LATENCY);
      assert (!(result_valid && !live))
        else $error("packet result without a packet");
      assert (!(dec_start && live && !done))
        else $error("packet started before the last one was decided");
      assert (drain_valid || (drain_data == '0))
        else $error("drain data not zero while idle");
      assert (!desc_valid || (head.bank == BANK_NONE) || !head.bank[2])
        else $error("descriptor names bank code %0d", head.bank);
    end
  end

endmodule
