// Top level for gate-level runs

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

  localparam int CONTROLS = 4;

  logic [63:0] rec_data;
  logic [31:0] reg_rdata;

  plf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_clk0   (lnk_clk[0]),
    .lnk_rst_n0 (lnk_rst_n[0]),
    .lnk0_data  (16'h0000),
    .lnk0_valid (1'b0),
    .lnk0_sop   (1'b0),
    .lnk0_eop   (1'b0),
    .lnk_clk1   (lnk_clk[1]),
    .lnk_rst_n1 (lnk_rst_n[1]),
    .lnk1_data  (16'h0000),
    .lnk1_valid (1'b0),
    .lnk1_sop   (1'b0),
    .lnk1_eop   (1'b0),
    .lnk_clk2   (lnk_clk[2]),
    .lnk_rst_n2 (lnk_rst_n[2]),
    .lnk2_data  (16'h0000),
    .lnk2_valid (1'b0),
    .lnk2_sop   (1'b0),
    .lnk2_eop   (1'b0),
    .lnk_clk3   (lnk_clk[3]),
    .lnk_rst_n3 (lnk_rst_n[3]),
    .lnk3_data  (16'h0000),
    .lnk3_valid (1'b0),
    .lnk3_sop   (1'b0),
    .lnk3_eop   (1'b0),
    .rec_data   (rec_data),
    .rec_valid  (control[0]),
    .rec_first  (control[1]),
    .rec_last   (control[2]),
    .rec_ready  (1'b0),
    .time_base  (time_base),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'h000),
    .reg_wdata  (32'h0000_0000),
    .reg_ack    (control[3]),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign control[15:CONTROLS] = '0;

  // Enables at the regional clock gates
`ifdef RTL
  assign gate_enable = dut.u_gates.gate_open;
`else
  assign gate_enable = {dut.\u_gates.u_gate4.u_cell .GATE,
                        dut.\u_gates.u_gate3.u_cell .GATE,
                        dut.\u_gates.u_gate2.u_cell .GATE,
                        dut.\u_gates.u_gate1.u_cell .GATE,
                        dut.\u_gates.u_gate0.u_cell .GATE};
`endif

  function automatic bit has_gates();
    return 1'b1;
  endfunction

  function automatic string control_name(int index);
    case (index)
      0: return "rec_valid";
      1: return "rec_first";
      2: return "rec_last";
      3: return "reg_ack";
      default: return "";
    endcase
  endfunction

  // Link clock of each control output, 0 for core_clk
  function automatic int control_clock(int index);
    return 0;
  endfunction

endmodule
