// Regional clock probe

// Bound into the testbench so that plf_tb itself never names a signal inside
// dut. It hands the five gated region clocks to the bench's edge counters.
module plf_clock_probe (
  input  logic [4:0] region_clk,
  output logic [4:0] region_clk_seen,
  output logic       bound
);

  assign region_clk_seen = region_clk;
  assign bound = 1'b1;

endmodule

bind plf_tb plf_clock_probe u_clock_probe (
  .region_clk      (dut.region_clk),
  .region_clk_seen (region_clk_probe),
  .bound           (region_probe_on)
);
