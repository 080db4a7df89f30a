// Counter 16 with bit 6 of its clearing load at 0, against the counters as written

module status_load_bit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        dec_start,
  input  logic        dec_hdr_err,
  input  logic        dec_dropped,
  input  logic        log_valid,
  input  logic [2:0]  log_stream,
  input  logic [7:0]  log_status
);

  logic [1:0]       cfg_ack;
  logic [1:0][15:0] cfg_rdata;
  logic [1:0]       cfg_capture_enable;
  logic [1:0][15:0] cfg_timeout;

  link_status u_written (
    .core_clk, .core_rst_n, .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .dec_start, .dec_hdr_err,
    .dec_dropped, .log_valid, .log_stream, .log_status,
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .cfg_capture_enable (cfg_capture_enable[0]),
    .cfg_timeout        (cfg_timeout[0])
  );

  link_status_mutant u_mutant (
    .core_clk, .core_rst_n, .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .dec_start, .dec_hdr_err,
    .dec_dropped, .log_valid, .log_stream, .log_status,
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .cfg_capture_enable (cfg_capture_enable[1]),
    .cfg_timeout        (cfg_timeout[1])
  );

  // Start both in reset
  logic started = 1'b0;

  always_ff @(posedge core_clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!core_rst_n);
    if (started) begin
      assert (cfg_ack[0] == cfg_ack[1]);
      assert (cfg_rdata[0] == cfg_rdata[1]);
      assert (cfg_capture_enable[0] == cfg_capture_enable[1]);
      assert (cfg_timeout[0] == cfg_timeout[1]);
    end
  end

endmodule
