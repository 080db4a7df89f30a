// Link partition

module plf_link
  import plf_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic [15:0] lnk_data,
  input  logic        lnk_valid,
  input  logic        lnk_sop,
  input  logic        lnk_eop,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [47:0] time_base,
  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_ready,
  input  logic        drain_cmd_valid,
  input  logic        drain_cmd_discard,
  input  logic [1:0]  drain_cmd_bank,
  input  logic [8:0]  drain_cmd_addr,
  output logic        drain_hold,
  input  logic        drain_credit,
  input  logic        drain_credit_last,
  output logic        drain_valid,
  output logic        drain_first,
  output logic        drain_last,
  output logic [63:0] drain_data,
  output logic        order_valid,
  output logic [2:0]  order_stream,
  output logic [47:0] order_time,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  output logic        gate_busy,
  output logic        gate_wake,
  input  logic [7:0]  gate_stamp,
  input  logic        gate_stamp_valid,
  output logic        gate_stamp_taken,
  input  logic        scan_en,
  // Scan is stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // Link side and crossing FIFO
  logic       link_rst_n;
  logic       pointer_rst_n;
  logic       fifo_write;
  fifo_word_t fifo_in;
  logic       write_clear;
  logic       fifo_full;
  logic       fifo_occupied;
  logic       flush_request;
  logic       flush_done;
  logic       read_clear;
  logic       fifo_read;
  logic       fifo_available;
  fifo_word_t fifo_out;
  logic [4:0] fifo_visible;
  logic [4:0] fifo_position;

  link_capture u_capture (
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .lnk_data      (lnk_data),
    .lnk_valid     (lnk_valid),
    .lnk_sop       (lnk_sop),
    .lnk_eop       (lnk_eop),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .link_rst_n    (link_rst_n),
    .pointer_rst_n (pointer_rst_n),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_in),
    .fifo_clear    (write_clear),
    .fifo_full     (fifo_full),
    .fifo_occupied (fifo_occupied),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .gate_wake     (gate_wake)
  );

  link_fifo u_fifo (
    .lnk_clk          (lnk_clk),
    .link_rst_n       (link_rst_n),
    .pointer_rst_n    (pointer_rst_n),
    .wr_clear         (write_clear),
    .wr_en            (fifo_write),
    .wr_word          (fifo_in),
    .wr_full          (fifo_full),
    .wr_occupied      (fifo_occupied),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rd_clear         (read_clear),
    .rd_en            (fifo_read),
    .rd_available     (fifo_available),
    .rd_word          (fifo_out),
    .rd_visible       (fifo_visible),
    .rd_position      (fifo_position)
  );

  // Decoder
  logic        capture_enable;
  logic [15:0] timeout;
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

  packet_decoder #(
    .STREAMS (STREAMS)
  ) u_decoder (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .time_base          (time_base),
    .gate_stamp         (gate_stamp),
    .gate_stamp_valid   (gate_stamp_valid),
    .gate_stamp_taken   (gate_stamp_taken),
    .cfg_capture_enable (capture_enable),
    .cfg_timeout        (timeout),
    .fifo_available     (fifo_available),
    .fifo_word          (fifo_out),
    .fifo_visible       (fifo_visible),
    .fifo_position      (fifo_position),
    .fifo_read          (fifo_read),
    .fifo_clear         (read_clear),
    .flush_request      (flush_request),
    .flush_done         (flush_done),
    .dec_start          (dec_start),
    .dec_stream         (dec_stream),
    .dec_seq            (dec_seq),
    .dec_length         (dec_length),
    .dec_time           (dec_time),
    .dec_hdr_err        (dec_hdr_err),
    .dec_pixel_valid    (dec_pixel_valid),
    .dec_pixel          (dec_pixel),
    .dec_end            (dec_end),
    .dec_crc_err        (dec_crc_err),
    .dec_trunc          (dec_trunc),
    .dec_crc            (dec_crc),
    .dec_open           (dec_open),
    .dec_open_stream    (dec_open_stream),
    .dec_open_time      (dec_open_time),
    .dec_dropped        (dec_dropped),
    .dec_busy           (dec_busy)
  );

  // Replay filter
  logic        verdict_replay;
  logic [31:0] packet_crc;
  logic        commit;
  logic        filter_busy;

  replay_filter u_filter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dec_start      (dec_start),
    .dec_stream     (dec_stream),
    .dec_seq        (dec_seq[5:0]),
    .dec_hdr_err    (dec_hdr_err),
    .dec_end        (dec_end),
    .dec_crc_err    (dec_crc_err),
    .dec_trunc      (dec_trunc),
    .dec_crc        (dec_crc),
    .verdict_replay (verdict_replay),
    .packet_crc     (packet_crc),
    .commit         (commit),
    .busy           (filter_busy)
  );

  // Stream lanes, the control lane last
  logic                      place_done;
  logic                      place_valid;
  logic                      place_payload;
  logic                      place_large;
  logic [1:0]                place_bank;
  logic [8:0]                place_slot;
  logic [STREAMS:0]          write_valid;
  logic [STREAMS:0][63:0]    write_data;
  logic [STREAMS:0]          result_valid;
  logic [STREAMS:0][5:0]     result_status;
  logic [STREAMS:0]          result_stored;
  logic [STREAMS:0]          result_good;
  logic [15:0]               packet_seq;

  stream_lane #(
    .INDEX (0)
  ) u_lane0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dec_start       (dec_start),
    .dec_stream      (dec_stream),
    .dec_length      (dec_length),
    .dec_hdr_err     (dec_hdr_err),
    .dec_pixel_valid (dec_pixel_valid),
    .dec_pixel       (dec_pixel),
    .dec_end         (dec_end),
    .dec_crc_err     (dec_crc_err),
    .dec_trunc       (dec_trunc),
    .packet_seq      (packet_seq),
    .place_done      (place_done),
    .place_payload   (place_payload),
    .write_valid     (write_valid[0]),
    .write_data      (write_data[0]),
    .verdict_replay  (verdict_replay),
    .result_valid    (result_valid[0]),
    .result_status   (result_status[0]),
    .result_stored   (result_stored[0]),
    .result_good     (result_good[0])
  );

  if (STREAMS > 1) begin : g_lane1
    stream_lane #(
      .INDEX (1)
    ) u_lane1 (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .dec_start       (dec_start),
      .dec_stream      (dec_stream),
      .dec_length      (dec_length),
      .dec_hdr_err     (dec_hdr_err),
      .dec_pixel_valid (dec_pixel_valid),
      .dec_pixel       (dec_pixel),
      .dec_end         (dec_end),
      .dec_crc_err     (dec_crc_err),
      .dec_trunc       (dec_trunc),
      .packet_seq      (packet_seq),
      .place_done      (place_done),
      .place_payload   (place_payload),
      .write_valid     (write_valid[1]),
      .write_data      (write_data[1]),
      .verdict_replay  (verdict_replay),
      .result_valid    (result_valid[1]),
      .result_status   (result_status[1]),
      .result_stored   (result_stored[1]),
      .result_good     (result_good[1])
    );
  end

  if (STREAMS > 2) begin : g_lane2
    stream_lane #(
      .INDEX (2)
    ) u_lane2 (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .dec_start       (dec_start),
      .dec_stream      (dec_stream),
      .dec_length      (dec_length),
      .dec_hdr_err     (dec_hdr_err),
      .dec_pixel_valid (dec_pixel_valid),
      .dec_pixel       (dec_pixel),
      .dec_end         (dec_end),
      .dec_crc_err     (dec_crc_err),
      .dec_trunc       (dec_trunc),
      .packet_seq      (packet_seq),
      .place_done      (place_done),
      .place_payload   (place_payload),
      .write_valid     (write_valid[2]),
      .write_data      (write_data[2]),
      .verdict_replay  (verdict_replay),
      .result_valid    (result_valid[2]),
      .result_status   (result_status[2]),
      .result_stored   (result_stored[2]),
      .result_good     (result_good[2])
    );
  end

  if (STREAMS > 3) begin : g_lane3
    stream_lane #(
      .INDEX (3)
    ) u_lane3 (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .dec_start       (dec_start),
      .dec_stream      (dec_stream),
      .dec_length      (dec_length),
      .dec_hdr_err     (dec_hdr_err),
      .dec_pixel_valid (dec_pixel_valid),
      .dec_pixel       (dec_pixel),
      .dec_end         (dec_end),
      .dec_crc_err     (dec_crc_err),
      .dec_trunc       (dec_trunc),
      .packet_seq      (packet_seq),
      .place_done      (place_done),
      .place_payload   (place_payload),
      .write_valid     (write_valid[3]),
      .write_data      (write_data[3]),
      .verdict_replay  (verdict_replay),
      .result_valid    (result_valid[3]),
      .result_status   (result_status[3]),
      .result_stored   (result_stored[3]),
      .result_good     (result_good[3])
    );
  end

  // Control lane
  control_lane u_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dec_start       (dec_start),
    .dec_stream      (dec_stream),
    .dec_length      (dec_length),
    .dec_hdr_err     (dec_hdr_err),
    .dec_pixel_valid (dec_pixel_valid),
    .dec_pixel       (dec_pixel),
    .dec_end         (dec_end),
    .dec_crc_err     (dec_crc_err),
    .dec_trunc       (dec_trunc),
    .place_done      (place_done),
    .place_payload   (place_payload),
    .write_valid     (write_valid[STREAMS]),
    .write_data      (write_data[STREAMS]),
    .result_valid    (result_valid[STREAMS]),
    .result_status   (result_status[STREAMS]),
    .result_stored   (result_stored[STREAMS])
  );

  // Keep control packets out of the replay filter
  assign result_good[STREAMS] = 1'b0;

  // Line bank pool
  logic        desc_write;
  logic [1:0]  desc_write_bank;
  logic [8:0]  desc_write_addr;
  logic [63:0] desc_write_data;
  logic        packet_push;
  logic        reserve;
  logic        queue_space;
  logic        write_holding;
  logic        readback_release;
  logic [1:0]  readback_release_bank;
  logic        handover_valid;
  logic        handover_payload;
  logic [1:0]  handover_bank;
  logic [8:0]  handover_slot;
  logic [8:0]  handover_end;
  logic        discard_valid;
  logic [1:0]  discard_bank;
  logic [8:0]  command_slot;
  logic        sent_valid;
  logic [1:0]  sent_bank;
  logic        named_valid;
  logic [1:0]  named_bank;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [8:0]  read_addr;
  logic [63:0] read_data;
  logic        readback_request;
  logic [1:0]  readback_bank;
  logic [8:0]  readback_addr;
  logic        readback_grant;
  logic        readback_valid;
  logic [63:0] readback_data;
  logic        force_hold;
  logic        pool_hold;
  logic        pool_busy;

  bank_pool #(
    .STREAMS (STREAMS)
  ) u_pool (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .dec_start             (dec_start),
    .dec_hdr_err           (dec_hdr_err),
    .dec_length            (dec_length),
    .dec_end               (dec_end),
    .queue_space           (queue_space),
    .reserve               (reserve),
    .place_done            (place_done),
    .place_valid           (place_valid),
    .place_payload         (place_payload),
    .place_large           (place_large),
    .place_bank            (place_bank),
    .place_slot            (place_slot),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .desc_write            (desc_write),
    .desc_write_bank       (desc_write_bank),
    .desc_write_addr       (desc_write_addr),
    .desc_write_data       (desc_write_data),
    .packet_push           (packet_push),
    .readback_release      (readback_release),
    .readback_release_bank (readback_release_bank),
    .handover_valid        (handover_valid),
    .handover_payload      (handover_payload),
    .handover_bank         (handover_bank),
    .handover_slot         (handover_slot),
    .handover_end          (handover_end),
    .discard_valid         (discard_valid),
    .discard_bank          (discard_bank),
    .command_slot          (command_slot),
    .sent_valid            (sent_valid),
    .sent_bank             (sent_bank),
    .named_valid           (named_valid),
    .named_bank            (named_bank),
    .read_valid            (read_valid),
    .read_bank             (read_bank),
    .read_addr             (read_addr),
    .read_data             (read_data),
    .readback_request      (readback_request),
    .readback_bank         (readback_bank),
    .readback_addr         (readback_addr),
    .readback_grant        (readback_grant),
    .readback_valid        (readback_valid),
    .readback_data         (readback_data),
    .force_hold            (force_hold),
    .write_holding         (write_holding),
    .hold                  (pool_hold),
    .busy                  (pool_busy)
  );

  // Descriptors and drain
  logic       log_valid;
  logic [2:0] log_stream;
  logic [7:0] log_status;

  link_drain #(
    .STREAMS (STREAMS)
  ) u_drain (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .dec_start             (dec_start),
    .dec_stream            (dec_stream),
    .dec_seq               (dec_seq),
    .dec_length            (dec_length),
    .dec_time              (dec_time),
    .dec_hdr_err           (dec_hdr_err),
    .dec_end               (dec_end),
    .dec_trunc             (dec_trunc),
    .dec_open              (dec_open),
    .dec_open_stream       (dec_open_stream),
    .dec_open_time         (dec_open_time),
    .dec_busy              (dec_busy),
    .lane_result_valid     (result_valid),
    .lane_result_status    (result_status),
    .lane_result_stored    (result_stored),
    .lane_result_good      (result_good),
    .packet_crc            (packet_crc),
    .packet_seq            (packet_seq),
    .commit                (commit),
    .filter_busy           (filter_busy),
    .reserve               (reserve),
    .queue_space           (queue_space),
    .place_done            (place_done),
    .place_valid           (place_valid),
    .place_payload         (place_payload),
    .place_large           (place_large),
    .place_bank            (place_bank),
    .place_slot            (place_slot),
    .desc_write            (desc_write),
    .desc_write_bank       (desc_write_bank),
    .desc_write_addr       (desc_write_addr),
    .desc_write_data       (desc_write_data),
    .packet_push           (packet_push),
    .readback_release      (readback_release),
    .readback_release_bank (readback_release_bank),
    .handover_valid        (handover_valid),
    .handover_payload      (handover_payload),
    .handover_bank         (handover_bank),
    .handover_slot         (handover_slot),
    .handover_end          (handover_end),
    .discard_valid         (discard_valid),
    .discard_bank          (discard_bank),
    .command_slot          (command_slot),
    .sent_valid            (sent_valid),
    .sent_bank             (sent_bank),
    .named_valid           (named_valid),
    .named_bank            (named_bank),
    .read_valid            (read_valid),
    .read_bank             (read_bank),
    .read_addr             (read_addr),
    .read_data             (read_data),
    .readback_request      (readback_request),
    .readback_bank         (readback_bank),
    .readback_addr         (readback_addr),
    .readback_grant        (readback_grant),
    .readback_valid        (readback_valid),
    .readback_data         (readback_data),
    .force_hold            (force_hold),
    .write_holding         (write_holding),
    .pool_hold             (pool_hold),
    .pool_busy             (pool_busy),
    .log_valid             (log_valid),
    .log_stream            (log_stream),
    .log_status            (log_status),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .drain_cmd_valid       (drain_cmd_valid),
    .drain_cmd_discard     (drain_cmd_discard),
    .drain_cmd_bank        (drain_cmd_bank),
    .drain_cmd_addr        (drain_cmd_addr),
    .drain_hold            (drain_hold),
    .drain_credit          (drain_credit),
    .drain_credit_last     (drain_credit_last),
    .drain_valid           (drain_valid),
    .drain_first           (drain_first),
    .drain_last            (drain_last),
    .drain_data            (drain_data),
    .order_valid           (order_valid),
    .order_stream          (order_stream),
    .order_time            (order_time),
    .gate_busy             (gate_busy)
  );

  // Registers and counters
  link_status #(
    .STREAMS (STREAMS)
  ) u_status (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_capture_enable (capture_enable),
    .cfg_timeout        (timeout),
    .dec_start          (dec_start),
    .dec_hdr_err        (dec_hdr_err),
    .dec_dropped        (dec_dropped),
    .log_valid          (log_valid),
    .log_stream         (log_stream),
    .log_status         (log_status)
  );

endmodule
