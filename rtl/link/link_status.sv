// Link status and registers

module link_status #(
  parameter int STREAMS = 4
) (
  input  logic        core_clk,
  // The reset also disables the assertion, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  output logic        cfg_capture_enable,
  output logic [15:0] cfg_timeout,
  input  logic        dec_start,
  input  logic        dec_hdr_err,
  input  logic        dec_dropped,
  input  logic        log_valid,
  input  logic [2:0]  log_stream,
  input  logic [7:0]  log_status
);

  import plf_pkg::*;

  // Place three partition counters first, then four for each video stream and the control stream
  localparam int STREAM_SLOTS = STREAMS + 1;
  localparam int COMMON_COUNTERS = 3;
  localparam int COUNTERS = COMMON_COUNTERS + 4 * STREAM_SLOTS;
  localparam int HDR_INDEX = 0;
  localparam int CRC_INDEX = 1;
  localparam int DROPPED_INDEX = 2;
  localparam logic [CFG_ADDR_W-1:0] CONTROL_BASE = REG_STREAM_BASE + CFG_ADDR_W'(4 * VIDEO_STREAMS_MAX);

  logic                  request_q;
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [COUNTER_W-1:0]  wdata_q;
  logic                  write_now;
  logic                  access_now;
  logic                  clear_all;
  logic [COUNTER_W-1:0]  read_value;
  logic [COUNTER_W-1:0]  count [COUNTERS];
  // The control stream's GAPS and REPLAYS bits stay 0 and nothing reads them
  // verilator lint_off UNUSEDSIGNAL
  logic [COUNTERS-1:0]   count_event;
  logic [COUNTERS-1:0]   count_clear;
  // verilator lint_on UNUSEDSIGNAL

  // Register the request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_req) begin
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  assign write_now = request_q && write_q;
  assign access_now = request_q;

  // Clear every counter on a CTRL write with bit 1 set
  assign clear_all = write_now && (addr_q == REG_CTRL) && wdata_q[1];

  // Write the configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_capture_enable <= 1'b1;
      cfg_timeout <= TIMEOUT_RESET;
    end else if (write_now) begin
      if (addr_q == REG_CTRL) begin
        cfg_capture_enable <= wdata_q[0];
      end
      if (addr_q == REG_TIMEOUT) begin
        cfg_timeout <= wdata_q;
      end
    end
  end

  // Map the count events and the clearing accesses
  always_comb begin
    count_event = '0;
    count_clear = '0;
    count_event[HDR_INDEX] = dec_start && dec_hdr_err;
    count_event[CRC_INDEX] = log_valid && log_status[ST_CRC_ERR];
    count_event[DROPPED_INDEX] = dec_dropped;
    count_clear[HDR_INDEX] = clear_all || (access_now && (addr_q == REG_HDR_ERRORS));
    count_clear[CRC_INDEX] = clear_all || (access_now && (addr_q == REG_CRC_ERRORS));
    count_clear[DROPPED_INDEX] = clear_all || (access_now && (addr_q == REG_DROPPED));
    for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (counter_live(slot, kind)) begin
          count_clear[COMMON_COUNTERS + 4 * slot + kind] = clear_all || (access_now && (addr_q == slot_address(slot, kind)));
        end
      end
      if (log_valid && (log_stream == slot_stream(slot))) begin
        count_event[COMMON_COUNTERS + 4 * slot + REG_PACKETS] = 1'b1;
        if (counter_live(slot, REG_GAPS)) begin
          count_event[COMMON_COUNTERS + 4 * slot + REG_GAPS] = log_status[ST_SEQ_GAP];
        end
        if (counter_live(slot, REG_REPLAYS)) begin
          count_event[COMMON_COUNTERS + 4 * slot + REG_REPLAYS] = log_status[ST_REPLAY];
        end
        count_event[COMMON_COUNTERS + 4 * slot + REG_CUT] = log_status[ST_OVERFLOW] || log_status[ST_TRUNC];
      end
    end
  end

  // Count, saturating, and clear on any access
  // A read clears at the edge that loads its read data, so the value read is
  // the count before that edge. A CTRL write with bit 1 set clears every
  // counter at the same edge. An event in the cycle of the clearing access
  // is counted after the clear. The control stream's GAPS and REPLAYS have no
  // register: control packets have no sequence check and are never replays,
  // so these two read 0 and an access changes nothing.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    if (i >= COMMON_COUNTERS && !counter_live((i - COMMON_COUNTERS) / 4, (i - COMMON_COUNTERS) % 4)) begin : g_none
      assign count[i] = '0;
    end else begin : g_counter
      logic [COUNTER_W-1:0] value_q;
      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          value_q <= '0;
        end else if (count_clear[i]) begin
          value_q <= COUNTER_W'(count_event[i]);
        end else if (count_event[i] && (value_q != '1)) begin
          value_q <= value_q + COUNTER_W'(1);
        end
      end
      assign count[i] = value_q;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_CTRL: read_value = {{(COUNTER_W-1){1'b0}}, cfg_capture_enable};
      REG_TIMEOUT: read_value = cfg_timeout;
      REG_HDR_ERRORS: read_value = count[HDR_INDEX];
      REG_CRC_ERRORS: read_value = count[CRC_INDEX];
      REG_DROPPED: read_value = count[DROPPED_INDEX];
      default: begin
        for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
          for (int kind = 0; kind < 4; kind++) begin
            if (counter_live(slot, kind) && (addr_q == slot_address(slot, kind))) begin
              read_value = count[COMMON_COUNTERS + 4 * slot + kind];
            end
          end
        end
      end
    endcase
  end

  // Answer two cycles after the request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request_q;
      cfg_rdata <= (request_q && !write_q) ? read_value : '0;
    end
  end

  // Map a per-stream counter to its address and stream, the last slot being the control stream
  function automatic logic [CFG_ADDR_W-1:0] slot_address(input int slot, input int kind);
    if (slot == STREAMS) begin
      return CONTROL_BASE + CFG_ADDR_W'(kind);
    end
    return REG_STREAM_BASE + CFG_ADDR_W'(4 * slot + kind);
  endfunction

  // Whether a per-stream counter can count: not the control stream's GAPS and REPLAYS
  function automatic bit counter_live(input int slot, input int kind);
    return !((slot == STREAMS) && ((kind == REG_GAPS) || (kind == REG_REPLAYS)));
  endfunction

  function automatic logic [STREAM_W-1:0] slot_stream(input int slot);
    if (slot == STREAMS) begin
      return STREAM_CONTROL;
    end
    return STREAM_W'(slot);
  endfunction

  // Check the request rule
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !cfg_req || !request_q)
    else $error("link register request before the last one was acknowledged");

endmodule
