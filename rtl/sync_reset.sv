// Reset synchronizer

module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Assertions downstream use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  output logic rst_n_out
  // verilator lint_on SYNCASYNCNET
);

  // Start the simulation model in reset
  // A flip-flop model clears only on an edge of its reset, so a simulation
  // that holds rst_n low from time zero would otherwise leave every region
  // running until the first clock edge. Hardware clears the stages at once on
  // the low input, so the start value builds nothing.
  // verilator lint_off PROCASSINIT
  logic [STAGES-1:0] stage = '0;
  // verilator lint_on PROCASSINIT

  // Assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  // Pass the reset pin straight through in scan shift
  // The stages sit outside the scan chains, so without this bypass no reset
  // pin behind them could be controlled from a port. The stages clock in ones
  // during the shift, so the switch back at capture makes no pulse.
  assign rst_n_out = scan_en ? rst_n : stage[STAGES-1];

endmodule
