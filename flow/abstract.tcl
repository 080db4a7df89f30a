# Block views for the level above

source [file join [file dirname [info script]] common.tcl]

# Write the top's outline and pins alone
# The top has no timing view, and its LEF blocks every layer it uses.
if {$level eq "plf_top"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $::env(LINK_LEF)
  read_db $stage_dir/8_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts [format "stage: LEF of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}

# Load one corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_db $stage_dir/8_final.odb

# Read the constraints without their driving cells
# A driving cell on the clock ports would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# Time the routed partition on its extracted wires
read_spef $stage_dir/8_final_$corner.spef

# Block every used layer over the partition; pins and supply straps stay open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/plf_link.lef
}
write_timing_model -library_name plf_link_$corner $stage_dir/plf_link_$corner.lib
puts [format "stage: %s view of %s took %.1f s" $corner $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
