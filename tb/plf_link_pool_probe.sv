// Line bank probe

// Bound into the partition testbench so that plf_link_tb itself never names a
// signal inside dut. It shows a descriptor read-back that waits for its bank
// in a cycle in which a late payload word writes that bank.
module plf_link_pool_probe (
  input  logic       readback_request,
  input  logic [1:0] readback_bank,
  input  logic [8:0] readback_addr,
  input  logic [3:0] bank_late,
  input  logic       late_desc,
  output logic       readback_late,
  output logic [1:0] readback_late_bank,
  output logic [8:0] readback_late_addr,
  output logic       bound
);

  assign readback_late = readback_request && bank_late[readback_bank] && !late_desc;
  assign readback_late_bank = readback_bank;
  assign readback_late_addr = readback_addr;
  assign bound = 1'b1;

endmodule

bind plf_link_tb plf_link_pool_probe u_pool_probe (
  .readback_request   (dut.u_pool.readback_request),
  .readback_bank      (dut.u_pool.readback_bank),
  .readback_addr      (dut.u_pool.readback_addr),
  .bank_late          (4'(dut.u_pool.bank_late)),
  .late_desc          (dut.u_pool.late_desc[4]),
  .readback_late      (probe_readback_late),
  .readback_late_bank (probe_readback_bank),
  .readback_late_addr (probe_readback_addr),
  .bound              (pool_probe_on)
);
