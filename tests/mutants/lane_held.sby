# Lane 0 with held loaded in every cycle
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top lane_held plf_pkg.sv stream_lane.sv stream_lane_mutant.sv lane_held.sv
prep -top lane_held

[files]
../../rtl/plf_pkg.sv
../../rtl/link/stream_lane.sv
../../build/mutants/stream_lane_mutant.sv
lane_held.sv
