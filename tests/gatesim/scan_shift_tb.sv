// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 64;
  localparam int WARMUP = 16;
  localparam int PATTERN = LONGEST + MARGIN;
  localparam int CYCLES = LONGEST + PATTERN;

  // Every clock pin carries the same 25 MHz scan clock
  logic        scan_clk;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic [15:0] control;
  logic [4:0]  gate_enable;

  level_harness harness (
    .core_clk    (scan_clk),
    .lnk_clk     ({4{scan_clk}}),
    .core_rst_n  (1'b1),
    .lnk_rst_n   (4'hf),
    .time_base   (48'd0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .control     (control),
    .gate_enable (gate_enable)
  );

  initial begin
    scan_clk = 1'b0;
    forever #20 scan_clk = ~scan_clk;
  end

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   failures;

  function automatic int out_bit(int chain);
    return CHAIN_OUT[chain] < 0 ? CHAIN_IN[chain] : CHAIN_OUT[chain];
  endfunction

  // Latency at which every later bit matches, or -1
  function automatic int latency(int chain);
    for (int delay = 1; delay <= CYCLES - MARGIN; delay++) begin
      automatic bit match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ CHAIN_INVERTED[chain]);
      end
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    scan_in = '0;
    failures = 0;
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles at 40 ns",
             CHAINS, LONGEST, CYCLES);

    // Let the reset synchronizers settle with scan_en high
    repeat (WARMUP) @(negedge scan_clk);

    // Shift a random pattern through all chains at once
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[out_bit(chain)];
        sent[chain][cycle] = 1'($urandom());
        scan_in[CHAIN_IN[chain]] = sent[chain][cycle];
      end
      if (cycle % 500 == 499)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Compare each chain at its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int expected = CHAIN_LENGTH[chain];
      automatic int measured = latency(chain);
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      if (expected > 0) begin
        for (int cycle = expected; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - expected] ^ CHAIN_INVERTED[chain])) begin
            wrong++;
            if (first_wrong < 0)
              first_wrong = cycle;
          end
        end
      end
      if (expected > 0 && measured == expected && wrong == 0) begin
        $display("scan: chain %2d  scan_in[%0d] -> scan_out[%0d]  %4d flops expected  %4d measured  %4d bits checked  ok",
                 chain, CHAIN_IN[chain], out_bit(chain), expected, measured, CYCLES - expected);
      end else begin
        failures++;
        if (expected <= 0)
          $error("scan: chain %2d  scan_in[%0d] is broken in the netlist, %0s", chain, CHAIN_IN[chain],
                 measured < 0 ? "and no shifted bit reaches a scan output" :
                                $sformatf("and scan_out[%0d] follows at %0d cycles", out_bit(chain), measured));
        else if (first_wrong < 0)
          $error("scan: chain %2d  scan_in[%0d] -> scan_out[%0d]  %0d flops expected, %0d measured",
                 chain, CHAIN_IN[chain], out_bit(chain), expected, measured);
        else
          $error("scan: chain %2d  scan_in[%0d] -> scan_out[%0d]  %0d flops expected, %0s, %0d of %0d bits wrong, the first %b for %b at cycle %0d",
                 chain, CHAIN_IN[chain], out_bit(chain), expected,
                 measured < 0 ? "no length fits" : $sformatf("%0d measured", measured),
                 wrong, CYCLES - expected, seen[chain][first_wrong],
                 sent[chain][first_wrong - expected] ^ CHAIN_INVERTED[chain], first_wrong);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
