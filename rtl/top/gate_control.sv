// Regional clock gates and resets

module gate_control (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [47:0]      time_base,
  output logic [3:0][47:0] time_link,
  input  logic             gating_enable,
  input  logic [7:0]       idle_cycles,
  input  logic [3:0]       gate_wake,
  input  logic [3:0]       gate_busy,
  input  logic [3:0]       link_demand,
  input  logic             top_demand,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             request_seen,
  output logic             write_seen,
  output logic [11:0]      addr_seen,
  output logic [15:0]      wdata_seen,
  output logic [4:0]       gate_open,
  output logic [3:0]       gate_keep,
  output logic [4:0]       region_clk,
  output logic [4:0]       region_rst_n,
  output logic [3:0][7:0]  gate_stamp,
  output logic [3:0]       gate_stamp_valid,
  input  logic [3:0]       gate_stamp_taken
);

  localparam int LINKS = 4;
  localparam int REGIONS = 5;
  localparam int TOP = 4;
  localparam logic [7:0] IDLE_MIN = 8'd4;
  localparam logic [7:0] IDLE_AFTER_RESET = 8'd15;

  logic              reset_sync_n;
  logic [47:0]       time_now;
  logic [LINKS-1:0]  busy_q;
  logic [LINKS-1:0]  taken_q;
  logic [REGIONS:0]  distributed_rst_n;
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  logic              control_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic [LINKS-1:0]  wake_sync;
  logic [LINKS-1:0]  wake_last;
  logic [LINKS-1:0]  wake_rise;
  logic [REGIONS-1:0][7:0] idle_count;
  logic [REGIONS-1:0] idle_left;
  logic [REGIONS-1:0] demand;
  logic [REGIONS-1:0] open_next;
  logic [LINKS-1:0][3:0] open_history;
  logic [LINKS-1:0]  stopped_recently;
  logic [LINKS-1:0]  stamp_taken;
  logic [7:0]        idle_reload;

  // Synchronize the core reset once
  sync_reset u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (reset_sync_n)
  );

  // Distribute it through one stage per region and one for this unit
  // Each stage is a synchronizer of one stage, so that the scan bypass reaches
  // every region. The block keeps the name reset_stage_n, which the scan
  // keep-out list of the layout flow matches.
  for (genvar region = 0; region <= REGIONS; region++) begin : reset_stage_n
    sync_reset #(
      .STAGES (1)
    ) u_stage (
      .clk       (core_clk),
      .rst_n     (reset_sync_n),
      .scan_en   (scan_en),
      .rst_n_out (distributed_rst_n[region])
    );
  end

  assign region_rst_n = distributed_rst_n[REGIONS-1:0];
  assign control_rst_n = distributed_rst_n[REGIONS];

  // Register the time base at the pins and again beside each partition
  // Both stages run on the ungated branch, so a partition's input register is
  // current from its first edge after a restart.
  always_ff @(posedge core_clk) begin
    time_now <= time_base;
    for (int link = 0; link < LINKS; link++) begin
      time_link[link] <= time_now;
    end
  end

  // Register the partitions' gate outputs beside their pins
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      busy_q <= '0;
      taken_q <= '0;
    end else begin
      busy_q <= gate_busy;
      taken_q <= gate_stamp_taken;
    end
  end

  // Register the request pin on the ungated branch
  // The top's gate may be closed when reg_req rises, so the port register runs
  // on the ungated clock to keep the access latency independent of gating.
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // Register the address, data and direction pins beside the port
  // They are stable two cycles before reg_req rises, so these registers hold
  // them from the edge before the one that registers the request. The
  // register block reads them, never the pins, so no path runs from the pins
  // across the strip to the partitions' copies.
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      write_seen <= 1'b0;
      addr_seen <= '0;
      wdata_seen <= '0;
    end else begin
      write_seen <= reg_write;
      addr_seen <= reg_addr;
      wdata_seen <= reg_wdata;
    end
  end

  // Synchronize the wake flags
  sync_cell #(
    .STAGES (2),
    .WIDTH  (LINKS)
  ) u_wake_sync (
    .clk   (core_clk),
    .rst_n (control_rst_n),
    .d     (gate_wake),
    .q     (wake_sync)
  );

  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      wake_last <= '0;
    end else begin
      wake_last <= wake_sync;
    end
  end

  assign wake_rise = wake_sync & ~wake_last;

  // Collect the reasons to open each gate
  assign idle_reload = ((idle_cycles < IDLE_MIN) ? IDLE_MIN : idle_cycles) - 8'd1;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      demand[link] = wake_sync[link]
                   | busy_q[link]
                   | link_demand[link]
                   | gate_stamp_valid[link]
                   | ~region_rst_n[link]
                   | ~gating_enable;
      open_next[link] = demand[link] | idle_left[link];
    end
    demand[TOP] = (|open_next[LINKS-1:0])
                | top_demand
                | reg_req
                | ~region_rst_n[TOP]
                | ~gating_enable;
    open_next[TOP] = demand[TOP] | idle_left[TOP];
  end

  // Count idle cycles and register the enables
  // The count starts as if the reset had been a demand, so the gates stay open
  // for the reset value of IDLE after the regions leave reset. idle_left
  // holds whether the count is above zero, so the enables and the formatter's
  // take need no compare of the count. A reload is never below 3.
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      gate_open <= '1;
      idle_count <= {REGIONS{IDLE_AFTER_RESET}};
      idle_left <= '1;
    end else begin
      gate_open <= open_next;
      for (int region = 0; region < REGIONS; region++) begin
        if (demand[region]) begin
          idle_count[region] <= idle_reload;
          idle_left[region] <= 1'b1;
        end else if (idle_left[region]) begin
          idle_count[region] <= idle_count[region] - 8'd1;
          idle_left[region] <= (idle_count[region] != 8'd1);
        end
      end
    end
  end

  // Keep the last four enables of each partition gate
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      open_history <= '1;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        open_history[link] <= {open_history[link][2:0], gate_open[link]};
      end
    end
  end

  // Tell the formatter which partition gates stay open through the next edge
  // without a new demand, from registers alone.
  assign gate_keep = idle_left[LINKS-1:0];

  assign stopped_recently = ~{&open_history[3], &open_history[2], &open_history[1], &open_history[0]};

  // Accept a taken pulse only if the partition was clocked when it launched it
  // The pulse passed the boundary register, so the enable of two cycles
  // before tells whether the partition's register moved at that edge.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      stamp_taken[link] = taken_q[link] & open_history[link][1];
    end
  end

  // Capture the time of the edge at which the wake flag rose
  // Only bits 7 to 0 cross, and they read 0 while no stamp is offered. A held
  // stamp is never replaced.
  always_ff @(posedge core_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      gate_stamp_valid <= '0;
      gate_stamp <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (wake_rise[link] && stopped_recently[link] && !gate_stamp_valid[link]) begin
          gate_stamp_valid[link] <= 1'b1;
          gate_stamp[link] <= time_now[7:0];
        end else if (stamp_taken[link]) begin
          gate_stamp_valid[link] <= 1'b0;
          gate_stamp[link] <= '0;
        end
      end
    end
  end

  // Gate the region clocks
  clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (gate_open[0]),
    .test_enable (scan_en),
    .gclk        (region_clk[0])
  );

  clock_gate u_gate1 (
    .clk         (core_clk),
    .enable      (gate_open[1]),
    .test_enable (scan_en),
    .gclk        (region_clk[1])
  );

  clock_gate u_gate2 (
    .clk         (core_clk),
    .enable      (gate_open[2]),
    .test_enable (scan_en),
    .gclk        (region_clk[2])
  );

  clock_gate u_gate3 (
    .clk         (core_clk),
    .enable      (gate_open[3]),
    .test_enable (scan_en),
    .gclk        (region_clk[3])
  );

  clock_gate u_gate4 (
    .clk         (core_clk),
    .enable      (gate_open[TOP]),
    .test_enable (scan_en),
    .gclk        (region_clk[TOP])
  );

  // Check the idle flags against their counts
  for (genvar region = 0; region < REGIONS; region++) begin : g_idle_check
    assert property (@(posedge core_clk) disable iff (!control_rst_n)
      idle_left[region] == (idle_count[region] != 8'd0))
      else $error("idle flag of gate %0d differs from its count", region);
  end

  // Check that a rising wake flag opens its gate at the next edge
  for (genvar link = 0; link < LINKS; link++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!control_rst_n)
      wake_rise[link] |-> open_next[link])
      else $error("gate %0d stays closed after its wake flag rose", link);

    assert property (@(posedge core_clk) disable iff (!control_rst_n)
      gate_open[link] |-> gate_open[TOP])
      else $error("partition gate %0d open while the top gate is closed", link);
  end

endmodule
