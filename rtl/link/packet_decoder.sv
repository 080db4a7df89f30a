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
  input  logic [7:0]          gate_stamp,
  input  logic                gate_stamp_valid,
  output logic                gate_stamp_taken,
  input  logic                cfg_capture_enable,
  input  logic [15:0]         cfg_timeout,
  input  logic                fifo_available,
  input  logic [plf_pkg::FIFO_PTR_W-1:0] fifo_visible,
  input  logic [plf_pkg::FIFO_PTR_W-1:0] fifo_position,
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
  localparam logic [4:0] STALE_CYCLES = 5'(STAMP_STALE_CYCLES);
  localparam logic [1:0] LAST_HEADER_WORD = 2'(HEADER_WORDS - 1);
  localparam int START_INDEX_W = FIFO_PTR_W - 1;
  localparam int START_AGE_W = 7;
  localparam int RESTART_AGE_W = 6;
  localparam int HIGH_W = TIME_W - STAMP_W;
  localparam int GROUP_W = 8;
  localparam int TIME_GROUPS = HIGH_W / GROUP_W;

  // Flush handshake
  logic request_sync;
  logic flushing;

  // Word register
  fifo_word_t        word;
  logic              word_valid;
  logic              word_fresh;
  logic              word_opened;
  logic [TIME_W-1:0] word_time;
  logic [HIGH_W-1:0] word_high_less;

  // Times at which the words in the FIFO became visible
  logic [START_AGE_W-1:0] visible_low [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0]  visible_last;
  logic [FIFO_PTR_W-1:0]  visible_new;
  logic [FIFO_DEPTH-1:0]  visible_now;
  logic                   read_late;
  logic [START_AGE_W-1:0] visible_read;
  logic                   visible_borrow;
  logic                   word_borrow;
  logic [STAMP_W-1:0]     word_low_next;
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
  logic [HIGH_W-1:0]   open_high_less;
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
  logic [STAMP_W-1:0] stamp_q;
  logic              stamp_ignored;
  logic              stamp_seen;
  logic [2:0]        tag_window;
  logic [4:0]        stamp_age;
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
  logic [TIME_W-1:0] open_time_base;
  logic [TIME_W-1:0] dec_time_base;
  logic [HIGH_W-1:0] dec_high_less;
  logic [HIGH_W-1:0] dec_less_now;

  // Restart window of a stopped region
  logic                     restart_valid;
  logic [STAMP_W-1:0]       restart_low;
  logic [RESTART_AGE_W-1:0] restart_age;
  logic [STAMP_W-1:0]       restart_now;
  logic                     window_hit;
  logic                     offset_valid;
  logic                     offset_known;
  logic [STAMP_W-1:0]       offset;
  logic [STAMP_W-1:0]       offset_new;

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

  // Register the time base at the input
  // The time base reaches this register through two registers in the top, so
  // the register plus 2 is the time-base value sampled at the same edge.
  logic [TIME_W-1:0] time_q;
  logic [STAMP_W-1:0] time_now;
  logic              time_carry;
  logic [HIGH_W-1:0] time_high;
  logic [HIGH_W-1:0] time_high_up;
  logic [HIGH_W-1:0] time_high_down;
  logic [HIGH_W-1:0] time_high_down_twice;
  logic [TIME_GROUPS-2:0] time_ones;
  logic [TIME_GROUPS-2:0] time_zeros;
  logic [HIGH_W-1:0] time_now_high;
  logic [HIGH_W-1:0] time_back;
  logic [HIGH_W-1:0] time_back_twice;
  logic [START_AGE_W-1:0] time_low;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_base;
    end
  end

  assign {time_carry, time_now} = {1'b0, time_q[STAMP_W-1:0]} + (STAMP_W+1)'(2);
  assign time_low = time_now[START_AGE_W-1:0];

  // Form the high time part and the two below it from the register
  // A word's time never lies more than one step of the high part back, and
  // its high part less one is kept beside it for the stamp correction. Each
  // byte of the high part has its all-ones and all-zeros flags registered
  // beside the time, so the carry and borrow chains are a byte long. Built
  // from the time register alone, synthesis makes 40-bit ripple chains of them.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_ones <= '0;
      time_zeros <= '1;
    end else begin
      for (int g = 0; g < TIME_GROUPS - 1; g++) begin
        time_ones[g] <= &time_base[STAMP_W + g * GROUP_W +: GROUP_W];
        time_zeros[g] <= ~|time_base[STAMP_W + g * GROUP_W +: GROUP_W];
      end
    end
  end

  assign time_high = time_q[TIME_W-1:STAMP_W];

  always_comb begin
    logic carry;
    logic borrow;
    logic borrow_twice;
    for (int i = 0; i < HIGH_W; i++) begin
      carry = 1'b1;
      borrow = 1'b1;
      borrow_twice = (i != 0);
      for (int k = 0; k < i; k++) begin
        if ((k / GROUP_W) == (i / GROUP_W)) begin
          carry &= time_high[k];
          borrow &= !time_high[k];
          if (k != 0) begin
            borrow_twice &= !time_high[k];
          end
        end else if ((k % GROUP_W) == 0) begin
          carry &= time_ones[k / GROUP_W];
          borrow &= time_zeros[k / GROUP_W];
          borrow_twice &= (k == 0) ? !(|time_high[GROUP_W-1:1]) : time_zeros[k / GROUP_W];
        end
      end
      time_high_up[i] = time_high[i] ^ carry;
      time_high_down[i] = time_high[i] ^ borrow;
      time_high_down_twice[i] = time_high[i] ^ borrow_twice;
    end
  end

  assign time_now_high = time_carry ? time_high_up : time_high;
  assign time_back = time_carry ? time_high : time_high_down;
  assign time_back_twice = time_carry ? time_high_down : time_high_down_twice;

  // Keep the time at which each word became visible
  // One cycle after the pointer shows a word, the decoder's time carries the
  // value of that earlier edge. Every word that the synchronized pointer
  // shows for the first time is stamped with it in the cycle it shows, all of
  // them at once after a wake-up, so a word read later rebuilds the full time
  // from its age. A word was shown before this cycle when the pointer of the
  // last cycle already lies past it. A word waits at most 16 words of three decoder cycles each
  // plus the wake-up read, well inside 7 bits. The low 7 bits of that time
  // are the stored ones, so only the borrow into the high bits is formed.
  assign visible_new = fifo_visible - visible_last;

  always_comb begin
    logic [START_INDEX_W-1:0] distance;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      distance = START_INDEX_W'(i) - visible_last[START_INDEX_W-1:0];
      visible_now[i] = ({1'b0, distance} < visible_new);
    end
  end

  assign read_late = (fifo_position != visible_last);
  assign visible_read = visible_low[fifo_position[START_INDEX_W-1:0]];
  assign visible_borrow = (visible_read > time_low);
  assign word_borrow = read_late && visible_borrow && !time_now[STAMP_W-1];
  assign word_low_next = read_late ? {time_now[STAMP_W-1] ^ visible_borrow, visible_read}
                                   : time_now[STAMP_W-1:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visible_last <= '0;
    end else begin
      visible_last <= fifo_visible;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (visible_now[i]) begin
        visible_low[i] <= time_low;
      end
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
      word_time <= {word_borrow ? time_back : time_now_high, word_low_next};
      word_high_less <= word_borrow ? time_back_twice : time_back;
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
  // After taking a stamp the valid flag is ignored until it has been seen
  // low, because the top drops it only after the taken pulse has crossed.
  // A stamp that finds no tagged word within its window, or meets a flush, is
  // taken and dropped, because it would otherwise hold the gate open.
  assign stamp_seen = stamp_valid_q && !gate_stamp_taken && !stamp_ignored;
  assign tag_event = word_tagged && !end_pending && !flushing;
  assign window_open = tag_event || (tag_window != 3'd0);
  assign stamp_take = stamp_seen && (flushing || window_open || (stamp_age == STALE_CYCLES));
  assign stamp_apply = stamp_take && window_open && !flushing;

  // Stamp every start word that became visible at the tagged word's edge
  // All words written while the region was stopped appear at the edge at
  // which the restarted synchronizer first shows the pointer, so they share
  // the tagged word's own time. Each takes that time less the offset to the
  // stamp, which the 8 stamp bits give exactly while the stamp is under 256
  // cycles old. The window ends after 63 cycles, long before its low time
  // bits could repeat.
  assign restart_now = tag_event ? word_time[STAMP_W-1:0] : restart_low;
  assign window_hit = open_new
                   && (tag_event || (restart_valid && (word_time[STAMP_W-1:0] == restart_low)));
  assign offset_known = offset_valid && !tag_event;
  assign offset_new = restart_now - stamp_q;

  // Replace the low time bits of a start word in the window
  // Each time register keeps its high part less one in a register beside it,
  // so that only the borrow of the low bits picks it late in the cycle. The
  // copy is exact while the time is the word's own one, and only such a
  // time is ever corrected. The packet's copy follows one cycle after the
  // start, which is soon enough because the open packet's copy cannot change
  // in the cycle of a start, and it keeps the start's load off this path.
  assign dec_less_now = dec_start ? open_high_less : dec_high_less;

  function automatic logic [TIME_W-1:0] with_low(input logic [HIGH_W-1:0] own_high,
                                                 input logic [HIGH_W-1:0] own_high_less,
                                                 input logic [STAMP_W-1:0] low,
                                                 input logic borrow);
    return {borrow ? own_high_less : own_high, low};
  endfunction

  always_comb begin
    target_open_next = target_open;
    target_started_next = target_started;
    if (open_new) begin
      target_open_next = window_hit && !offset_known;
    end
    if (tag_event) begin
      target_started_next = 1'b0;
    end else if (start_now) begin
      target_started_next = target_open;
    end

    open_time_base = open_new ? word_time : open_time;
    dec_time_base = start_now ? open_time : dec_time;
    open_time_next = open_time_base;
    dec_time_next = dec_time_base;
    if (window_hit && offset_known) begin
      open_time_next = with_low(word_time[TIME_W-1:STAMP_W], word_high_less, word_time[STAMP_W-1:0] - offset,
                                offset > word_time[STAMP_W-1:0]);
    end
    if (stamp_apply && target_open_next) begin
      open_time_next = open_new
                     ? with_low(word_time[TIME_W-1:STAMP_W], word_high_less, stamp_q, stamp_q > word_time[STAMP_W-1:0])
                     : with_low(open_time[TIME_W-1:STAMP_W], open_high_less, stamp_q, stamp_q > open_time[STAMP_W-1:0]);
    end
    if (stamp_apply && target_started_next) begin
      dec_time_next = start_now
                    ? with_low(open_time[TIME_W-1:STAMP_W], open_high_less, stamp_q, stamp_q > open_time[STAMP_W-1:0])
                    : with_low(dec_time[TIME_W-1:STAMP_W], dec_less_now, stamp_q, stamp_q > dec_time[STAMP_W-1:0]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_valid_q <= 1'b0;
      stamp_q <= '0;
      gate_stamp_taken <= 1'b0;
      stamp_ignored <= 1'b0;
      tag_window <= '0;
      stamp_age <= '0;
      target_open <= 1'b0;
      target_started <= 1'b0;
    end else begin
      stamp_valid_q <= gate_stamp_valid;
      stamp_q <= gate_stamp;
      gate_stamp_taken <= stamp_take;
      if (stamp_take) begin
        stamp_ignored <= 1'b1;
      end else if (!stamp_valid_q) begin
        stamp_ignored <= 1'b0;
      end
      if (stamp_take || flushing) begin
        tag_window <= '0;
      end else if (tag_event) begin
        tag_window <= WINDOW_CYCLES;
      end else if (tag_window != 3'd0) begin
        tag_window <= tag_window - 3'd1;
      end
      if (stamp_seen && !window_open && (stamp_age != STALE_CYCLES)) begin
        stamp_age <= stamp_age + 5'd1;
      end else if (!stamp_seen) begin
        stamp_age <= '0;
      end
      target_open <= target_open_next && !stamp_apply;
      target_started <= target_started_next && !stamp_apply;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_valid <= 1'b0;
      restart_low <= '0;
      restart_age <= '0;
      offset_valid <= 1'b0;
      offset <= '0;
    end else begin
      if (flushing) begin
        restart_valid <= 1'b0;
        offset_valid <= 1'b0;
      end else if (tag_event) begin
        restart_valid <= 1'b1;
        restart_low <= word_time[STAMP_W-1:0];
        restart_age <= '0;
        offset_valid <= stamp_apply;
      end else if (restart_age == '1) begin
        restart_valid <= 1'b0;
        offset_valid <= 1'b0;
      end else begin
        restart_age <= restart_age + RESTART_AGE_W'(1);
        if (stamp_apply) begin
          offset_valid <= 1'b1;
        end
      end
      if (stamp_apply) begin
        offset <= offset_new;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    open_time <= open_time_next;
    dec_time <= dec_time_next;
    open_high_less <= open_new ? word_high_less : open_high_less;
    dec_high_less <= dec_less_now;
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
                 || stamp_ignored;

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

  // Check the byte flags and the high parts less one
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (time_high_up == time_high + HIGH_W'(1)) && (time_high_down == time_high - HIGH_W'(1))
    && (time_high_down_twice == time_high - HIGH_W'(2)))
    else $error("packet decoder time steps are wrong");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !word_valid || (word_high_less == word_time[TIME_W-1:STAMP_W] - HIGH_W'(1)))
    else $error("packet decoder word time less one is wrong");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !target_open || (open_high_less == open_time[TIME_W-1:STAMP_W] - HIGH_W'(1)))
    else $error("packet decoder open time less one is wrong");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !target_started || (dec_less_now == dec_time[TIME_W-1:STAMP_W] - HIGH_W'(1)))
    else $error("packet decoder packet time less one is wrong");

endmodule
