// Decoder with word never reset, against the decoder as written
module decoder_word (
`include "decoder_ports.svh"
);
  logic [1:0] gate_stamp_taken;
  logic [1:0] fifo_read;
  logic [1:0] fifo_clear;
  logic [1:0] flush_done;
  logic [1:0] dec_start;
  logic [1:0][2:0] dec_stream;
  logic [1:0][15:0] dec_seq;
  logic [1:0][11:0] dec_length;
  logic [1:0][47:0] dec_time;
  logic [1:0] dec_hdr_err;
  logic [1:0] dec_pixel_valid;
  logic [1:0][15:0] dec_pixel;
  logic [1:0] dec_end;
  logic [1:0] dec_crc_err;
  logic [1:0] dec_trunc;
  logic [1:0][31:0] dec_crc;
  logic [1:0] dec_open;
  logic [1:0][2:0] dec_open_stream;
  logic [1:0][47:0] dec_open_time;
  logic [1:0] dec_dropped;
  logic [1:0] dec_busy;

  packet_decoder u_written (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .time_base (time_base),
    .gate_stamp (gate_stamp),
    .gate_stamp_valid (gate_stamp_valid),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_timeout (cfg_timeout),
    .fifo_available (fifo_available),
    .fifo_visible (fifo_visible),
    .fifo_position (fifo_position),
    .fifo_word (fifo_word),
    .flush_request (flush_request),
    .gate_stamp_taken (gate_stamp_taken[0]),
    .fifo_read (fifo_read[0]),
    .fifo_clear (fifo_clear[0]),
    .flush_done (flush_done[0]),
    .dec_start (dec_start[0]),
    .dec_stream (dec_stream[0]),
    .dec_seq (dec_seq[0]),
    .dec_length (dec_length[0]),
    .dec_time (dec_time[0]),
    .dec_hdr_err (dec_hdr_err[0]),
    .dec_pixel_valid (dec_pixel_valid[0]),
    .dec_pixel (dec_pixel[0]),
    .dec_end (dec_end[0]),
    .dec_crc_err (dec_crc_err[0]),
    .dec_trunc (dec_trunc[0]),
    .dec_crc (dec_crc[0]),
    .dec_open (dec_open[0]),
    .dec_open_stream (dec_open_stream[0]),
    .dec_open_time (dec_open_time[0]),
    .dec_dropped (dec_dropped[0]),
    .dec_busy (dec_busy[0])
  );

  packet_decoder_mutant u_mutant (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .time_base (time_base),
    .gate_stamp (gate_stamp),
    .gate_stamp_valid (gate_stamp_valid),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_timeout (cfg_timeout),
    .fifo_available (fifo_available),
    .fifo_visible (fifo_visible),
    .fifo_position (fifo_position),
    .fifo_word (fifo_word),
    .flush_request (flush_request),
    .gate_stamp_taken (gate_stamp_taken[1]),
    .fifo_read (fifo_read[1]),
    .fifo_clear (fifo_clear[1]),
    .flush_done (flush_done[1]),
    .dec_start (dec_start[1]),
    .dec_stream (dec_stream[1]),
    .dec_seq (dec_seq[1]),
    .dec_length (dec_length[1]),
    .dec_time (dec_time[1]),
    .dec_hdr_err (dec_hdr_err[1]),
    .dec_pixel_valid (dec_pixel_valid[1]),
    .dec_pixel (dec_pixel[1]),
    .dec_end (dec_end[1]),
    .dec_crc_err (dec_crc_err[1]),
    .dec_trunc (dec_trunc[1]),
    .dec_crc (dec_crc[1]),
    .dec_open (dec_open[1]),
    .dec_open_stream (dec_open_stream[1]),
    .dec_open_time (dec_open_time[1]),
    .dec_dropped (dec_dropped[1]),
    .dec_busy (dec_busy[1])
  );

  // Start both in reset
  // Every register of the two copies but word is equal, and word too while
  // word_valid is set. That makes the comparison inductive.
  logic started = 1'b0;

  always_ff @(posedge core_clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!core_rst_n);
    if (started) begin
      assert (gate_stamp_taken[0] == gate_stamp_taken[1]);
      assert (fifo_read[0] == fifo_read[1]);
      assert (fifo_clear[0] == fifo_clear[1]);
      assert (flush_done[0] == flush_done[1]);
      assert (dec_start[0] == dec_start[1]);
      assert (dec_stream[0] == dec_stream[1]);
      assert (dec_seq[0] == dec_seq[1]);
      assert (dec_length[0] == dec_length[1]);
      assert (dec_time[0] == dec_time[1]);
      assert (dec_hdr_err[0] == dec_hdr_err[1]);
      assert (dec_pixel_valid[0] == dec_pixel_valid[1]);
      assert (dec_pixel[0] == dec_pixel[1]);
      assert (dec_end[0] == dec_end[1]);
      assert (dec_crc_err[0] == dec_crc_err[1]);
      assert (dec_trunc[0] == dec_trunc[1]);
      assert (dec_crc[0] == dec_crc[1]);
      assert (dec_open[0] == dec_open[1]);
      assert (dec_open_stream[0] == dec_open_stream[1]);
      assert (dec_open_time[0] == dec_open_time[1]);
      assert (dec_dropped[0] == dec_dropped[1]);
      assert (dec_busy[0] == dec_busy[1]);
      assert (u_written.crc16 == u_mutant.crc16);
      assert (u_written.crc32 == u_mutant.crc32);
      assert (u_written.crc_high_ok == u_mutant.crc_high_ok);
      assert (u_written.dec_crc == u_mutant.dec_crc);
      assert (u_written.dec_crc_err == u_mutant.dec_crc_err);
      assert (u_written.dec_dropped == u_mutant.dec_dropped);
      assert (u_written.dec_end == u_mutant.dec_end);
      assert (u_written.dec_hdr_err == u_mutant.dec_hdr_err);
      assert (u_written.dec_high_less == u_mutant.dec_high_less);
      assert (u_written.dec_length == u_mutant.dec_length);
      assert (u_written.dec_open == u_mutant.dec_open);
      assert (u_written.dec_open_stream == u_mutant.dec_open_stream);
      assert (u_written.dec_open_time == u_mutant.dec_open_time);
      assert (u_written.dec_pixel == u_mutant.dec_pixel);
      assert (u_written.dec_pixel_valid == u_mutant.dec_pixel_valid);
      assert (u_written.dec_seq == u_mutant.dec_seq);
      assert (u_written.dec_start == u_mutant.dec_start);
      assert (u_written.dec_stream == u_mutant.dec_stream);
      assert (u_written.dec_time == u_mutant.dec_time);
      assert (u_written.dec_trunc == u_mutant.dec_trunc);
      assert (u_written.end_pending == u_mutant.end_pending);
      assert (u_written.field_error == u_mutant.field_error);
      assert (u_written.flush_done == u_mutant.flush_done);
      assert (u_written.gate_stamp_taken == u_mutant.gate_stamp_taken);
      assert (u_written.header_index == u_mutant.header_index);
      assert (u_written.idle_count == u_mutant.idle_count);
      assert (u_written.offset == u_mutant.offset);
      assert (u_written.offset_valid == u_mutant.offset_valid);
      assert (u_written.open_high_less == u_mutant.open_high_less);
      assert (u_written.open_seq == u_mutant.open_seq);
      assert (u_written.open_stream == u_mutant.open_stream);
      assert (u_written.open_time == u_mutant.open_time);
      assert (u_written.packet_started == u_mutant.packet_started);
      assert (u_written.pending_trunc == u_mutant.pending_trunc);
      assert (u_written.remaining == u_mutant.remaining);
      assert (u_written.request_sync == u_mutant.request_sync);
      assert (u_written.restart_age == u_mutant.restart_age);
      assert (u_written.restart_low == u_mutant.restart_low);
      assert (u_written.restart_valid == u_mutant.restart_valid);
      assert (u_written.skip_to_eop == u_mutant.skip_to_eop);
      assert (u_written.stamp_age == u_mutant.stamp_age);
      assert (u_written.stamp_ignored == u_mutant.stamp_ignored);
      assert (u_written.stamp_q == u_mutant.stamp_q);
      assert (u_written.stamp_valid_q == u_mutant.stamp_valid_q);
      assert (u_written.state == u_mutant.state);
      assert (u_written.tag_window == u_mutant.tag_window);
      assert (u_written.target_open == u_mutant.target_open);
      assert (u_written.target_started == u_mutant.target_started);
      assert (u_written.time_high == u_mutant.time_high);
      assert (u_written.time_high_down_twice == u_mutant.time_high_down_twice);
      assert (u_written.time_ones == u_mutant.time_ones);
      assert (u_written.time_q == u_mutant.time_q);
      assert (u_written.time_zeros == u_mutant.time_zeros);
      assert (u_written.u_request_sync.q == u_mutant.u_request_sync.q);
      assert (u_written.u_request_sync.stage == u_mutant.u_request_sync.stage);
      assert (u_written.visible_last == u_mutant.visible_last);
      assert (u_written.word_fresh == u_mutant.word_fresh);
      assert (u_written.word_high_less == u_mutant.word_high_less);
      assert (u_written.word_opened == u_mutant.word_opened);
      assert (u_written.word_time == u_mutant.word_time);
      assert (u_written.word_valid == u_mutant.word_valid);
      assert (!u_written.word_valid || u_written.word == u_mutant.word);
      for (int i = 0; i < plf_pkg::FIFO_DEPTH; i++)
        assert (u_written.visible_low[i] == u_mutant.visible_low[i]);
    end
  end

endmodule
