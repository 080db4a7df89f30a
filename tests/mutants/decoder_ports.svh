// Decoder inputs, driven freely by the proof
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [47:0]          time_base,
  input  logic [7:0]           gate_stamp,
  input  logic                 gate_stamp_valid,
  input  logic                 cfg_capture_enable,
  input  logic [15:0]          cfg_timeout,
  input  logic                 fifo_available,
  input  logic [4:0]           fifo_visible,
  input  logic [4:0]           fifo_position,
  input  plf_pkg::fifo_word_t  fifo_word,
  input  logic                 flush_request
