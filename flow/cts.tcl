# Clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scenes.tcl]

read_scene_views
read_db $stage_dir/5_place.odb
read_scene_constraints
set block [ord::get_db_block]
set start [clock seconds]

stage_effort $place_effort

# Build the trees
# At the top the trunk script, where it exists, builds every tree and leaves
# the clocks propagated.
set trunk [file join $flow_dir trunk.tcl]
if {$level eq "plf_top" && [file exists $trunk]} {
  puts "cts: trees from [file tail $trunk]"
  source $trunk

  # Build the reset trees again
  # The trunk script puts each gate's enable register beside its gate, so
  # the groups that placement made would reach these registers across the
  # strip.
  source [file join $flow_dir reset_tree.tcl]
} else {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $clock_skew
}
puts "cts: trees built after [expr {[clock seconds] - $start}] s"

# Find clock nets left over the fanout limit
# The tree builder can leave a small clock without a tree.
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK core_clk lnk_clk}} { incr sinks }
  }
  if {$sinks > $cluster_size} {
    puts "cts: warning: [$net getName] drives $sinks clock pins after the tree"
  }
}

# Time the trees
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
report_scenes cts-tree
file delete $stage_dir/6_cts_latency.rpt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 3 >> $stage_dir/6_cts_latency.rpt
}
report_cts -out_file $stage_dir/6_cts_tree.rpt

# Repair timing at both corners and in both modes
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
puts "cts: repaired after [expr {[clock seconds] - $start}] s"

# Report
estimate_parasitics -placement
report_scenes cts
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > $stage_dir/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -scenes {func_fast shift_fast} \
  > $stage_dir/6_cts_hold.rpt
report_path_causes $stage_dir/6_cts_failing.tsv

save_stage 6_cts
