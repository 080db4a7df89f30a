// Line bank probe

// Bound into the testbench like the clock probe, so that plf_tb never names
// a signal inside dut. It only reads. A late write is a word leaving the
// 5-cycle delay of a bank under drain. A read-back meets one when it waits on
// that bank in the cycle of a late payload word, with no descriptor word of
// the bank left in the delay, which is the cycle that release 2.2's pool
// granted. A discard meets a last credit when both reach the pool in one
// cycle for the same bank.
module plf_pool_probe (
  input  logic [3:0]       pool_clk,
  input  logic [3:0][3:0]  bank_late,
  input  logic [3:0][3:0]  bank_late_desc,
  input  logic [3:0]       readback_request,
  input  logic [3:0][1:0]  readback_bank,
  input  logic [3:0][3:0]  bank_readback,
  input  logic [3:0]       sent_valid,
  input  logic [3:0][1:0]  sent_bank,
  input  logic [3:0]       discard_valid,
  input  logic [3:0][1:0]  discard_bank,
  output logic [3:0][31:0] late_writes,
  output logic [3:0][31:0] readback_met,
  output logic [3:0][31:0] readback_granted,
  output logic [3:0][31:0] discard_met,
  output logic             bound
);

  assign bound = 1'b1;

  for (genvar link = 0; link < 4; link++) begin : g_link
    initial begin
      late_writes[link] = '0;
      readback_met[link] = '0;
      readback_granted[link] = '0;
      discard_met[link] = '0;
    end

    // Count late writes and the read-backs that meet one
    always @(posedge pool_clk[link]) begin
      if (bank_late[link] != '0)
        late_writes[link] <= late_writes[link] + 32'd1;
      if (readback_request[link] === 1'b1 && bank_late[link][readback_bank[link]] === 1'b1
          && bank_late_desc[link][readback_bank[link]] === 1'b0)
        readback_met[link] <= readback_met[link] + 32'd1;
      if ((bank_readback[link] & bank_late[link]) != '0)
        readback_granted[link] <= readback_granted[link] + 32'd1;
      if (sent_valid[link] === 1'b1 && discard_valid[link] === 1'b1 && sent_bank[link] === discard_bank[link])
        discard_met[link] <= discard_met[link] + 32'd1;
    end
  end

endmodule

bind plf_tb plf_pool_probe u_pool_probe (
  .pool_clk         ({dut.u_link3.u_pool.clk, dut.u_link2.u_pool.clk,
                      dut.u_link1.u_pool.clk, dut.u_link0.u_pool.clk}),
  .bank_late        ({dut.u_link3.u_pool.bank_late, dut.u_link2.u_pool.bank_late,
                      dut.u_link1.u_pool.bank_late, dut.u_link0.u_pool.bank_late}),
  .bank_late_desc   ({dut.u_link3.u_pool.bank_late_desc, dut.u_link2.u_pool.bank_late_desc,
                      dut.u_link1.u_pool.bank_late_desc, dut.u_link0.u_pool.bank_late_desc}),
  .readback_request ({dut.u_link3.u_pool.readback_request, dut.u_link2.u_pool.readback_request,
                      dut.u_link1.u_pool.readback_request, dut.u_link0.u_pool.readback_request}),
  .readback_bank    ({dut.u_link3.u_pool.readback_bank, dut.u_link2.u_pool.readback_bank,
                      dut.u_link1.u_pool.readback_bank, dut.u_link0.u_pool.readback_bank}),
  .bank_readback    ({dut.u_link3.u_pool.bank_readback, dut.u_link2.u_pool.bank_readback,
                      dut.u_link1.u_pool.bank_readback, dut.u_link0.u_pool.bank_readback}),
  .sent_valid       ({dut.u_link3.u_pool.sent_valid, dut.u_link2.u_pool.sent_valid,
                      dut.u_link1.u_pool.sent_valid, dut.u_link0.u_pool.sent_valid}),
  .sent_bank        ({dut.u_link3.u_pool.sent_bank, dut.u_link2.u_pool.sent_bank,
                      dut.u_link1.u_pool.sent_bank, dut.u_link0.u_pool.sent_bank}),
  .discard_valid    ({dut.u_link3.u_pool.discard_valid, dut.u_link2.u_pool.discard_valid,
                      dut.u_link1.u_pool.discard_valid, dut.u_link0.u_pool.discard_valid}),
  .discard_bank     ({dut.u_link3.u_pool.discard_bank, dut.u_link2.u_pool.discard_bank,
                      dut.u_link1.u_pool.discard_bank, dut.u_link0.u_pool.discard_bank}),
  .late_writes      (pool_late_writes),
  .readback_met     (pool_readback_met),
  .readback_granted (pool_readback_granted),
  .discard_met      (pool_discard_met),
  .bound            (pool_probe_on)
);
