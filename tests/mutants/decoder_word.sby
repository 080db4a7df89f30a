# Decoder with word never reset
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top decoder_word plf_pkg.sv sync_cell.sv packet_decoder.sv packet_decoder_mutant.sv decoder_word.sv
prep -top decoder_word
# Start the registers and arrays without a reset at 0 in both copies
memory_map
setundef -init -zero
# Leave out the decoder's own assertions, which are not inductive alone
chformal -assert -remove a:src=*packet_decoder*

[files]
../../rtl/plf_pkg.sv
../../rtl/sync_cell.sv
../../rtl/link/packet_decoder.sv
../../build/mutants/packet_decoder_mutant.sv
decoder_ports.svh
decoder_word.sv
