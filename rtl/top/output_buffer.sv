// Output elastic buffer

module output_buffer
  import plf_pkg::*;
#(
  parameter int SKID_DEPTH = 10
) (
  input  logic        clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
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

  typedef struct packed {
    logic        last;
    logic        first;
    logic [63:0] data;
  } word_t;

  typedef enum logic [1:0] {
    PHASE_DESC0,
    PHASE_DESC1,
    PHASE_PAYLOAD
  } phase_t;

  word_t                skid [ARRAY_DEPTH];
  logic [POINTER_W-1:0] skid_head;
  logic [POINTER_W-1:0] skid_tail;
  logic [COUNT_W-1:0]   skid_fill;
  logic [COUNT_W-1:0]   skid_count;
  logic                 skid_room;
  logic                 load_output;
  logic                 pop;
  logic                 push;
  logic [63:0]          push_data;
  word_t                push_word;
  word_t                head_word;
  phase_t               phase;
  logic [9:0]           remaining;
  logic [9:0]           record_words;
  logic                 overflow;
  logic                 to_skid;
  logic                 to_ram;
  logic                 read_issue;
  logic                 read_ram;
  logic                 read_reg;
  logic [63:0]          ram_rdata;
  logic [63:0]          ram_rdata_q;
  logic [8:0]           ram_write_addr;
  logic [8:0]           ram_read_addr;
  logic [9:0]           ram_count;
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

  // Read the SRAM back only while the formatter is held and nothing is in flight
  assign read_issue = overflow
                    & hold
                    & flight_empty
                    & ~arrive_valid
                    & (ram_count != 10'd0)
                    & ((skid_count + COUNT_W'(read_ram) + COUNT_W'(read_reg)) < COUNT_W'(SKID_DEPTH));

  assign drain_done = overflow
                    & hold
                    & flight_empty
                    & ~arrive_valid
                    & (ram_count == 10'd0)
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
    if (read_ram) begin
      ram_rdata_q <= ram_rdata;
    end
  end

  // Track SRAM pointers, the read pipeline, overflow and hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_addr <= '0;
      ram_read_addr <= '0;
      ram_count <= '0;
      read_ram <= 1'b0;
      read_reg <= 1'b0;
      overflow <= 1'b0;
      hold <= 1'b0;
    end else begin
      read_ram <= read_issue;
      read_reg <= read_ram;
      if (to_ram) begin
        ram_write_addr <= ram_write_addr + 9'd1;
      end
      if (read_issue) begin
        ram_read_addr <= ram_read_addr + 9'd1;
      end
      ram_count <= ram_count + 10'(to_ram) - 10'(read_issue);
      if (drain_done) begin
        overflow <= 1'b0;
        hold <= 1'b0;
      end else begin
        if (to_ram) begin
          overflow <= 1'b1;
        end
        if (overflow && skid_room) begin
          hold <= 1'b1;
        end
      end
    end
  end

  // Rebuild first and last from the record structure
  assign push = to_skid | read_reg;
  assign push_data = read_reg ? ram_rdata_q : arrive_data;
  assign record_words = descriptor_only(push_data[43:36]) ? 10'd0 : payload_words(push_data[55:44]);

  always_comb begin
    push_word.data = push_data;
    push_word.first = (phase == PHASE_DESC0);
    case (phase)
      PHASE_DESC1:   push_word.last = (record_words == 10'd0);
      PHASE_PAYLOAD: push_word.last = (remaining == 10'd1);
      default:       push_word.last = 1'b0;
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
          remaining <= record_words;
          phase <= (record_words == 10'd0) ? PHASE_DESC0 : PHASE_PAYLOAD;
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

  // Fill the skid buffer and present its head on rec_
  assign load_output = ~rec_valid | rec_ready;
  assign pop = load_output & (skid_fill != '0);

  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_tail] <= push_word;
    end
  end

  // Select the head without reading past the last entry
  always_comb begin
    head_word = '0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      if (skid_head == POINTER_W'(i)) begin
        head_word = skid[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_fill <= '0;
    end else begin
      if (push) begin
        skid_tail <= (skid_tail == POINTER_W'(ARRAY_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
      end
      if (pop) begin
        skid_head <= (skid_head == POINTER_W'(ARRAY_DEPTH - 1)) ? '0 : skid_head + 1'b1;
      end
      skid_fill <= skid_fill + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
      rec_last <= 1'b0;
      rec_data <= '0;
    end else begin
      if (load_output) begin
        rec_valid <= pop;
      end
      if (pop) begin
        rec_first <= head_word.first;
        rec_last <= head_word.last;
        rec_data <= head_word.data;
      end
    end
  end

  // Report words and records that left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      word_sent <= rec_valid & rec_ready;
      record_sent <= rec_valid & rec_ready & rec_last;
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
    (ram_count <= 10'(RAM_DEPTH)) && !(to_ram && ram_count == 10'(RAM_DEPTH)))
    else $error("output SRAM overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(to_skid && read_reg))
    else $error("arrival and SRAM read-back reach the skid buffer together");

  assert property (@(posedge clk) disable iff (!rst_n)
    to_ram |-> (overflow || skid_count == COUNT_W'(SKID_DEPTH)))
    else $error("SRAM written while the skid buffer has room and no overflow is open");

  assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> hold)
    else $error("SRAM read while the formatter runs");

  assert property (@(posedge clk) disable iff (!rst_n)
    (rec_valid && !rec_ready) |=> (rec_valid && $stable(rec_data) && $stable(rec_first) && $stable(rec_last)))
    else $error("rec_ word changed while stalled");

endmodule
