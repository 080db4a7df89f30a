// Replay filter

module replay_filter
  import plf_pkg::*;
(
  input  logic        clk,
  // Resets also disable the checks, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        dec_start,
  input  logic [2:0]  dec_stream,
  input  logic [5:0]  dec_seq,
  input  logic        dec_hdr_err,
  input  logic        dec_end,
  input  logic        dec_crc_err,
  input  logic        dec_trunc,
  input  logic [31:0] dec_crc,

  output logic        verdict_replay,
  output logic [31:0] packet_crc,
  input  logic        commit,
  output logic        busy
);

  localparam int ENTRIES = 256;

  // Read the stored CRC at the start of a video packet
  logic       reading;
  logic [7:0] start_addr;

  assign reading = dec_start && !dec_hdr_err && (dec_stream != STREAM_CONTROL);
  assign start_addr = {dec_stream[1:0], dec_seq};

  // Register each write and send it to the SRAM in a cycle without a read
  logic        write_now;
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic [31:0] pending_crc;
  logic [7:0]  packet_addr;

  assign write_now = pending_valid && !reading;

  logic [31:0] ram_rdata;

  sram_256x32 u_filter_ram (
    .clk    (clk),
    .enable (reading || write_now),
    .write  (!reading),
    .addr   (reading ? start_addr : pending_addr),
    .wdata  (pending_crc),
    .rdata  (ram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_addr <= '0;
      pending_crc <= '0;
    end else if (commit) begin
      pending_valid <= 1'b1;
      pending_addr <= packet_addr;
      pending_crc <= packet_crc;
    end else if (write_now) begin
      pending_valid <= 1'b0;
    end
  end

  // Register read data beside the macro with no logic in front
  // The macro output changes only at a read, because a write does not drive it.
  logic        read_step;
  logic [31:0] stored_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= 1'b0;
      stored_crc <= '0;
    end else begin
      read_step <= reading;
      stored_crc <= ram_rdata;
    end
  end

  // Mark entries written since reset
  logic [ENTRIES-1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (commit) begin
      written[packet_addr] <= 1'b1;
    end
  end

  // Track the read in flight and forward writes to its address
  logic        read_live;
  logic [7:0]  read_addr;
  logic        forward_valid;
  logic [31:0] forward_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= 1'b0;
      read_addr <= '0;
      forward_valid <= 1'b0;
      forward_crc <= '0;
    end else begin
      if (dec_start) begin
        read_live <= reading;
        read_addr <= start_addr;
        forward_valid <= reading && pending_valid && (pending_addr == start_addr);
        forward_crc <= pending_crc;
      end else if (dec_end) begin
        read_live <= 1'b0;
      end

      // A commit in the cycle of the read or while it waits is forwarded
      if (commit && reading && (packet_addr == start_addr)) begin
        forward_valid <= 1'b1;
        forward_crc <= packet_crc;
      end else if (commit && !dec_start && read_live && (packet_addr == read_addr)) begin
        forward_valid <= 1'b1;
        forward_crc <= packet_crc;
      end
    end
  end

  // Compare at the end of the packet
  logic [31:0] known_crc;
  logic        match;

  assign known_crc = forward_valid ? forward_crc : stored_crc;
  assign match = read_live && written[read_addr] && (known_crc == dec_crc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_replay <= 1'b0;
      packet_crc <= '0;
      packet_addr <= '0;
    end else begin
      verdict_replay <= dec_end && !dec_crc_err && !dec_trunc && match;
      if (dec_end) begin
        packet_crc <= dec_crc;
        packet_addr <= read_addr;
      end
    end
  end

  assign busy = pending_valid || read_live;

  // Check the port and the pipeline order
  logic [4:0] recent_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_end <= '0;
    end else begin
      recent_end <= {recent_end[3:0], dec_end};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(commit && pending_valid && !write_now))
        else $error("second filter write while one is pending");
      assert (!(dec_end && !dec_crc_err && !dec_trunc && read_live && read_step))
        else $error("filter compare before the stored CRC is read");
      assert (!(commit && dec_end && read_live && !dec_crc_err && !dec_trunc))
        else $error("filter commit in the cycle of a compare");
      assert (!commit || (recent_end != '0))
        else $error("queue push more than 5 cycles after the end of its packet");
    end
  end

endmodule
