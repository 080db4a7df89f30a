// Output elastic buffer

module output_buffer
  import plf_pkg::*;
#(
  parameter int SKID_DEPTH = 13
) (
  input  logic        clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        arrive_valid,
  input  logic [63:0] arrive_data,
  input  logic        flight_empty,
  output logic        hold,
  output logic        word_sent,
  output logic        record_sent,
  output logic        pending,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_first,
  output logic        rec_last,
  input  logic        rec_ready
);

  localparam int ARRAY_DEPTH = SKID_DEPTH - 1;
  localparam int POINTER_W = $clog2(ARRAY_DEPTH);
  localparam int COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam int RAM_DEPTH = 512;

  typedef enum logic [1:0] {
    PHASE_DESC0,
    PHASE_DESC1,
    PHASE_PAYLOAD
  } phase_t;

  logic [63:0]          skid [ARRAY_DEPTH];
  logic [ARRAY_DEPTH-1:0] skid_last;
  logic [POINTER_W-1:0] skid_head;
  logic [POINTER_W-1:0] skid_tail;
  logic [COUNT_W-1:0]   skid_fill;
  logic [COUNT_W-1:0]   skid_count;
  logic [COUNT_W-1:0]   skid_claim;
  logic [COUNT_W-1:0]   claim_stay;
  logic [COUNT_W-1:0]   claim_leave;
  logic [COUNT_W-1:0]   fill_stay;
  logic [COUNT_W-1:0]   fill_load;
  logic                 skid_room;
  logic                 load_output;
  logic                 pop;
  logic                 push;
  logic                 sent;
  logic [63:0]          push_data;
  logic [63:0]          head_data;
  logic                 head_last;
  logic [9:0]           push_words;
  logic                 push_bare;
  logic                 push_last;
  logic                 out_last;
  logic                 after_last;
  phase_t               phase;
  logic [9:0]           remaining;
  logic                 overflow;
  logic                 held;
  logic                 bypass;
  logic                 available;
  logic [63:0]          out_data;
  logic                 to_skid;
  logic                 to_ram;
  logic                 read_issue;
  logic                 read_ram;
  logic                 read_reg;
  logic [63:0]          ram_rdata;
  logic [63:0]          ram_rdata_q;
  logic [8:0]           ram_write_addr;
  logic [8:0]           ram_read_addr;
  logic                 ram_empty;
  logic                 drain_done;

  // Route each arrival to the skid buffer or, once it has been full, to the SRAM
  // After the first arrival at a full skid buffer, every arrival goes to the
  // SRAM until it is empty again, to keep the order. The formatter is held as
  // soon as the skid buffer has room, and the words already in flight then
  // still land in the SRAM.
  assign skid_count = skid_fill + COUNT_W'(rec_valid);
  assign skid_room = (skid_count < COUNT_W'(SKID_DEPTH));
  assign to_skid = arrive_valid & ~overflow & skid_room;
  assign to_ram = arrive_valid & (overflow | ~skid_room);
  assign sent = rec_valid & rec_ready;

  // Count the skid words and the SRAM reads on their way to it
  // The counts for a word leaving and for none are formed first, and
  // rec_ready only picks one, here and for the skid fill below.
  assign claim_stay = skid_claim + COUNT_W'(to_skid) + COUNT_W'(read_issue);
  assign claim_leave = claim_stay - COUNT_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_claim <= '0;
    end else begin
      skid_claim <= sent ? claim_leave : claim_stay;
    end
  end

  // Tell an empty SRAM by its pointers
  // The formatter's credits leave at most 510 words for the SRAM, so equal
  // pointers never mean full.
  assign ram_empty = (ram_write_addr == ram_read_addr);

  // Read the SRAM back only while the formatter is held and nothing is in flight
  assign read_issue = overflow
                    & held
                    & flight_empty
                    & ~arrive_valid
                    & ~ram_empty
                    & (skid_claim < COUNT_W'(SKID_DEPTH));

  assign drain_done = overflow
                    & held
                    & flight_empty
                    & ~arrive_valid
                    & ram_empty
                    & ~read_ram
                    & ~read_reg;

  // Access the SRAM
  sram_512x64 u_out_ram (
    .clk    (clk),
    .enable (to_ram | read_issue),
    .write  (to_ram),
    .addr   (to_ram ? ram_write_addr : ram_read_addr),
    .wdata  (arrive_data),
    .rdata  (ram_rdata)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    ram_rdata_q <= ram_rdata;
  end

  // Hold the formatter from the cycle the skid buffer gets room
  // The formatter sees the condition before it is registered, so one word
  // less is in flight when the SRAM turns round to reading.
  assign hold = held | (overflow & skid_room);

  // Track SRAM pointers, the read pipeline, overflow and hold
  // A write and a read never meet, because a read needs a cycle without an
  // arrival.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_addr <= '0;
      ram_read_addr <= '0;
      read_ram <= 1'b0;
      read_reg <= 1'b0;
      overflow <= 1'b0;
      held <= 1'b0;
    end else begin
      read_ram <= read_issue;
      read_reg <= read_ram;
      if (to_ram) begin
        ram_write_addr <= ram_write_addr + 9'd1;
      end
      if (read_issue) begin
        ram_read_addr <= ram_read_addr + 9'd1;
      end
      if (drain_done) begin
        overflow <= 1'b0;
        held <= 1'b0;
      end else begin
        if (to_ram) begin
          overflow <= 1'b1;
        end
        if (overflow && skid_room) begin
          held <= 1'b1;
        end
      end
    end
  end

  // Fill the skid buffer
  assign push = to_skid | read_reg;
  assign push_data = read_reg ? ram_rdata_q : arrive_data;

  // Mark the last word of each record as it enters
  // The framing follows the words in record order from the descriptor's
  // length and status. Only the last flag is kept with each word, because the
  // first flag is the last flag of the word before.
  function automatic logic bare(input logic [11:0] length, input logic [7:0] status);
    return descriptor_only(status) | (length == 12'd0) | (length > 12'd4092);
  endfunction

  // Decode the SRAM word and the arriving word apart and pick the result
  assign push_words = descriptor_only(push_data[43:36]) ? 10'd0 : payload_words(push_data[55:44]);
  assign push_bare = read_reg ? bare(ram_rdata_q[55:44], ram_rdata_q[43:36])
                              : bare(arrive_data[55:44], arrive_data[43:36]);

  always_comb begin
    case (phase)
      PHASE_DESC1:   push_last = push_bare;
      PHASE_PAYLOAD: push_last = (remaining == 10'd1);
      default:       push_last = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_DESC0;
      remaining <= '0;
    end else if (push) begin
      case (phase)
        PHASE_DESC0: begin
          phase <= PHASE_DESC1;
        end
        PHASE_DESC1: begin
          remaining <= push_words;
          phase <= push_bare ? PHASE_DESC0 : PHASE_PAYLOAD;
        end
        default: begin
          remaining <= remaining - 10'd1;
          if (remaining == 10'd1) begin
            phase <= PHASE_DESC0;
          end
        end
      endcase
    end
  end

  // Each skid entry has a clock gate of its own
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_skid
    logic skid_clk;
    logic [63:0] data_q;
    logic last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (skid_tail == POINTER_W'(i))),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data_q <= push_data;
      last_q <= push_last;
    end

    assign skid[i] = data_q;
    assign skid_last[i] = last_q;
  end

  // Select the head without reading past the last entry
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      if (skid_head == POINTER_W'(i)) begin
        head_data = skid[i];
        head_last = skid_last[i];
      end
    end
  end

  // Pass a word straight to the output while the skid buffer is empty
  // The word is written into the free tail place as well, and the tail moves
  // only when the output could not take it. The choice of data rests on the
  // registered fill, and rec_ready only enables the load.
  assign out_data = (skid_fill == '0) ? push_data : head_data;
  assign out_last = (skid_fill == '0) ? push_last : head_last;

  assign load_output = ~rec_valid | rec_ready;
  assign available = (skid_fill != '0) | push;
  assign pop = load_output & (skid_fill != '0);
  assign bypass = load_output & (skid_fill == '0) & push;

  // Form the fill for a load of the output and for none
  // A load takes the head, or the arriving word itself when the buffer is empty.
  assign fill_stay = skid_fill + COUNT_W'(push);
  assign fill_load = (skid_fill == '0) ? '0 : skid_fill + COUNT_W'(push) - COUNT_W'(1);

  // Present the head on rec_
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_fill <= '0;
    end else begin
      if (push && !bypass) begin
        skid_tail <= (skid_tail == POINTER_W'(ARRAY_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
      end
      if (pop) begin
        skid_head <= (skid_head == POINTER_W'(ARRAY_DEPTH - 1)) ? '0 : skid_head + 1'b1;
      end
      skid_fill <= load_output ? fill_load : fill_stay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
      rec_last <= 1'b0;
      rec_data <= '0;
      after_last <= 1'b1;
    end else begin
      if (load_output) begin
        rec_valid <= available;
        if (available) begin
          rec_first <= after_last;
          rec_last <= out_last;
          rec_data <= out_data;
          after_last <= out_last;
        end
      end
    end
  end

  // Report words and records that left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      word_sent <= sent;
      record_sent <= sent & rec_last;
    end
  end

  assign pending = rec_valid | (skid_fill != '0) | overflow;

  // Keep the last timestamp of every stream for the order check
  logic [47:0]      check_time;
  logic [7:0][47:0] check_last;
  logic [7:0]       check_seen;
  logic             check_desc1;
  logic [2:0]       check_stream;

  assign check_stream = rec_data[61:59];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_time <= '0;
      check_last <= '0;
      check_seen <= '0;
      check_desc1 <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      check_desc1 <= rec_first;
      if (rec_first) begin
        check_time <= rec_data[47:0];
      end
      if (check_desc1) begin
        check_last[check_stream] <= check_time;
        check_seen[check_stream] <= 1'b1;
      end
    end
  end

  // Check order per stream, buffer bounds and the read-back rules
  assert property (@(posedge clk) disable iff (!rst_n)
    (rec_valid && rec_ready && check_desc1 && check_seen[check_stream]) |-> (check_time >= check_last[check_stream]))
    else $error("record of stream %0d leaves out of timestamp order", check_stream);

  assert property (@(posedge clk) disable iff (!rst_n)
    (skid_count <= COUNT_W'(SKID_DEPTH)) && (skid_fill <= COUNT_W'(ARRAY_DEPTH)))
    else $error("skid buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && skid_fill == COUNT_W'(ARRAY_DEPTH) && !pop))
    else $error("push into a full skid buffer");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(to_ram && (ram_write_addr + 9'd2 == ram_read_addr || ram_write_addr + 9'd1 == ram_read_addr)))
    else $error("output SRAM holds more than %0d words", RAM_DEPTH - 2);

  assert property (@(posedge clk) disable iff (!rst_n)
    (push && phase == PHASE_DESC1) |-> (push_bare == (push_words == 10'd0)))
    else $error("record framing of the head word disagrees with its payload count");

  assert property (@(posedge clk) disable iff (!rst_n)
    skid_claim == skid_count + COUNT_W'(read_ram) + COUNT_W'(read_reg))
    else $error("skid claim count %0d differs from its parts", skid_claim);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(to_skid && read_reg))
    else $error("arrival and SRAM read-back reach the skid buffer together");

  assert property (@(posedge clk) disable iff (!rst_n)
    to_ram |-> (overflow || skid_count == COUNT_W'(SKID_DEPTH)))
    else $error("SRAM written while the skid buffer has room and no overflow is open");

  assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> held)
    else $error("SRAM read while the formatter runs");

  assert property (@(posedge clk) disable iff (!rst_n)
    (rec_valid && !rec_ready) |=> (rec_valid && $stable(rec_data) && $stable(rec_first) && $stable(rec_last)))
    else $error("rec_ word changed while stalled");

endmodule
