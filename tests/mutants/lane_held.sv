// Lane with held loaded in every cycle, against the lane as written

module lane_held (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_start,
  input  logic [2:0]  dec_stream,
  input  logic [11:0] dec_length,
  input  logic        dec_hdr_err,
  input  logic        dec_pixel_valid,
  input  logic [15:0] dec_pixel,
  input  logic        dec_end,
  input  logic        dec_crc_err,
  input  logic        dec_trunc,
  input  logic [15:0] packet_seq,
  input  logic        place_done,
  input  logic        place_payload,
  input  logic        verdict_replay
);

  logic [1:0]       write_valid;
  logic [1:0][63:0] write_data;
  logic [1:0]       result_valid;
  logic [1:0][5:0]  result_status;
  logic [1:0]       result_stored;
  logic [1:0]       result_good;

  stream_lane #(
    .INDEX (0)
  ) u_written (
    .clk, .rst_n, .dec_start, .dec_stream, .dec_length, .dec_hdr_err, .dec_pixel_valid, .dec_pixel,
    .dec_end, .dec_crc_err, .dec_trunc, .packet_seq, .place_done, .place_payload, .verdict_replay,
    .write_valid   (write_valid[0]),
    .write_data    (write_data[0]),
    .result_valid  (result_valid[0]),
    .result_status (result_status[0]),
    .result_stored (result_stored[0]),
    .result_good   (result_good[0])
  );

  stream_lane_mutant #(
    .INDEX (0)
  ) u_mutant (
    .clk, .rst_n, .dec_start, .dec_stream, .dec_length, .dec_hdr_err, .dec_pixel_valid, .dec_pixel,
    .dec_end, .dec_crc_err, .dec_trunc, .packet_seq, .place_done, .place_payload, .verdict_replay,
    .write_valid   (write_valid[1]),
    .write_data    (write_data[1]),
    .result_valid  (result_valid[1]),
    .result_status (result_status[1]),
    .result_stored (result_stored[1]),
    .result_good   (result_good[1])
  );

  // Start both in reset
  logic        started = 1'b0;
  logic        was_running;
  logic [15:0] last_pixel;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_running <= rst_n;
    last_pixel <= dec_pixel;
  end

  // Outside reset the decoder loads dec_pixel only with dec_pixel_valid
  // (decoder_pixel.sby). A reset that meets a pixel leaves dec_pixel changed.
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started && was_running && rst_n && !dec_pixel_valid)
      assume (dec_pixel == last_pixel);
    if (started) begin
      assert (write_valid[0] == write_valid[1]);
      assert (write_data[0] == write_data[1]);
      assert (result_valid[0] == result_valid[1]);
      assert (result_status[0] == result_status[1]);
      assert (result_stored[0] == result_stored[1]);
      assert (result_good[0] == result_good[1]);
    end
  end

endmodule
