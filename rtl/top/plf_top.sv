// SANICLE-PLF top level

module plf_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lnk_clk0,
  input  logic        lnk_rst_n0,
  input  logic [15:0] lnk0_data,
  input  logic        lnk0_valid,
  input  logic        lnk0_sop,
  input  logic        lnk0_eop,
  input  logic        lnk_clk1,
  input  logic        lnk_rst_n1,
  input  logic [15:0] lnk1_data,
  input  logic        lnk1_valid,
  input  logic        lnk1_sop,
  input  logic        lnk1_eop,
  input  logic        lnk_clk2,
  input  logic        lnk_rst_n2,
  input  logic [15:0] lnk2_data,
  input  logic        lnk2_valid,
  input  logic        lnk2_sop,
  input  logic        lnk2_eop,
  input  logic        lnk_clk3,
  input  logic        lnk_rst_n3,
  input  logic [15:0] lnk3_data,
  input  logic        lnk3_valid,
  input  logic        lnk3_sop,
  input  logic        lnk3_eop,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_first,
  output logic        rec_last,
  input  logic        rec_ready,
  input  logic [47:0] time_base,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Every register holds 16 bits or fewer
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  // The top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0] scan_out
);

  localparam int LINKS = 4;
  localparam int TOP = 4;

  // Size the skid buffer to the restart after an SRAM read-back
  // The formatter resumes three cycles after the last read and its first word
  // reaches rec_valid ten cycles later, one more than before for the register
  // that takes the drain data at the partition's pins, so 13 words keep the
  // output busy.
  localparam int SKID_DEPTH = 13;
  localparam int CAPACITY = SKID_DEPTH + 512 - 2;

  // Clocks, resets and gating
  logic [4:0]        region_clk;
  logic [4:0]        region_rst_n;
  logic [4:0]        gate_open;
  logic [3:0]        gate_keep;
  logic [3:0][47:0]  time_link;
  logic [3:0]        link_demand;
  logic              top_demand;
  logic              request_seen;
  logic              write_seen;
  logic [11:0]       addr_seen;
  logic [15:0]       wdata_seen;
  logic              gating_enable;
  logic [7:0]        idle_cycles;
  logic [3:0]        gate_busy;
  logic [3:0]        gate_wake;
  logic [3:0][7:0]   gate_stamp;
  logic [3:0]        gate_stamp_valid;
  logic [3:0]        gate_stamp_taken;

  // Partition boundary
  logic [3:0]        desc_valid;
  logic [3:0][63:0]  desc_data;
  logic [3:0]        desc_ready;
  logic [3:0]        landing_busy;
  logic [3:0]        order_valid;
  logic [3:0][2:0]   order_stream;
  logic [3:0][47:0]  order_time;
  logic [3:0]        drain_cmd_valid;
  logic [3:0]        drain_cmd_discard;
  logic [3:0][1:0]   drain_cmd_bank;
  logic [3:0][8:0]   drain_cmd_addr;
  logic [3:0]        drain_hold;
  logic [3:0]        drain_credit;
  logic [3:0]        drain_credit_last;
  logic [3:0]        drain_valid;
  logic [3:0]        drain_first;
  logic [3:0]        drain_last;
  logic [3:0][63:0]  drain_data;
  logic [3:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][7:0]   cfg_addr;
  logic [3:0][15:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][15:0]  cfg_rdata;
  logic [3:0][3:0]   link_scan_out;

  // Window to formatter
  logic              leave_valid;
  logic [3:0]        leave_index;
  logic [1:0]        leave_link;
  logic              leave_send;
  logic [1:0]        leave_bank;
  logic [8:0]        leave_addr;
  logic [9:0]        leave_words;
  logic              leave_take;
  logic [3:0]        read_index;
  logic              read_word;
  logic [63:0]       read_data;
  logic              release_valid;
  logic [3:0]        release_index;
  logic              discard_valid;
  logic [1:0]        discard_link;
  logic [1:0]        discard_bank;
  logic [8:0]        discard_addr;
  logic              discard_ready;
  logic              copy_dropped;
  logic              window_pending;

  // Formatter to output buffer and registers
  logic [3:0]        serve;
  logic              arrive_valid;
  logic [63:0]       arrive_data;
  logic              flight_empty;
  logic              hold;
  logic              word_sent;
  logic              record_sent;
  logic              formatter_pending;
  logic              output_pending;
  logic [3:0]        cfg_open;
  logic              reg_busy;

  // Collect the reasons to keep regions clocked
  // A partition whose descriptor waits in its landing register keeps its
  // clock until the credit has reached it.
  assign link_demand = cfg_open | serve | landing_busy;
  assign top_demand = reg_busy | window_pending | formatter_pending | output_pending;

  gate_control u_gates (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .time_base        (time_base),
    .time_link        (time_link),
    .gating_enable    (gating_enable),
    .idle_cycles      (idle_cycles),
    .gate_wake        (gate_wake),
    .gate_busy        (gate_busy),
    .link_demand      (link_demand),
    .top_demand       (top_demand),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[15:0]),
    .request_seen     (request_seen),
    .write_seen       (write_seen),
    .addr_seen        (addr_seen),
    .wdata_seen       (wdata_seen),
    .gate_open        (gate_open),
    .gate_keep        (gate_keep),
    .region_clk       (region_clk),
    .region_rst_n     (region_rst_n),
    .gate_stamp       (gate_stamp),
    .gate_stamp_valid (gate_stamp_valid),
    .gate_stamp_taken (gate_stamp_taken)
  );

  // Link partition 0
  plf_link u_link0 (
    .lnk_clk           (lnk_clk0),
    .lnk_rst_n         (lnk_rst_n0),
    .lnk_data          (lnk0_data),
    .lnk_valid         (lnk0_valid),
    .lnk_sop           (lnk0_sop),
    .lnk_eop           (lnk0_eop),
    .core_clk          (region_clk[0]),
    .core_rst_n        (region_rst_n[0]),
    .time_base         (time_link[0]),
    .desc_valid        (desc_valid[0]),
    .desc_data         (desc_data[0]),
    .desc_ready        (desc_ready[0]),
    .drain_cmd_valid   (drain_cmd_valid[0]),
    .drain_cmd_discard (drain_cmd_discard[0]),
    .drain_cmd_bank    (drain_cmd_bank[0]),
    .drain_cmd_addr    (drain_cmd_addr[0]),
    .drain_hold        (drain_hold[0]),
    .drain_credit      (drain_credit[0]),
    .drain_credit_last (drain_credit_last[0]),
    .drain_valid       (drain_valid[0]),
    .drain_first       (drain_first[0]),
    .drain_last        (drain_last[0]),
    .drain_data        (drain_data[0]),
    .order_valid       (order_valid[0]),
    .order_stream      (order_stream[0]),
    .order_time        (order_time[0]),
    .cfg_req           (cfg_req[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .gate_busy         (gate_busy[0]),
    .gate_wake         (gate_wake[0]),
    .gate_stamp        (gate_stamp[0]),
    .gate_stamp_valid  (gate_stamp_valid[0]),
    .gate_stamp_taken  (gate_stamp_taken[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (link_scan_out[0])
  );

  // Link partition 1
  plf_link u_link1 (
    .lnk_clk           (lnk_clk1),
    .lnk_rst_n         (lnk_rst_n1),
    .lnk_data          (lnk1_data),
    .lnk_valid         (lnk1_valid),
    .lnk_sop           (lnk1_sop),
    .lnk_eop           (lnk1_eop),
    .core_clk          (region_clk[1]),
    .core_rst_n        (region_rst_n[1]),
    .time_base         (time_link[1]),
    .desc_valid        (desc_valid[1]),
    .desc_data         (desc_data[1]),
    .desc_ready        (desc_ready[1]),
    .drain_cmd_valid   (drain_cmd_valid[1]),
    .drain_cmd_discard (drain_cmd_discard[1]),
    .drain_cmd_bank    (drain_cmd_bank[1]),
    .drain_cmd_addr    (drain_cmd_addr[1]),
    .drain_hold        (drain_hold[1]),
    .drain_credit      (drain_credit[1]),
    .drain_credit_last (drain_credit_last[1]),
    .drain_valid       (drain_valid[1]),
    .drain_first       (drain_first[1]),
    .drain_last        (drain_last[1]),
    .drain_data        (drain_data[1]),
    .order_valid       (order_valid[1]),
    .order_stream      (order_stream[1]),
    .order_time        (order_time[1]),
    .cfg_req           (cfg_req[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .gate_busy         (gate_busy[1]),
    .gate_wake         (gate_wake[1]),
    .gate_stamp        (gate_stamp[1]),
    .gate_stamp_valid  (gate_stamp_valid[1]),
    .gate_stamp_taken  (gate_stamp_taken[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (link_scan_out[1])
  );

  // Link partition 2
  plf_link u_link2 (
    .lnk_clk           (lnk_clk2),
    .lnk_rst_n         (lnk_rst_n2),
    .lnk_data          (lnk2_data),
    .lnk_valid         (lnk2_valid),
    .lnk_sop           (lnk2_sop),
    .lnk_eop           (lnk2_eop),
    .core_clk          (region_clk[2]),
    .core_rst_n        (region_rst_n[2]),
    .time_base         (time_link[2]),
    .desc_valid        (desc_valid[2]),
    .desc_data         (desc_data[2]),
    .desc_ready        (desc_ready[2]),
    .drain_cmd_valid   (drain_cmd_valid[2]),
    .drain_cmd_discard (drain_cmd_discard[2]),
    .drain_cmd_bank    (drain_cmd_bank[2]),
    .drain_cmd_addr    (drain_cmd_addr[2]),
    .drain_hold        (drain_hold[2]),
    .drain_credit      (drain_credit[2]),
    .drain_credit_last (drain_credit_last[2]),
    .drain_valid       (drain_valid[2]),
    .drain_first       (drain_first[2]),
    .drain_last        (drain_last[2]),
    .drain_data        (drain_data[2]),
    .order_valid       (order_valid[2]),
    .order_stream      (order_stream[2]),
    .order_time        (order_time[2]),
    .cfg_req           (cfg_req[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_addr          (cfg_addr[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .gate_busy         (gate_busy[2]),
    .gate_wake         (gate_wake[2]),
    .gate_stamp        (gate_stamp[2]),
    .gate_stamp_valid  (gate_stamp_valid[2]),
    .gate_stamp_taken  (gate_stamp_taken[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (link_scan_out[2])
  );

  // Link partition 3
  plf_link u_link3 (
    .lnk_clk           (lnk_clk3),
    .lnk_rst_n         (lnk_rst_n3),
    .lnk_data          (lnk3_data),
    .lnk_valid         (lnk3_valid),
    .lnk_sop           (lnk3_sop),
    .lnk_eop           (lnk3_eop),
    .core_clk          (region_clk[3]),
    .core_rst_n        (region_rst_n[3]),
    .time_base         (time_link[3]),
    .desc_valid        (desc_valid[3]),
    .desc_data         (desc_data[3]),
    .desc_ready        (desc_ready[3]),
    .drain_cmd_valid   (drain_cmd_valid[3]),
    .drain_cmd_discard (drain_cmd_discard[3]),
    .drain_cmd_bank    (drain_cmd_bank[3]),
    .drain_cmd_addr    (drain_cmd_addr[3]),
    .drain_hold        (drain_hold[3]),
    .drain_credit      (drain_credit[3]),
    .drain_credit_last (drain_credit_last[3]),
    .drain_valid       (drain_valid[3]),
    .drain_first       (drain_first[3]),
    .drain_last        (drain_last[3]),
    .drain_data        (drain_data[3]),
    .order_valid       (order_valid[3]),
    .order_stream      (order_stream[3]),
    .order_time        (order_time[3]),
    .cfg_req           (cfg_req[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_addr          (cfg_addr[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .gate_busy         (gate_busy[3]),
    .gate_wake         (gate_wake[3]),
    .gate_stamp        (gate_stamp[3]),
    .gate_stamp_valid  (gate_stamp_valid[3]),
    .gate_stamp_taken  (gate_stamp_taken[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (link_scan_out[3])
  );

  // Merge window
  merge_window u_window (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .order_valid    (order_valid),
    .order_stream   (order_stream),
    .order_time     (order_time),
    .landing_busy   (landing_busy),
    .leave_valid    (leave_valid),
    .leave_index    (leave_index),
    .leave_link     (leave_link),
    .leave_send     (leave_send),
    .leave_bank     (leave_bank),
    .leave_addr     (leave_addr),
    .leave_words    (leave_words),
    .leave_take     (leave_take),
    .read_index     (read_index),
    .read_word      (read_word),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .discard_valid  (discard_valid),
    .discard_link   (discard_link),
    .discard_bank   (discard_bank),
    .discard_addr   (discard_addr),
    .discard_ready  (discard_ready),
    .copy_dropped   (copy_dropped),
    .pending        (window_pending)
  );

  // Record formatter
  record_formatter #(
    .CAPACITY (CAPACITY)
  ) u_formatter (
    .clk               (region_clk[TOP]),
    .rst_n             (region_rst_n[TOP]),
    .leave_valid       (leave_valid),
    .leave_index       (leave_index),
    .leave_link        (leave_link),
    .leave_send        (leave_send),
    .leave_bank        (leave_bank),
    .leave_addr        (leave_addr),
    .leave_words       (leave_words),
    .leave_take        (leave_take),
    .read_index        (read_index),
    .read_word         (read_word),
    .read_data         (read_data),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .discard_valid     (discard_valid),
    .discard_link      (discard_link),
    .discard_bank      (discard_bank),
    .discard_addr      (discard_addr),
    .discard_ready     (discard_ready),
    .drain_cmd_valid   (drain_cmd_valid),
    .drain_cmd_discard (drain_cmd_discard),
    .drain_cmd_bank    (drain_cmd_bank),
    .drain_cmd_addr    (drain_cmd_addr),
    .drain_hold        (drain_hold),
    .drain_credit      (drain_credit),
    .drain_credit_last (drain_credit_last),
    .drain_valid       (drain_valid),
    .drain_first       (drain_first),
    .drain_last        (drain_last),
    .drain_data        (drain_data),
    .serve             (serve),
    .gate_open         (gate_open[LINKS-1:0]),
    .gate_keep         (gate_keep),
    .arrive_valid      (arrive_valid),
    .arrive_data       (arrive_data),
    .flight_empty      (flight_empty),
    .hold              (hold),
    .word_sent         (word_sent),
    .pending           (formatter_pending)
  );

  // Output buffer
  output_buffer #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_output (
    .clk          (region_clk[TOP]),
    .rst_n        (region_rst_n[TOP]),
    .scan_en      (scan_en),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .flight_empty (flight_empty),
    .hold         (hold),
    .word_sent    (word_sent),
    .record_sent  (record_sent),
    .pending      (output_pending),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_first    (rec_first),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready)
  );

  // Registers
  reg_block u_regs (
    .clk           (region_clk[TOP]),
    .rst_n         (region_rst_n[TOP]),
    .request_seen  (request_seen),
    .write_seen    (write_seen),
    .addr_seen     (addr_seen),
    .wdata_seen    (wdata_seen),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_open      (cfg_open),
    .busy          (reg_busy),
    .gating_enable (gating_enable),
    .idle_cycles   (idle_cycles),
    .gate_open     (gate_open),
    .record_sent   (record_sent),
    .copy_dropped  (copy_dropped)
  );

  // Check that every descriptor credit meets a running partition
  for (genvar link = 0; link < LINKS; link++) begin : g_check
    assert property (@(posedge region_clk[TOP]) disable iff (!region_rst_n[TOP])
      desc_ready[link] |-> gate_open[link])
      else $error("desc_ready pulse for partition %0d while its gate is closed", link);
  end

  // Pass the partitions' scan outputs, the top's chains come later
  assign scan_out = {5'b00000, link_scan_out[3], link_scan_out[2], link_scan_out[1], link_scan_out[0]};

endmodule
