// Packet decoder

module packet_decoder #(
  parameter int STREAMS = 4
) (
  input  logic                core_clk,
  // The reset also disables the assertions, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic                core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [47:0]         time_base,
  input  logic [47:0]         gate_stamp,
  input  logic                gate_stamp_valid,
  output logic                gate_stamp_taken,
  input  logic                cfg_capture_enable,
  input  logic [15:0]         cfg_timeout,
  input  logic                fifo_available,
  input  logic                fifo_start_waiting,
  input  plf_pkg::fifo_word_t fifo_word,
  output logic                fifo_read,
  output logic                fifo_clear,
  input  logic                flush_request,
  output logic                flush_done,
  output logic                dec_start,
  output logic [2:0]          dec_stream,
  output logic [15:0]         dec_seq,
  output logic [11:0]         dec_length,
  output logic [47:0]         dec_time,
  output logic                dec_hdr_err,
  output logic                dec_pixel_valid,
  output logic [15:0]         dec_pixel,
  output logic                dec_end,
  output logic                dec_crc_err,
  output logic                dec_trunc,
  output logic [31:0]         dec_crc,
  output logic                dec_open,
  output logic [2:0]          dec_open_stream,
  output logic [47:0]         dec_open_time,
  output logic                dec_dropped,
  output logic                dec_busy
);

  import plf_pkg::*;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    HEADER   = 3'd1,
    PAYLOAD  = 3'd2,
    CRC_HIGH = 3'd3,
    CRC_LOW  = 3'd4,
    SKIP     = 3'd5
  } decode_state_t;

  localparam logic [CRC_W-1:0][CRC_W+WORD_W-1:0] CRC32_TAPS = crc32_taps();
  localparam logic [CRC16_W-1:0][CRC16_W+WORD_W-1:0] CRC16_TAPS = crc16_taps();
  localparam logic [2:0] WINDOW_CYCLES = 3'(STAMP_WINDOW);
  localparam logic [3:0] STALE_CYCLES = 4'(STAMP_STALE_CYCLES);
  localparam logic [1:0] LAST_HEADER_WORD = 2'(HEADER_WORDS - 1);
  localparam int START_INDEX_W = FIFO_PTR_W - 1;
  localparam int START_AGE_W = 7;

  // Flush handshake
  logic request_sync;
  logic flushing;

  // Word register
  fifo_word_t        word;
  logic              word_valid;
  logic              word_fresh;
  logic              word_opened;
  logic [TIME_W-1:0] word_time;
  logic              start_read;

  // Times of the start words that wait in the FIFO
  logic [START_AGE_W-1:0] start_low [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0]  start_head;
  logic [FIFO_PTR_W-1:0]  start_tail;
  logic                   start_queued;
  logic                   start_push;
  logic                   start_pop;
  logic [START_AGE_W-1:0] start_age;
  logic              word_start;
  logic              word_tagged;
  logic              consume;

  // Packet state
  decode_state_t       state;
  decode_state_t       state_next;
  logic [1:0]          header_index;
  logic [LENGTH_W-1:0] remaining;
  logic [STREAM_W-1:0] open_stream;
  logic [SEQ_W-1:0]    open_seq;
  logic [TIME_W-1:0]   open_time;
  logic                field_error;
  logic                skip_to_eop;
  logic                skip_to_eop_next;
  logic                packet_open;
  logic                packet_started;
  logic                header_error;
  logic                word_field_error;
  logic [STREAM_W-1:0] word_stream;
  logic [LENGTH_W-1:0] word_length;
  logic [15:0]         idle_count;
  logic                timeout_hit;

  // Checks
  logic [CRC16_W-1:0] crc16;
  logic [CRC16_W-1:0] crc16_base;
  logic [CRC16_W-1:0] crc16_next;
  logic [CRC_W-1:0]   crc32;
  logic [CRC_W-1:0]   crc32_base;
  logic [CRC_W-1:0]   crc32_next;
  logic [CRC_W-1:0]   crc32_final;
  logic               crc_high_ok;
  logic               crc_low_ok;

  // Events of this cycle
  logic open_new;
  logic check_step;
  logic load_seq;
  logic check_high;
  logic cut;
  logic cut_error;
  logic start_now;
  logic start_error;
  logic end_now;
  logic end_trunc;
  logic end_normal;
  logic pend_end;
  logic pend_trunc;
  logic pixel_now;
  logic dropped_now;
  logic end_pending;
  logic pending_trunc;
  logic started_since;

  // Stamp handling
  logic              stamp_valid_q;
  logic              taken_last;
  logic              stamp_seen;
  logic [2:0]        tag_window;
  logic [3:0]        stamp_age;
  logic              tag_event;
  logic              window_open;
  logic              stamp_take;
  logic              stamp_apply;
  logic              target_open;
  logic              target_open_next;
  logic              target_started;
  logic              target_started_next;
  logic [TIME_W-1:0] open_time_next;
  logic [TIME_W-1:0] dec_time_next;

  // Bring the flush request to the core side and acknowledge it
  sync_cell #(
    .STAGES (SYNC_STAGES),
    .WIDTH  (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (flush_request),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= request_sync;
    end
  end

  // The read side stays cleared until the request and the acknowledgement have
  // both fallen, so it needs only core edges, which the held wake flag provides.
  assign flushing = request_sync || flush_done;
  assign fifo_clear = flushing;

  // Classify the held word
  assign word_start = word.sop && !word_opened;
  assign word_tagged = word_valid && word_fresh && word.tag;
  assign word_stream = header_stream(word.data);
  assign word_length = header_length(word.data);

  assign word_field_error = (word_stream > STREAM_CONTROL)
                         || ((word_stream < STREAM_CONTROL) && (int'(word_stream) >= STREAMS))
                         || (word_length > LENGTH_W'(MAX_LENGTH))
                         || ((word_stream == STREAM_CONTROL) && (word_length > LENGTH_W'(MAX_CONTROL_LENGTH)));

  assign header_error = field_error || (crc16 != word.data);

  assign packet_open = (state == HEADER)
                    || (state == PAYLOAD)
                    || (state == CRC_HIGH)
                    || (state == CRC_LOW);

  assign started_since = (state == PAYLOAD) || (state == CRC_HIGH) || (state == CRC_LOW);

  assign timeout_hit = packet_open
                    && !word_valid
                    && (cfg_timeout != 16'd0)
                    && (idle_count >= cfg_timeout);

  // Step both checks with flat XOR networks
  assign crc16_base = open_new ? CRC16_INIT : crc16;
  assign crc32_base = open_new ? CRC32_INIT : crc32;

  always_comb begin
    for (int j = 0; j < CRC16_W; j++) begin
      crc16_next[j] = ^(CRC16_TAPS[j] & {crc16_base, word.data});
    end
    for (int j = 0; j < CRC_W; j++) begin
      crc32_next[j] = ^(CRC32_TAPS[j] & {crc32_base, word.data});
    end
  end

  assign crc32_final = crc32 ^ CRC32_FINAL_XOR;
  assign crc_low_ok = (crc32_final[15:0] == word.data);

  // Decide the events of this cycle
  // A start word that meets an open packet only cuts it and stays held, and a
  // start word that is also an end word opens its packet and stays held for one
  // more pass, so no cycle ever ends one packet and starts another.
  always_comb begin
    state_next = state;
    skip_to_eop_next = skip_to_eop;
    consume = 1'b0;
    open_new = 1'b0;
    check_step = 1'b0;
    load_seq = 1'b0;
    check_high = 1'b0;
    cut = 1'b0;
    cut_error = 1'b1;
    start_now = 1'b0;
    start_error = 1'b0;
    end_now = 1'b0;
    end_trunc = 1'b0;
    end_normal = 1'b0;
    pend_end = 1'b0;
    pend_trunc = 1'b0;
    pixel_now = 1'b0;
    dropped_now = 1'b0;

    if (end_pending) begin
      end_now = 1'b1;
      end_trunc = pending_trunc;
    end else if (flushing) begin
      cut = packet_open;
      state_next = IDLE;
    end else if (timeout_hit) begin
      cut = 1'b1;
      state_next = SKIP;
      skip_to_eop_next = 1'b0;
    end else if (word_valid) begin
      if (word_start) begin
        if (packet_open) begin
          cut = 1'b1;
          state_next = IDLE;
        end else if (!cfg_capture_enable) begin
          consume = 1'b1;
          state_next = word.eop ? IDLE : SKIP;
          skip_to_eop_next = 1'b1;
        end else begin
          open_new = 1'b1;
          consume = !word.eop;
          state_next = HEADER;
        end
      end else begin
        consume = 1'b1;
        case (state)
          IDLE: begin
            dropped_now = cfg_capture_enable;
          end
          HEADER: begin
            if (word.eop) begin
              cut = 1'b1;
              cut_error = (header_index != LAST_HEADER_WORD) || header_error;
              load_seq = (header_index == 2'd1) && !word_opened;
              state_next = IDLE;
            end else begin
              check_step = 1'b1;
              load_seq = (header_index == 2'd1);
              if (header_index == LAST_HEADER_WORD) begin
                start_now = 1'b1;
                start_error = header_error;
                if (header_error) begin
                  pend_end = 1'b1;
                  state_next = SKIP;
                  skip_to_eop_next = 1'b1;
                end else if (remaining == '0) begin
                  state_next = CRC_HIGH;
                end else begin
                  state_next = PAYLOAD;
                end
              end
            end
          end
          PAYLOAD: begin
            if (word.eop) begin
              cut = 1'b1;
              state_next = IDLE;
            end else begin
              pixel_now = 1'b1;
              check_step = 1'b1;
              if (remaining == LENGTH_W'(1)) begin
                state_next = CRC_HIGH;
              end
            end
          end
          CRC_HIGH: begin
            if (word.eop) begin
              cut = 1'b1;
              state_next = IDLE;
            end else begin
              check_high = 1'b1;
              state_next = CRC_LOW;
            end
          end
          CRC_LOW: begin
            if (word.eop) begin
              end_now = 1'b1;
              end_normal = 1'b1;
              state_next = IDLE;
            end else begin
              cut = 1'b1;
              state_next = SKIP;
              skip_to_eop_next = 1'b1;
            end
          end
          SKIP: begin
            if (word.eop && skip_to_eop) begin
              state_next = IDLE;
            end
          end
          default: begin
            state_next = IDLE;
          end
        endcase
      end
    end

    // Cut the open packet, with a start first if it had none
    // A packet cut before a good header is complete is a header error and not
    // a truncation, because it cannot be routed to a lane.
    if (cut) begin
      if (started_since) begin
        end_now = 1'b1;
        end_trunc = 1'b1;
      end else begin
        start_now = 1'b1;
        start_error = cut_error;
        pend_end = 1'b1;
        pend_trunc = !cut_error;
      end
    end
  end

  // Read the FIFO whenever the word register is free or freed
  assign fifo_read = fifo_available && !flushing && (!word_valid || consume);

  // Keep the time at which each waiting start word became visible
  // One cycle after the pointer shows a word, the time-base port carries the
  // value of that earlier edge. The FIFO flags every start word that is not
  // read at once, in order, and its low time bits wait here until its read,
  // which rebuilds the full time from the port. A word waits at most 16 words
  // of three decoder cycles each plus the wake-up read, well inside 7 bits.
  assign start_read = fifo_read && fifo_word.sop;
  assign start_queued = (start_head != start_tail);
  assign start_push = fifo_start_waiting && !flushing;
  assign start_pop = start_read && start_queued;
  assign start_age = time_base[START_AGE_W-1:0] - start_low[start_head[START_INDEX_W-1:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_head <= '0;
      start_tail <= '0;
    end else if (flushing) begin
      start_head <= '0;
      start_tail <= '0;
    end else begin
      start_head <= start_head + FIFO_PTR_W'(start_pop);
      start_tail <= start_tail + FIFO_PTR_W'(start_push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_push) begin
      start_low[start_tail[START_INDEX_W-1:0]] <= time_base[START_AGE_W-1:0];
    end
  end

  // Register the word and its time
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else if (fifo_read) begin
      word <= fifo_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      word_time <= start_pop ? (time_base - TIME_W'(start_age)) : time_base;
    end
  end

  // Step the control state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
      word_opened <= 1'b0;
      end_pending <= 1'b0;
      open_stream <= '0;
      packet_started <= 1'b0;
    end else begin
      state <= state_next;
      word_valid <= !flushing && (fifo_read || (word_valid && !consume));
      word_fresh <= fifo_read;
      word_opened <= !flushing && !consume && (open_new || word_opened);
      end_pending <= pend_end;
      if (open_new) begin
        open_stream <= word_stream;
      end
      packet_started <= (packet_started || dec_start) && !dec_end;
    end
  end

  // Step the packet registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_to_eop <= 1'b0;
      pending_trunc <= 1'b0;
      header_index <= '0;
      remaining <= '0;
      field_error <= 1'b0;
      crc16 <= '0;
      crc32 <= '0;
      crc_high_ok <= 1'b0;
      idle_count <= '0;
    end else begin
      skip_to_eop <= skip_to_eop_next;
      if (pend_end) begin
        pending_trunc <= pend_trunc;
      end
      if (open_new) begin
        header_index <= 2'd1;
        remaining <= word_length;
        field_error <= word_field_error;
      end else if (check_step && (state == HEADER)) begin
        header_index <= header_index + 2'd1;
      end
      if (pixel_now) begin
        remaining <= remaining - LENGTH_W'(1);
      end
      if (open_new || check_step) begin
        crc16 <= crc16_next;
        crc32 <= crc32_next;
      end
      if (check_high) begin
        crc_high_ok <= (crc32_final[31:16] == word.data);
      end
      if (packet_open && !word_valid && !flushing && !end_pending) begin
        idle_count <= idle_count + 16'd1;
      end else begin
        idle_count <= '0;
      end
    end
  end

  // Take the sequence number of the open packet
  always_ff @(posedge core_clk) begin
    if (open_new) begin
      open_seq <= '0;
    end else if (load_seq) begin
      open_seq <= word.data;
    end
  end

  // Take a stamp for a tagged word
  // The stamp is used only for the tagged word that opens a packet. One that
  // finds no tagged word within its window, or meets a flush, is taken and
  // dropped, because it would otherwise hold the gate open.
  assign stamp_seen = stamp_valid_q && !gate_stamp_taken && !taken_last;
  assign tag_event = word_tagged && !end_pending && !flushing;
  assign window_open = tag_event || (tag_window != 3'd0);
  assign stamp_take = stamp_seen && (flushing || window_open || (stamp_age == STALE_CYCLES));
  assign stamp_apply = stamp_take && window_open && !flushing;

  always_comb begin
    target_open_next = target_open;
    target_started_next = target_started;
    if (tag_event) begin
      target_open_next = open_new;
      target_started_next = 1'b0;
    end else begin
      if (open_new) begin
        target_open_next = 1'b0;
      end
      if (start_now) begin
        target_started_next = target_open;
      end
    end

    open_time_next = open_time;
    if (open_new) begin
      open_time_next = word_time;
    end
    dec_time_next = dec_time;
    if (start_now) begin
      dec_time_next = open_time;
    end
    if (stamp_apply && target_open_next) begin
      open_time_next = gate_stamp;
    end
    if (stamp_apply && target_started_next) begin
      dec_time_next = gate_stamp;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_valid_q <= 1'b0;
      gate_stamp_taken <= 1'b0;
      taken_last <= 1'b0;
      tag_window <= '0;
      stamp_age <= '0;
      target_open <= 1'b0;
      target_started <= 1'b0;
    end else begin
      stamp_valid_q <= gate_stamp_valid;
      gate_stamp_taken <= stamp_take;
      taken_last <= gate_stamp_taken;
      if (stamp_take || flushing) begin
        tag_window <= '0;
      end else if (tag_event) begin
        tag_window <= WINDOW_CYCLES;
      end else if (tag_window != 3'd0) begin
        tag_window <= tag_window - 3'd1;
      end
      if (stamp_seen && !window_open && (stamp_age != STALE_CYCLES)) begin
        stamp_age <= stamp_age + 4'd1;
      end else if (!stamp_seen) begin
        stamp_age <= '0;
      end
      target_open <= target_open_next;
      target_started <= target_started_next;
    end
  end

  always_ff @(posedge core_clk) begin
    open_time <= open_time_next;
    dec_time <= dec_time_next;
  end

  // Register the outputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_start <= 1'b0;
      dec_hdr_err <= 1'b0;
      dec_stream <= '0;
      dec_end <= 1'b0;
      dec_trunc <= 1'b0;
      dec_crc_err <= 1'b0;
      dec_pixel_valid <= 1'b0;
      dec_dropped <= 1'b0;
      dec_open <= 1'b0;
    end else begin
      dec_start <= start_now;
      dec_end <= end_now;
      dec_pixel_valid <= pixel_now;
      dec_dropped <= dropped_now;
      dec_open <= (state_next == HEADER)
               || (state_next == PAYLOAD)
               || (state_next == CRC_HIGH)
               || (state_next == CRC_LOW)
               || end_now
               || pend_end;
      if (start_now) begin
        dec_hdr_err <= start_error;
        dec_stream <= open_stream;
      end
      if (end_now) begin
        dec_trunc <= end_trunc;
        dec_crc_err <= end_normal && !(crc_high_ok && crc_low_ok);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    // Take a sequence word that also ends the packet straight into the record
    if (start_now) begin
      dec_seq <= load_seq ? word.data : open_seq;
      dec_length <= remaining;
    end
    if (pixel_now) begin
      dec_pixel <= word.data;
    end
    if (check_high) begin
      dec_crc[31:16] <= word.data;
    end
    if (end_normal) begin
      dec_crc[15:0] <= word.data;
    end else if (end_now) begin
      dec_crc <= '0;
    end
  end

  assign dec_open_stream = open_stream;
  assign dec_open_time = open_time;

  // Keep the region clocked while anything is in flight
  assign dec_busy = packet_open
                 || packet_started
                 || flushing
                 || fifo_available
                 || word_valid
                 || end_pending
                 || dec_start
                 || dec_end
                 || dec_pixel_valid
                 || dec_dropped
                 || (tag_window != 3'd0)
                 || gate_stamp_taken
                 || taken_last;

  // Check the start-time queue
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !start_push || (FIFO_PTR_W'(start_tail - start_head) != FIFO_PTR_W'(FIFO_DEPTH)) || start_pop)
    else $error("packet decoder start-time queue overflowed");

  // Check the event order
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !dec_start || (!dec_end && !packet_started))
    else $error("packet decoder started a packet before ending the last one");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !dec_end || packet_started)
    else $error("packet decoder ended a packet that it had not started");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !dec_pixel_valid || (packet_started && !dec_end))
    else $error("packet decoder sent a pixel outside a started packet");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(dec_start || dec_end) || dec_open)
    else $error("packet decoder event without an open packet");

endmodule
