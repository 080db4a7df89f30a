// Link crossing FIFO

module link_fifo (
  input  logic                lnk_clk,
  // Resets also disable the assertions, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic                link_rst_n,
  input  logic                pointer_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                wr_clear,
  input  logic                wr_en,
  input  plf_pkg::fifo_word_t wr_word,
  output logic                wr_full,
  output logic                wr_occupied,
  input  logic                core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                rd_clear,
  input  logic                rd_en,
  output logic                rd_available,
  output logic [plf_pkg::FIFO_PTR_W-1:0] rd_visible,
  output logic [plf_pkg::FIFO_PTR_W-1:0] rd_position,
  output plf_pkg::fifo_word_t rd_word
);

  import plf_pkg::*;

  localparam int INDEX_W = FIFO_PTR_W - 1;

  fifo_word_t            store [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] wr_gray;
  logic [FIFO_PTR_W-1:0] wr_binary;
  logic [FIFO_PTR_W-1:0] wr_binary_next;
  logic [FIFO_PTR_W-1:0] rd_gray_sync;
  logic [FIFO_PTR_W-1:0] rd_gray;
  logic [FIFO_PTR_W-1:0] rd_binary;
  logic [FIFO_PTR_W-1:0] rd_binary_next;
  logic [FIFO_PTR_W-1:0] wr_gray_sync;
  logic [FIFO_PTR_W-1:0] wr_sync_binary;

  // Advance the write pointer
  // Only a core reset clears it at once. A link reset alone clears it through
  // wr_clear, after the read side has acknowledged the flush, so the read side
  // never samples the multi-bit jump while it still reads.
  assign wr_binary = from_gray(wr_gray);
  assign wr_binary_next = wr_clear ? '0 : wr_binary + FIFO_PTR_W'(wr_en);

  always_ff @(posedge lnk_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  // Write the store
  always_ff @(posedge lnk_clk) begin
    if (wr_en) begin
      store[wr_binary[INDEX_W-1:0]] <= wr_word;
    end
  end

  // Bring the read pointer to the link side
  sync_cell #(
    .STAGES (SYNC_STAGES),
    .WIDTH  (FIFO_PTR_W)
  ) u_rd_sync (
    .clk   (lnk_clk),
    .rst_n (link_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_full = (wr_gray == {~rd_gray_sync[FIFO_PTR_W-1:FIFO_PTR_W-2], rd_gray_sync[FIFO_PTR_W-3:0]});
  assign wr_occupied = (wr_gray != rd_gray_sync);

  // Bring the write pointer to the core side
  // While the region clock is stopped these stages hold a stale, older pointer,
  // which only delays the read until two edges after the clock resumes.
  sync_cell #(
    .STAGES (SYNC_STAGES),
    .WIDTH  (FIFO_PTR_W)
  ) u_wr_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_available = (rd_gray != wr_gray_sync);

  // Show the decoder which words are visible and which one it reads
  assign wr_sync_binary = from_gray(wr_gray_sync);
  assign rd_visible = wr_sync_binary;
  assign rd_position = rd_binary;

  // Advance the read pointer
  // A binary copy beside the Gray register feeds the read port and the
  // decoder, so neither waits for the Gray decode.
  assign rd_binary_next = rd_clear ? '0 : rd_binary + FIFO_PTR_W'(rd_en);
  assign rd_word = store[rd_binary[INDEX_W-1:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_gray <= '0;
      rd_binary <= '0;
    end else begin
      rd_gray <= to_gray(rd_binary_next);
      rd_binary <= rd_binary_next;
    end
  end

  // Check the pointers and the write side
  assert property (@(posedge lnk_clk) disable iff (!link_rst_n)
    !wr_en || !wr_full)
    else $error("link FIFO written while full");

  assert property (@(posedge lnk_clk) disable iff (!pointer_rst_n)
    $past(wr_clear) || ($countones(wr_gray ^ $past(wr_gray)) <= 1))
    else $error("link FIFO write pointer changed more than one bit");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(rd_clear) || ($countones(rd_gray ^ $past(rd_gray)) <= 1))
    else $error("link FIFO read pointer changed more than one bit");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    rd_binary == from_gray(rd_gray))
    else $error("link FIFO read pointer copies differ");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !rd_en || (rd_available && !rd_clear))
    else $error("link FIFO read while empty or flushing");

  // Check the wake-up read
  // Cycle 0 is any region cycle in which the synchronized write pointer differs
  // from the read pointer, the first one after a wake-up included. A read must
  // happen in cycles 0 to 4, so the word is taken by the fifth region edge. A
  // flush is exempt.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || rd_clear)
    !($past(rd_available, 4) && $past(rd_available, 3) && $past(rd_available, 2) && $past(rd_available, 1)
      && !$past(rd_en, 4) && !$past(rd_en, 3) && !$past(rd_en, 2) && !$past(rd_en, 1) && !rd_en
      && !$past(rd_clear, 4) && !$past(rd_clear, 3) && !$past(rd_clear, 2) && !$past(rd_clear, 1)))
    else $error("link FIFO not read within 5 cycles of a non-empty pointer");

endmodule
