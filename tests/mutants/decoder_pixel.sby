# Decoder's dec_pixel held while dec_pixel_valid is low
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top decoder_pixel plf_pkg.sv sync_cell.sv packet_decoder.sv decoder_pixel.sv
prep -top decoder_pixel

[files]
../../rtl/plf_pkg.sv
../../rtl/sync_cell.sv
../../rtl/link/packet_decoder.sv
decoder_ports.svh
decoder_pixel.sv
