// Reset synchronizer

module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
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
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
