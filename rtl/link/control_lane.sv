// Control stream lane

module control_lane
  import plf_pkg::*;
(
  input  logic        clk,
  // Resets also disable the checks, which lint takes for synchronous use
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        dec_start,
  input  logic [2:0]  dec_stream,
  input  logic [11:0] dec_length,
  input  logic        dec_hdr_err,
  input  logic        dec_pixel_valid,
  input  logic [15:0] dec_pixel,
  input  logic        dec_end,
  input  logic        dec_crc_err,
  input  logic        dec_trunc,

  output logic        result_valid,
  output logic [5:0]  result_status,
  output logic        result_buffer,
  output logic        result_stored,

  input  logic [1:0]  release_mask,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [2:0]  read_word,
  output logic [63:0] read_data,

  output logic        busy
);

  localparam int WORDS = CONTROL_BUFFER_WORDS;

  // Take the control packets
  logic take;
  logic mine;
  logic ended;
  logic has_payload;
  logic space;
  logic buffer;
  logic crc_bad;
  logic cut;
  logic [1:0] used;

  assign take = dec_start && (dec_stream == STREAM_CONTROL) && !dec_hdr_err;

  // Pick a free buffer at the start word
  logic want;
  logic free_buffer;

  assign want = take && !dec_end && (dec_length != '0);
  assign free_buffer = used[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mine <= 1'b0;
      ended <= 1'b0;
      has_payload <= 1'b0;
      space <= 1'b0;
      buffer <= 1'b0;
      crc_bad <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (take) begin
        mine <= 1'b1;
        ended <= dec_end;
        has_payload <= want;
        space <= want && !(&used);
        buffer <= free_buffer;
        crc_bad <= dec_crc_err;
        cut <= dec_trunc || dec_end;
      end else begin
        if (result_valid) begin
          mine <= 1'b0;
          ended <= 1'b0;
        end
        if (mine && dec_end) begin
          ended <= 1'b1;
          crc_bad <= dec_crc_err;
          cut <= dec_trunc;
        end
      end
    end
  end

  // Decide the record one cycle after the end
  logic stored;

  assign stored = has_payload && space && !cut;
  assign result_valid = mine && ended;
  assign result_buffer = buffer;
  assign result_stored = stored;

  always_comb begin
    result_status = '0;
    if (cut) begin
      result_status = 6'(STATUS_TRUNC);
    end else begin
      result_status[ST_CRC_ERR] = crc_bad;
      result_status[ST_OVERFLOW] = has_payload && !space;
    end
  end

  // Mark buffers in use until sent, discarded or cut
  logic [1:0] claim;
  logic [1:0] give_back;

  always_comb begin
    claim = '0;
    give_back = '0;
    if (take && want && !(&used)) begin
      claim[free_buffer] = 1'b1;
    end
    if (result_valid && has_payload && space && cut) begin
      give_back[buffer] = 1'b1;
    end
    give_back = give_back | release_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= (used | claim) & ~give_back;
    end
  end

  assign busy = |used;

  // Pack pixels into the buffer, four a word
  logic [1:0]  phase;
  logic [2:0]  fill;
  logic [2:0][15:0] held;
  logic [63:0] word;
  logic        pixel;
  logic        flush;
  logic        write;
  logic [1:0][WORDS-1:0][63:0] store;

  assign pixel = mine && space && dec_pixel_valid;
  assign flush = mine && space && dec_end && (phase != 2'd0);
  assign write = (pixel && phase == 2'd3) || flush;

  always_comb begin
    word = '0;
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < phase) begin
        word[16*j +: 16] = held[j];
      end
    end
    if (pixel) begin
      word[16*phase +: 16] = dec_pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      fill <= '0;
      held <= '0;
    end else if (take) begin
      phase <= '0;
      fill <= '0;
    end else if (write) begin
      phase <= '0;
      fill <= fill + 3'd1;
    end else if (pixel) begin
      held[phase] <= dec_pixel;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (write) begin
      store[buffer][fill] <= word;
    end
  end

  // Delay the read two cycles to match the bank pipeline
  logic [1:0] read_step;
  logic [1:0] read_from;
  logic [1:0][2:0] read_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      read_from <= '0;
      read_at <= '0;
      read_data <= '0;
    end else begin
      read_step <= {read_step[0], read_valid};
      read_from <= {read_from[0], read_buffer};
      read_at <= {read_at[0], read_word};
      read_data <= read_step[1] ? store[read_from[1]][read_at[1]] : 64'd0;
    end
  end

  // Check buffer releases
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((release_mask & ~used) == '0)
        else $error("release of a control buffer not in use");
    end
  end

endmodule
