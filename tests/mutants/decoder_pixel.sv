// Decoder's dec_pixel held while dec_pixel_valid is low, outside reset

module decoder_pixel (
`include "decoder_ports.svh"
);

  logic        gate_stamp_taken;
  logic        fifo_read;
  logic        fifo_clear;
  logic        flush_done;
  logic        dec_start;
  logic [2:0]  dec_stream;
  logic [15:0] dec_seq;
  logic [11:0] dec_length;
  logic [47:0] dec_time;
  logic        dec_hdr_err;
  logic        dec_pixel_valid;
  logic [15:0] dec_pixel;
  logic        dec_end;
  logic        dec_crc_err;
  logic        dec_trunc;
  logic [31:0] dec_crc;
  logic        dec_open;
  logic [2:0]  dec_open_stream;
  logic [47:0] dec_open_time;
  logic        dec_dropped;
  logic        dec_busy;

  packet_decoder u_decoder (.*);

  logic        started = 1'b0;
  logic        was_running;
  logic [15:0] last_pixel;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    was_running <= core_rst_n;
    last_pixel <= dec_pixel;
  end

  always_comb begin
    if (!started)
      assume (!core_rst_n);
    if (started && was_running && core_rst_n && !dec_pixel_valid)
      assert (dec_pixel == last_pixel);
  end

endmodule
