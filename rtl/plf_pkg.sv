// SANICLE-PLF shared definitions

package plf_pkg;

  // Not every unit uses every constant or every bit of a header word
  // verilator lint_off UNUSEDPARAM
  // verilator lint_off UNUSEDSIGNAL

  // Link word and packet sizes
  localparam int WORD_W = 16;
  localparam int STREAM_W = 3;
  localparam int SEQ_W = 16;
  localparam int LENGTH_W = 12;
  localparam int TIME_W = 48;
  localparam int CRC_W = 32;
  localparam int CRC16_W = 16;
  localparam int STATUS_W = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_CONTROL_LENGTH = 32;
  localparam int HEADER_WORDS = 4;

  // Stream codes
  localparam logic [STREAM_W-1:0] STREAM_CONTROL = 3'd4;
  localparam int VIDEO_STREAMS_MAX = 4;

  // Status bit positions
  localparam int ST_HDR_ERR = 0;
  localparam int ST_CRC_ERR = 1;
  localparam int ST_SEQ_GAP = 2;
  localparam int ST_REPLAY = 3;
  localparam int ST_OVERFLOW = 4;
  localparam int ST_TRUNC = 5;

  // Status bits as masks
  localparam logic [STATUS_W-1:0] STATUS_HDR_ERR = 8'h01;
  localparam logic [STATUS_W-1:0] STATUS_CRC_ERR = 8'h02;
  localparam logic [STATUS_W-1:0] STATUS_SEQ_GAP = 8'h04;
  localparam logic [STATUS_W-1:0] STATUS_REPLAY = 8'h08;
  localparam logic [STATUS_W-1:0] STATUS_OVERFLOW = 8'h10;
  localparam logic [STATUS_W-1:0] STATUS_TRUNC = 8'h20;
  localparam logic [STATUS_W-1:0] STATUS_DESC_ONLY = 8'h39;

  // Line banks and their slots
  localparam int BANK_W = 2;
  localparam int BANK_ADDR_W = 9;
  localparam int BANK_WORDS_W = 10;
  localparam int BANK_WORDS = 512;
  localparam int BANK_PACKETS_MAX = 63;
  localparam int SLOT_DESC_WORDS = 2;

  // Descriptors held in a partition
  localparam int ADDRESS_QUEUE_DEPTH = 64;
  localparam int READBACK_WAIT_CYCLES = 16;

  // Drain timing, credit registered at the partition's input to word on drain_data
  localparam int DRAIN_LATENCY = 4;
  localparam int DRAIN_QUEUE_DEPTH = 4;

  // Crossing FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_PTR_W = 5;
  localparam int FIFO_W = 19;

  typedef struct packed {
    logic tag;
    logic eop;
    logic sop;
    logic [WORD_W-1:0] data;
  } fifo_word_t;

  // Clocking figures
  localparam int SYNC_STAGES = 2;
  localparam int WAKE_READ_CYCLES = 5;
  localparam int STAMP_WINDOW = 4;
  localparam int STAMP_W = 8;

  // Partition registers, cfg_addr
  localparam int CFG_ADDR_W = 8;
  localparam logic [CFG_ADDR_W-1:0] REG_CTRL = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] REG_TIMEOUT = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] REG_HDR_ERRORS = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] REG_CRC_ERRORS = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] REG_DROPPED = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] REG_STREAM_BASE = 8'h10;
  localparam int REG_PACKETS = 0;
  localparam int REG_GAPS = 1;
  localparam int REG_REPLAYS = 2;
  localparam int REG_CUT = 3;
  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;
  localparam int COUNTER_W = 16;

  // Header word 0 fields
  function automatic logic [STREAM_W-1:0] header_stream(input logic [WORD_W-1:0] word);
    return word[15:13];
  endfunction

  function automatic logic [LENGTH_W-1:0] header_length(input logic [WORD_W-1:0] word);
    return word[11:0];
  endfunction

  // Payload words of a record, ceil(length / 4)
  function automatic logic [BANK_WORDS_W-1:0] payload_words(input logic [LENGTH_W-1:0] length);
    return BANK_WORDS_W'((length + 12'd3) >> 2);
  endfunction

  function automatic logic descriptor_only(input logic [STATUS_W-1:0] status);
    return |(status & STATUS_DESC_ONLY);
  endfunction

  // Descriptor words of a record
  function automatic logic [63:0] descriptor_word0(input logic [SEQ_W-1:0] seq,
                                                   input logic [TIME_W-1:0] stamp);
    return {seq, stamp};
  endfunction

  function automatic logic [63:0] descriptor_word1(input logic [1:0] link,
                                                   input logic [STREAM_W-1:0] stream,
                                                   input logic [LENGTH_W-1:0] length,
                                                   input logic [STATUS_W-1:0] status,
                                                   input logic [CRC_W-1:0] crc);
    return {link, stream, 3'b000, length, status, 4'b0000, crc};
  endfunction

  // Descriptor word 1 as stored in a slot and carried on desc_data
  function automatic logic [63:0] slot_word1(input logic [STREAM_W-1:0] stream,
                                             input logic [LENGTH_W-1:0] length,
                                             input logic [5:0] status,
                                             input logic [BANK_W-1:0] bank,
                                             input logic [BANK_ADDR_W-1:0] first,
                                             input logic [CRC_W-1:0] crc);
    return {stream, length, status, bank, first, crc};
  endfunction

  // Fields of the two descriptor words
  function automatic logic [TIME_W-1:0] word0_time(input logic [63:0] word);
    return word[47:0];
  endfunction

  function automatic logic [SEQ_W-1:0] word0_seq(input logic [63:0] word);
    return word[63:48];
  endfunction

  function automatic logic [STREAM_W-1:0] slot_stream(input logic [63:0] word);
    return word[63:61];
  endfunction

  function automatic logic [LENGTH_W-1:0] slot_length(input logic [63:0] word);
    return word[60:49];
  endfunction

  function automatic logic [5:0] slot_status(input logic [63:0] word);
    return word[48:43];
  endfunction

  function automatic logic [BANK_W-1:0] slot_bank(input logic [63:0] word);
    return word[42:41];
  endfunction

  function automatic logic [BANK_ADDR_W-1:0] slot_first(input logic [63:0] word);
    return word[40:32];
  endfunction

  function automatic logic [CRC_W-1:0] slot_crc(input logic [63:0] word);
    return word[31:0];
  endfunction

  // CRC-16/CCITT-FALSE, 16 bits a step, MSB first
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  // CRC-32 IEEE 802.3 without reflection, 16 bits a step, MSB first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ word[i]) ? 32'h04C11DB7 : 32'h00000000);
    end
    return next;
  endfunction

  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_FINAL_XOR = 32'hFFFFFFFF;

  // Gray code of the crossing FIFO pointers
  function automatic logic [FIFO_PTR_W-1:0] to_gray(input logic [FIFO_PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [FIFO_PTR_W-1:0] from_gray(input logic [FIFO_PTR_W-1:0] gray);
    logic [FIFO_PTR_W-1:0] binary;
    binary[FIFO_PTR_W-1] = gray[FIFO_PTR_W-1];
    for (int i = FIFO_PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Taps of one 16-bit CRC step, row j selecting the bits of {crc, word} whose parity is bit j
  function automatic logic [CRC_W-1:0][CRC_W+WORD_W-1:0] crc32_taps();
    logic [CRC_W-1:0][CRC_W+WORD_W-1:0] taps;
    logic [CRC_W+WORD_W-1:0] unit;
    logic [CRC_W-1:0] column;
    for (int b = 0; b < CRC_W + WORD_W; b++) begin
      unit = '0;
      unit[b] = 1'b1;
      column = crc32_step(unit[CRC_W+WORD_W-1:WORD_W], unit[WORD_W-1:0]);
      for (int j = 0; j < CRC_W; j++) begin
        taps[j][b] = column[j];
      end
    end
    return taps;
  endfunction

  function automatic logic [CRC16_W-1:0][CRC16_W+WORD_W-1:0] crc16_taps();
    logic [CRC16_W-1:0][CRC16_W+WORD_W-1:0] taps;
    logic [CRC16_W+WORD_W-1:0] unit;
    logic [CRC16_W-1:0] column;
    for (int b = 0; b < CRC16_W + WORD_W; b++) begin
      unit = '0;
      unit[b] = 1'b1;
      column = crc16_step(unit[CRC16_W+WORD_W-1:WORD_W], unit[WORD_W-1:0]);
      for (int j = 0; j < CRC16_W; j++) begin
        taps[j][b] = column[j];
      end
    end
    return taps;
  endfunction

  // Decoder stamp handling, in core cycles
  localparam int STAMP_STALE_CYCLES = 16;

  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_on UNUSEDPARAM

endpackage
