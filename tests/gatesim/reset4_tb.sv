// Reset from an unknown state

`timescale 1ns/10ps

module reset4_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1000;
  localparam int CONTROLS = 16;

  // Link clocks at 10 ns with phases apart from core_clk and each other
  localparam real LINK_START_NS [4] = '{1.3, 3.1, 5.7, 7.9};

  logic        core_clk;
  logic [3:0]  lnk_clk;
  logic        core_rst_n;
  logic [3:0]  lnk_rst_n;
  logic [47:0] time_base;
  logic [20:0] scan_out;
  logic [15:0] control;
  logic [4:0]  gate_enable;

  level_harness harness (
    .core_clk    (core_clk),
    .lnk_clk     (lnk_clk),
    .core_rst_n  (core_rst_n),
    .lnk_rst_n   (lnk_rst_n),
    .time_base   (time_base),
    .scan_en     (1'b0),
    .scan_in     (21'h000000),
    .scan_out    (scan_out),
    .control     (control),
    .gate_enable (gate_enable)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    #2;
    forever begin
      core_clk = 1'b1;
      #4;
      core_clk = 1'b0;
      #4;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_link_clock
    initial begin
      lnk_clk[link] = 1'b0;
      #(LINK_START_NS[link]);
      forever begin
        lnk_clk[link] = 1'b1;
        #5;
        lnk_clk[link] = 1'b0;
        #5;
      end
    end
  end

  always @(posedge core_clk) begin
    time_base <= time_base + 48'd1;
  end

  // Release each reset after its minimum length
  int core_edges = 0;
  int link_edges [4] = '{0, 0, 0, 0};
  bit core_released = 1'b0;
  bit link_released [4] = '{0, 0, 0, 0};

  initial begin
    core_rst_n = 1'b0;
    lnk_rst_n = 4'h0;
    time_base = 48'd0;
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(negedge core_clk) begin
    if (!core_released && core_edges >= CORE_RESET_CYCLES) begin
      core_rst_n = 1'b1;
      core_released = 1'b1;
      $display("reset: core_rst_n released at %0.1f ns after %0d core_clk edges", $realtime, core_edges);
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_link_reset
    always @(posedge lnk_clk[link]) begin
      link_edges[link]++;
    end

    always @(negedge lnk_clk[link]) begin
      if (!link_released[link] && link_edges[link] >= LINK_RESET_CYCLES) begin
        lnk_rst_n[link] = 1'b1;
        link_released[link] = 1'b1;
        $display("reset: lnk_rst_n%0d released at %0.1f ns after %0d lnk_clk%0d edges",
                 link, $realtime, link_edges[link], link);
      end
    end
  end

  // Check every control output once a cycle of its own clock
  int      unknown_count [CONTROLS];
  realtime first_unknown_ns [CONTROLS];
  int      samples = 0;
  int      gate_faults = 0;

  function automatic void sample(int clock, string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      if (harness.control_name(index) == "" || harness.control_clock(index) != clock)
        continue;
      if ($isunknown(control[index])) begin
        if (unknown_count[index] == 0) begin
          first_unknown_ns[index] = $realtime;
          $display("reset: %s is %b at %0.1f ns, %s", harness.control_name(index), control[index],
                   $realtime, phase);
        end
        unknown_count[index]++;
      end
      samples++;
    end
  endfunction

  // Sampling starts at the minimum reset length, when the release is allowed
  always @(negedge core_clk) begin
    if (core_edges >= CORE_RESET_CYCLES)
      sample(0, core_edges == CORE_RESET_CYCLES ? "at the release of core_rst_n" : "after reset");
  end

  always @(negedge lnk_clk[0]) begin
    if (link_edges[0] >= LINK_RESET_CYCLES && core_edges >= CORE_RESET_CYCLES)
      sample(1, "after reset");
  end

  // Check that no partition gate is enabled while the top gate is not
  // An RTL flop takes its asynchronous reset at an edge of the reset, so from
  // a random start with the reset low from time zero it keeps its start value
  // up to the first clock edge. The RTL is therefore checked from the second
  // edge, and the netlists, whose cells reset on the level, from the first.
`ifdef RTL
  localparam int FIRST_GATE_EDGE = 2;
`else
  localparam int FIRST_GATE_EDGE = 1;
`endif
  int gate_edges = 0;

  always @(posedge core_clk) begin
    gate_edges++;
    if (harness.has_gates() && gate_edges >= FIRST_GATE_EDGE) begin
      for (int link = 0; link < 4; link++) begin
        if (gate_enable[link] !== 1'b0 && gate_enable[4] !== 1'b1) begin
          if (gate_faults == 0)
            $display("reset: gate %0d enable %b while the top gate enable is %b at %0.1f ns",
                     link, gate_enable[link], gate_enable[4], $realtime);
          gate_faults++;
        end
      end
    end
  end

  // Note what asynchronous assertion settles before any clock edge
  initial begin
    #1;
    for (int index = 0; index < CONTROLS; index++) begin
      if (harness.control_name(index) != "" && $isunknown(control[index]))
        $display("reset: note: %s is %b at %0.1f ns with the resets asserted and no clock edge yet",
                 harness.control_name(index), control[index], $realtime);
    end
  end

  initial begin
    automatic int failed = 0;
    wait (core_released);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 200 == 199)
        $display("reset: %0d of %0d core cycles after the release", cycle + 1, RUN_CYCLES);
    end
    @(negedge core_clk);
    for (int index = 0; index < CONTROLS; index++) begin
      if (harness.control_name(index) == "")
        continue;
      if (unknown_count[index] > 0) begin
        failed++;
        $error("reset: %s unknown in %0d cycles, first at %0.1f ns", harness.control_name(index),
               unknown_count[index], first_unknown_ns[index]);
      end else begin
        $display("reset: %s known in every cycle, now %b", harness.control_name(index), control[index]);
      end
    end
    if (harness.has_gates())
      $display("reset: gate enables now %b, top gate first", gate_enable);
    if (gate_faults > 0) begin
      failed++;
      $error("reset: a partition gate enabled while the top gate was not, %0d times", gate_faults);
    end
    if (failed == 0)
      $display("RESET PASS: no control output unknown in %0d samples over %0d core cycles", samples, RUN_CYCLES);
    else
      $display("RESET FAIL: %0d checks failed after reset", failed);
    $finish;
  end

endmodule
