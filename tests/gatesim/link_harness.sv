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

  localparam int CONTROLS = 10;

  logic [63:0] desc_data;
  logic [63:0] drain_data;
  logic [2:0]  order_stream;
  logic [47:0] order_time;
  logic [15:0] cfg_rdata;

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
    .desc_data         (desc_data),
    .desc_ready        (1'b0),
    .drain_cmd_valid   (1'b0),
    .drain_cmd_discard (1'b0),
    .drain_cmd_bank    (2'd0),
    .drain_cmd_addr    (9'd0),
    .drain_hold        (control[4]),
    .drain_credit      (1'b0),
    .drain_credit_last (1'b0),
    .drain_valid       (control[1]),
    .drain_first       (control[2]),
    .drain_last        (control[3]),
    .drain_data        (drain_data),
    .order_valid       (control[5]),
    .order_stream      (order_stream),
    .order_time        (order_time),
    .cfg_req           (1'b0),
    .cfg_write         (1'b0),
    .cfg_addr          (8'h00),
    .cfg_wdata         (16'h0000),
    .cfg_ack           (control[6]),
    .cfg_rdata         (cfg_rdata),
    .gate_busy         (control[7]),
    .gate_wake         (control[8]),
    .gate_stamp        (8'd0),
    .gate_stamp_valid  (1'b0),
    .gate_stamp_taken  (control[9]),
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
      5: return "order_valid";
      6: return "cfg_ack";
      7: return "gate_busy";
      8: return "gate_wake";
      9: return "gate_stamp_taken";
      default: return "";
    endcase
  endfunction

  // Link clock of each control output, 0 for core_clk
  function automatic int control_clock(int index);
    return index == 8 ? 1 : 0;
  endfunction

endmodule
