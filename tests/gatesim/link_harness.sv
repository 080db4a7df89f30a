// Partition for gate-level runs

module level_harness (
  input  logic        core_clk,
  input  logic [3:0]  lnk_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  lnk_rst_n,
  input  logic [47:0] time_base,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  output logic [15:0] control,
  output logic [4:0]  gate_enable
);

  localparam int CONTROLS = 11;

  logic [2:0]  desc_stream;
  logic [15:0] desc_seq;
  logic [47:0] desc_time;
  logic [11:0] desc_length;
  logic [7:0]  desc_status;
  logic [31:0] desc_crc;
  logic [2:0]  desc_bank;
  logic [8:0]  desc_addr;
  logic [63:0] drain_data;
  logic [2:0]  order_stream;
  logic [47:0] order_time;
  logic [31:0] cfg_rdata;

  plf_link dut (
    .lnk_clk           (lnk_clk[0]),
    .lnk_rst_n         (lnk_rst_n[0]),
    .lnk_data          (16'h0000),
    .lnk_valid         (1'b0),
    .lnk_sop           (1'b0),
    .lnk_eop           (1'b0),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .time_base         (time_base),
    .desc_valid        (control[0]),
    .desc_ready        (1'b0),
    .desc_stream       (desc_stream),
    .desc_seq          (desc_seq),
    .desc_time         (desc_time),
    .desc_length       (desc_length),
    .desc_status       (desc_status),
    .desc_crc          (desc_crc),
    .desc_bank         (desc_bank),
    .desc_addr         (desc_addr),
    .drain_cmd_valid   (1'b0),
    .drain_cmd_ready   (control[5]),
    .drain_cmd_discard (1'b0),
    .drain_cmd_bank    (3'd0),
    .drain_cmd_addr    (9'd0),
    .drain_cmd_words   (10'd0),
    .drain_hold        (control[4]),
    .drain_credit      (1'b0),
    .drain_valid       (control[1]),
    .drain_first       (control[2]),
    .drain_last        (control[3]),
    .drain_data        (drain_data),
    .order_valid       (control[6]),
    .order_stream      (order_stream),
    .order_time        (order_time),
    .cfg_req           (1'b0),
    .cfg_write         (1'b0),
    .cfg_addr          (8'h00),
    .cfg_wdata         (32'h0000_0000),
    .cfg_ack           (control[7]),
    .cfg_rdata         (cfg_rdata),
    .gate_busy         (control[8]),
    .gate_wake         (control[9]),
    .gate_stamp        (48'd0),
    .gate_stamp_valid  (1'b0),
    .gate_stamp_taken  (control[10]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  assign scan_out[20:4] = '0;
  assign gate_enable = '1;
  assign control[15:CONTROLS] = '0;

  function automatic bit has_gates();
    return 1'b0;
  endfunction

  function automatic string control_name(int index);
    case (index)
      0: return "desc_valid";
      1: return "drain_valid";
      2: return "drain_first";
      3: return "drain_last";
      4: return "drain_hold";
      5: return "drain_cmd_ready";
      6: return "order_valid";
      7: return "cfg_ack";
      8: return "gate_busy";
      9: return "gate_wake";
      10: return "gate_stamp_taken";
      default: return "";
    endcase
  endfunction

  // Link clock of each control output, 0 for core_clk
  function automatic int control_clock(int index);
    return index == 9 ? 1 : 0;
  endfunction

endmodule
