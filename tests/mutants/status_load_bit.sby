# Counter 16 of the partition with bit 6 of its clearing load at 0
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top status_load_bit plf_pkg.sv link_status.sv link_status_mutant.sv status_load_bit.sv
prep -top status_load_bit
# Take the request rule that the partition asserts as given
chformal -assert2assume a:src=*link_status*
# Start the registers without a reset at 0 in both copies
setundef -init -zero

[files]
../../rtl/plf_pkg.sv
../../rtl/link/link_status.sv
../../build/mutants/link_status_mutant.sv
status_load_bit.sv
