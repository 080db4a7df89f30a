# Hand-off constraints and netlists

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)

# Read the final layout at the slow corner
read_views
read_db $stage_dir/8_final.odb
read_spef $stage_dir/8_final_slow.spef

# Read the mode's constraints behind the built tree
# Port delays then name the register nearest the mean arrival, as sign-off
# reads them.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# Write the constraints as the block times them
write_sdc -digits 4 $out/$level.$mode.sdc
puts "handoff: $level $mode constraints written"

# Write the netlists once, with and without supply pins
if {$mode eq "func"} {
  write_verilog -remove_cells $fill_cells $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${level}_pg.v
  puts "handoff: $level netlists written"
}
