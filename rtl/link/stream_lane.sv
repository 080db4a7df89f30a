// Video stream lane

module stream_lane
  import plf_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_start,
  input  logic [2:0]  dec_stream,
  input  logic [11:0] dec_length,
  input  logic        dec_hdr_err,
  input  logic        dec_pixel_valid,
  input  logic [15:0] dec_pixel,
  input  logic        dec_end,
  input  logic        dec_crc_err,
  input  logic        dec_trunc,
  input  logic [15:0] packet_seq,

  input  logic        place_done,
  input  logic        place_payload,

  output logic        write_valid,
  output logic [63:0] write_data,

  input  logic        verdict_replay,

  output logic        result_valid,
  output logic [5:0]  result_status,
  output logic        result_stored,
  output logic        result_good
);

  // Take the packets of this stream
  logic take;
  logic mine;
  logic ended;
  logic has_payload;
  logic space;
  logic crc_bad;
  logic cut;

  assign take = dec_start && (dec_stream == 3'(INDEX)) && !dec_hdr_err;

  // Keep the payload space that the pool gave with the slot
  logic space_now;

  assign space_now = place_done ? place_payload : space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mine <= 1'b0;
      ended <= 1'b0;
      has_payload <= 1'b0;
      space <= 1'b0;
      crc_bad <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (take) begin
        mine <= 1'b1;
        ended <= dec_end;
        has_payload <= (payload_words(dec_length) != '0);
        space <= 1'b0;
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
        if (mine && place_done) begin
          space <= place_payload;
        end
      end
    end
  end

  // Pack four pixels a word, pixel 4k+j in bits 16j+15:16j
  // Pixels are packed before the slot is known, and a word is written only
  // into payload space.
  logic [1:0]       phase;
  logic [2:0][15:0] held;
  logic [15:0]      incoming;
  logic [63:0]      word;
  logic             pixel;
  logic             flush;

  assign pixel = mine && dec_pixel_valid;
  assign flush = mine && dec_end && space_now && (phase != 2'd0);
  assign incoming = pixel ? dec_pixel : 16'd0;

  // Place the held pixels below the new one
  // Every phase is written out, because a part-select at a variable offset was
  // read wrongly by one of the tools that take this code.
  always_comb begin
    case (phase)
      2'd0: word = {48'd0, incoming};
      2'd1: word = {32'd0, incoming, held[0]};
      2'd2: word = {16'd0, incoming, held[1], held[0]};
      default: word = {incoming, held[2], held[1], held[0]};
    endcase
  end

  assign write_valid = (pixel && (phase == 2'd3) && space_now) || flush;
  assign write_data = word & {64{write_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      held <= '0;
    end else if (take || write_valid) begin
      phase <= '0;
    end else if (pixel) begin
      phase <= phase + 2'd1;
      case (phase)
        2'd0: held[0] <= dec_pixel;
        2'd1: held[1] <= dec_pixel;
        default: held[2] <= dec_pixel;
      endcase
    end
  end

  // Follow the sequence numbers of good packets
  logic        seen;
  logic [15:0] expected;
  logic        good;
  logic        replay;
  logic        accepted;
  logic        gap;
  logic        stored;

  assign good = !crc_bad && !cut;
  assign replay = good && verdict_replay;
  assign accepted = good && !replay;
  assign gap = accepted && seen && (packet_seq != expected);
  assign stored = has_payload && space && !cut && !replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      expected <= '0;
    end else if (result_valid && accepted) begin
      seen <= 1'b1;
      expected <= packet_seq + 16'd1;
    end
  end

  // Decide the record one cycle after the end
  assign result_valid = mine && ended;
  assign result_stored = stored;
  assign result_good = accepted && (stored || !has_payload);

  always_comb begin
    result_status = '0;
    if (cut) begin
      result_status = 6'(STATUS_TRUNC);
    end else if (replay) begin
      result_status = 6'(STATUS_REPLAY);
    end else begin
      result_status[ST_CRC_ERR] = crc_bad;
      result_status[ST_SEQ_GAP] = gap;
      result_status[ST_OVERFLOW] = has_payload && !space;
    end
  end

endmodule
