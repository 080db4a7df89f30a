// Link capture

module link_capture (
  input  logic                lnk_clk,
  input  logic                lnk_rst_n,
  input  logic [15:0]         lnk_data,
  input  logic                lnk_valid,
  input  logic                lnk_sop,
  input  logic                lnk_eop,
  input  logic                core_rst_n,
  input  logic                scan_en,
  // The reset also disables the assertions, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  output logic                link_rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic                pointer_rst_n,
  output logic                fifo_write,
  output plf_pkg::fifo_word_t fifo_word,
  output logic                fifo_clear,
  input  logic                fifo_full,
  input  logic                fifo_occupied,
  output logic                flush_request,
  input  logic                flush_done,
  output logic                gate_wake
);

  import plf_pkg::*;

  typedef enum logic [2:0] {
    REQUEST      = 3'd0,
    CLEAR_FIRST  = 3'd1,
    CLEAR_SECOND = 3'd2,
    RELEASE      = 3'd3,
    RUN          = 3'd4
  } flush_state_t;

  logic [WORD_W-1:0] data_q;
  logic              valid_q;
  logic              sop_q;
  logic              eop_q;
  logic              done_sync;
  flush_state_t      state;
  flush_state_t      state_next;
  logic              framed;
  logic              not_empty;

  // Synchronize the link reset, which a core reset also asserts
  sync_reset u_link_reset (
    .clk       (lnk_clk),
    .rst_n     (lnk_rst_n & core_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (link_rst_n)
  );

  // See the core reset on the link clock
  sync_reset u_core_reset (
    .clk       (lnk_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (pointer_rst_n)
  );

  // Register the pins
  always_ff @(posedge lnk_clk) begin
    data_q <= lnk_data;
    valid_q <= lnk_valid;
    sop_q <= lnk_sop;
    eop_q <= lnk_eop;
  end

  // Bring the flush acknowledgement to the link side
  sync_cell #(
    .STAGES (SYNC_STAGES),
    .WIDTH  (1)
  ) u_done_sync (
    .clk   (lnk_clk),
    .rst_n (link_rst_n),
    .d     (flush_done),
    .q     (done_sync)
  );

  // Step the flush handshake
  // The write pointer is cleared only once the core side acknowledges, and the
  // request falls two cycles later, so the read side sees the pointer settle
  // before it leaves its flush.
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (done_sync) begin
          state_next = CLEAR_FIRST;
        end
      end
      CLEAR_FIRST: begin
        state_next = CLEAR_SECOND;
      end
      CLEAR_SECOND: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!done_sync) begin
          state_next = RUN;
        end
      end
      RUN: begin
        state_next = RUN;
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge lnk_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state <= REQUEST;
      flush_request <= 1'b1;
    end else begin
      state <= state_next;
      flush_request <= (state_next == REQUEST)
                     || (state_next == CLEAR_FIRST)
                     || (state_next == CLEAR_SECOND);
    end
  end

  assign fifo_clear = (state == CLEAR_FIRST) || (state == CLEAR_SECOND);

  // Accept words from the first start word after the handshake
  // A word that meets a full FIFO is dropped with the rest of its packet.
  assign fifo_write = (state == RUN) && valid_q && (sop_q || framed) && !fifo_full;
  assign fifo_word = '{tag: !not_empty, eop: eop_q, sop: sop_q, data: data_q};

  always_ff @(posedge lnk_clk) begin
    if (state != RUN) begin
      framed <= 1'b0;
    end else if (valid_q && fifo_full) begin
      framed <= 1'b0;
    end else if (valid_q && sop_q) begin
      framed <= 1'b1;
    end
  end

  // Register the not-empty flag and the wake flag
  always_ff @(posedge lnk_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      not_empty <= 1'b0;
      gate_wake <= 1'b1;
    end else begin
      not_empty <= fifo_occupied || fifo_write;
      gate_wake <= (state_next != RUN) || fifo_occupied || fifo_write;
    end
  end

  // Check the write side
  assert property (@(posedge lnk_clk) disable iff (!link_rst_n)
    !fifo_write || (!fifo_full && (state == RUN)))
    else $error("link capture wrote outside its run state or into a full FIFO");

  assert property (@(posedge lnk_clk) disable iff (!link_rst_n)
    (state == RUN) || gate_wake)
    else $error("link capture dropped its wake flag during a flush");

endmodule
