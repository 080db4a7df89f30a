// Line bank pool

module bank_pool #(
  parameter int STREAMS = 4
) (
  input  logic                     clk,
  // Resets also disable the checks, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic                     rst_n,
  // verilator lint_on SYNCASYNCNET

  // Lanes 0 to STREAMS-1 carry the video streams and lane STREAMS the control stream
  input  logic [STREAMS:0]         alloc_req,
  input  logic [STREAMS:0][9:0]    alloc_words,
  output logic                     alloc_done,
  output logic                     alloc_ok,
  output logic [1:0]               alloc_bank,
  output logic [8:0]               alloc_addr,

  input  logic [STREAMS:0]         write_valid,
  input  logic [STREAMS:0][63:0]   write_data,
  input  logic                     packet_end,

  input  logic [STREAMS:0]         release_valid,
  input  logic [STREAMS:0][1:0]    release_bank,
  input  logic                     drop_valid,
  input  logic [1:0]               drop_bank,

  input  logic                     named_valid,
  input  logic [1:0]               named_bank,
  input  logic                     discard_valid,
  input  logic [1:0]               discard_bank,
  input  logic                     sent_valid,
  input  logic [1:0]               sent_bank,

  input  logic                     read_valid,
  input  logic [1:0]               read_bank,
  input  logic [8:0]               read_addr,
  output logic [63:0]              read_data,

  output logic                     hold,
  output logic                     busy
);

  localparam int LANES = STREAMS + 1;
  localparam int BANKS = (STREAMS > 2) ? STREAMS : 2;
  localparam int COUNT_W = 5;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // Pool state
  logic [BANKS-1:0][COUNT_W-1:0] packets;
  logic                          open_valid;
  logic [1:0]                    open_bank;
  logic [9:0]                    open_fill;
  logic                          writing;
  logic [1:0]                    write_bank;
  logic [8:0]                    write_addr;
  logic [9:0]                    write_left;
  logic [BANKS-1:0][COUNT_W-1:0] packets_next;
  logic [BANKS-1:0][COUNT_W-1:0] packets_left;

  // Merge the lane requests
  logic       request;
  logic [9:0] request_words;
  logic       write_any;
  logic [63:0] write_word;
  logic [BANKS-1:0] released;

  always_comb begin
    request = |alloc_req;
    request_words = '0;
    write_any = |write_valid;
    write_word = '0;
    released = '0;
    for (int i = 0; i < LANES; i++) begin
      request_words = request_words | (alloc_words[i] & {10{alloc_req[i]}});
      write_word = write_word | (write_data[i] & {64{write_valid[i]}});
      for (int b = 0; b < BANKS; b++) begin
        if (release_valid[i] && release_bank[i] == 2'(b)) begin
          released[b] = 1'b1;
        end
      end
    end
  end

  // Find free banks
  logic [BANKS-1:0] free;
  logic [BANKS-1:0] other_free;
  logic             any_free;
  logic [1:0]       first_free;

  always_comb begin
    first_free = '0;
    for (int b = 0; b < BANKS; b++) begin
      free[b] = (packets[b] == '0);
      other_free[b] = free[b] && !(open_valid && open_bank == 2'(b));
    end
    any_free = |free;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (free[b]) begin
        first_free = 2'(b);
      end
    end
  end

  // End the write at the last word or at the packet's end
  logic write_last;
  logic write_end;

  assign write_last = write_any && (write_left == 10'd1);
  assign write_end = writing && (write_last || packet_end);

  // Close the open bank when a send names it or when another bank is free at the end
  // A send that names the open bank closes it in the cycle the command is
  // registered, so no packet is placed there behind the one being drained.
  logic close_named;
  logic close_end;
  logic close_empty;
  logic close_now;

  assign close_named = named_valid && (named_bank == open_bank);
  assign close_end = write_end && (|other_free);
  assign close_empty = (packets_left[open_bank] == '0);
  assign close_now = open_valid && (close_named || close_end);

  // Place the request
  logic [10:0] fill_sum;
  logic        fits;
  logic        place_ok;
  logic [1:0]  place_bank;
  logic [8:0]  place_addr;
  logic        place;

  assign fill_sum = {1'b0, open_fill} + {1'b0, request_words};
  assign fits = open_valid && !close_now && (fill_sum <= 11'd512) && (packets[open_bank] != COUNT_MAX);
  assign place_ok = fits || any_free;
  assign place_bank = fits ? open_bank : first_free;
  assign place_addr = fits ? open_fill[8:0] : 9'd0;
  assign place = request && place_ok;

  // Count packets by bank
  // Both counts are formed ahead and the placement only picks one, because
  // the placement depends on the descriptor handshake late in the cycle.
  logic [BANKS-1:0] place_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      packets_left[b] = packets[b];
      packets_left[b] = packets_left[b] - COUNT_W'(released[b]);
      packets_left[b] = packets_left[b] - COUNT_W'(drop_valid && drop_bank == 2'(b));
      packets_left[b] = packets_left[b] - COUNT_W'(discard_valid && discard_bank == 2'(b));
      packets_left[b] = packets_left[b] - COUNT_W'(sent_valid && sent_bank == 2'(b));
      place_here[b] = place && (place_bank == 2'(b));
      packets_next[b] = place_here[b] ? (packets_left[b] + COUNT_W'(1)) : packets_left[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
    end else begin
      packets <= packets_next;
    end
  end

  // Track the open bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_bank <= '0;
      open_fill <= '0;
    end else if (place) begin
      open_valid <= 1'b1;
      open_bank <= place_bank;
      open_fill <= fits ? fill_sum[9:0] : request_words;
    end else if (close_now || (open_valid && close_empty)) begin
      open_valid <= 1'b0;
    end
  end

  // Answer the request one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_done <= 1'b0;
      alloc_ok <= 1'b0;
      alloc_bank <= '0;
      alloc_addr <= '0;
    end else begin
      alloc_done <= request;
      alloc_ok <= place_ok;
      alloc_bank <= place_bank;
      alloc_addr <= place_addr;
    end
  end

  // Step the write address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_bank <= '0;
      write_addr <= '0;
      write_left <= '0;
    end else if (place) begin
      writing <= 1'b1;
      write_bank <= place_bank;
      write_addr <= place_addr;
      write_left <= request_words;
    end else begin
      if (write_end) begin
        writing <= 1'b0;
      end
      if (write_any) begin
        write_addr <= write_addr + 9'd1;
        write_left <= write_left - 10'd1;
      end
    end
  end

  // Hold the drain while a send names the bank being written
  // The hold rises in the cycle after the registered command, which is before
  // the formatter decides on the first credit of that send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (write_end || !writing) begin
      hold <= 1'b0;
    end else if (named_valid && named_bank == write_bank) begin
      hold <= 1'b1;
    end
  end

  assign busy = !(&free);

  // Drive the banks
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] read_step;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0][63:0] bank_word;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0][8:0] bank_addr;

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign bank_write[b] = write_any && (write_bank == 2'(b));
    assign bank_read[b] = read_valid && (read_bank == 2'(b));
    assign bank_enable[b] = bank_write[b] || bank_read[b];
    assign bank_addr[b] = bank_write[b] ? write_addr : read_addr;
  end

  sram_512x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (write_word),
    .rdata  (bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (write_word),
    .rdata  (bank_rdata[1])
  );

  if (BANKS > 2) begin : g_bank2
    sram_512x64 u_bank2 (
      .clk    (clk),
      .enable (bank_enable[2]),
      .write  (bank_write[2]),
      .addr   (bank_addr[2]),
      .wdata  (write_word),
      .rdata  (bank_rdata[2])
    );
  end

  if (BANKS > 3) begin : g_bank3
    sram_512x64 u_bank3 (
      .clk    (clk),
      .enable (bank_enable[3]),
      .write  (bank_write[3]),
      .addr   (bank_addr[3]),
      .wdata  (write_word),
      .rdata  (bank_rdata[3])
    );
  end

  // Register read data beside each macro with no logic in front
  // The macro holds its output between reads, so the words are taken every
  // cycle and the bank is picked one stage later.
  logic [BANKS-1:0] read_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      read_pick <= '0;
      bank_word <= '0;
    end else begin
      read_step <= bank_read;
      read_pick <= read_step;
      bank_word <= bank_rdata;
    end
  end

  // Join the banks
  logic [63:0] read_join;

  always_comb begin
    read_join = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_join = read_join | (bank_word[b] & {64{read_pick[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_join;
    end
  end

  // Check banks, counts and requests
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_write[b] && bank_read[b]))
          else $error("bank %0d read and written in one cycle", b);
        assert (32'(packets[b]) + 32'(place && place_bank == 2'(b)) >=
                32'(released[b]) + 32'(drop_valid && drop_bank == 2'(b)) +
                32'(discard_valid && discard_bank == 2'(b)) + 32'(sent_valid && sent_bank == 2'(b)))
          else $error("bank %0d packet count underflow", b);
        assert (!(place && place_bank == 2'(b) && packets[b] == COUNT_MAX))
          else $error("bank %0d packet count overflow", b);
      end
      assert (!(request && writing))
        else $error("space requested while a packet is written");
      assert (!(read_valid && writing && read_bank == write_bank))
        else $error("bank %0d drained while a packet is written into it", write_bank);
      assert (!(write_any && !writing))
        else $error("payload word outside an allocation");
      assert ((alloc_req & (alloc_req - 1'b1)) == '0)
        else $error("two lanes requested space");
      assert ((write_valid & (write_valid - 1'b1)) == '0)
        else $error("two lanes wrote at once");
      assert ((release_valid & (release_valid - 1'b1)) == '0)
        else $error("two lanes released at once");
      assert (!read_valid || (32'(read_bank) < BANKS))
        else $error("read of a bank that is not built");
    end
  end

endmodule
