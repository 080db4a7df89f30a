# Routed repair and ECO

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir extraction.tcl]

# Input checkpoint and optional new netlist
# The flow repairs its own routed stage. An ECO names the frozen database
# and, for a functional change, the resynthesized netlist.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$stage_dir/7_route.odb"}]
set new_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : ""}]
set report_file $stage_dir/7_eco_changes.rpt
set start [clock seconds]

# Repair targets
# Sign-off extracts afresh and reads setup up to about 50 ps away from the
# scaled parasitics, and hold keeps the clock tree's margin.
set target [dict create setup 0.05 hold $hold_margin]

# Slack below the guard counts as a violation
# Routing after a repair moves slack by up to about 25 ps, so the guard lies
# that far below each target, and a repaired layout passes the check again.
set guard [dict map {side value} $target { expr {$value - 0.025} }]

# Read the routed layout, both modes at both corners, scan_en held as in sign-off
read_scene_views
read_db $input
if {$level eq "plf_top"} { gate_partition_pins_at_pin_layer plf_link }
set ::clock_tree_built 1
read_scene_constraints 0
set block [ord::get_db_block]

# Extract, and read each corner's scaled capacitance
proc read_corner_parasitics {name} {
  extract_routed
  set typical $::stage_dir/${name}_typ.spef
  write_spef $typical
  set nominal [read [open $typical]]
  set at [string first "*C_UNIT 1 PF" $nominal]
  if {$at < 0} { error "no capacitance unit in $typical" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::stage_dir/${name}_$corner.spef w]
    puts -nonewline $spef [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    close $spef
  }
  dict for {scene item} $::scenes {
    read_spef -corner $scene $::stage_dir/${name}_[lindex $item 1].spef
  }
  foreach corner {typ slow fast} { file delete $::stage_dir/${name}_$corner.spef }
}

# Count the slew, capacitance and fanout violators over all scenes
proc count_limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Sides that miss the guard: setup, hold and limits
proc failing_sides {summary limits} {
  set sides [dict create setup 0 hold 0 limits [expr {$limits > 0}]]
  dict for {scene item} $summary {
    foreach side {setup hold} {
      if {[lindex [dict get $item $side] 0] < [dict get $::guard $side]} { dict set sides $side 1 }
    }
  }
  return $sides
}

# List the violations of a scene summary against the guard
proc violations {summary limits} {
  set found {}
  dict for {scene sides} $summary {
    foreach side {setup hold} {
      set worst [lindex [dict get $sides $side] 0]
      if {$worst < [dict get $::guard $side]} {
        lappend found [format "%s %s %.3f ns" $scene $side $worst]
      }
    }
  }
  if {$limits > 0} { lappend found "$limits slew, capacitance or fanout violators" }
  return $found
}

# Name, master and place of every cell but fill
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# Pins and their places of every signal net
proc net_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}

# Check the routed layout
read_corner_parasitics 7_eco_before
set before [report_scenes eco-before]
set before_limits [count_limit_violations]
puts "eco: $before_limits slew, capacitance or fanout violators before"
set found [violations $before $before_limits]
set antennas [check_antennas]
if {$antennas > 0} { lappend found "$antennas antenna faults" }

# Keep the input as it is when nothing is to be done
# A copy keeps the checkpoint identical to its input, byte for byte.
proc keep_input {reason} {
  file copy -force $::input $::stage_dir/7_eco.odb
  file copy -force [file rootname $::input].def $::stage_dir/7_eco.def
  # A copy keeps its input's date, which make would take as out of date
  set now [clock seconds]
  file mtime $::stage_dir/7_eco.odb $now
  file mtime $::stage_dir/7_eco.def $now
  set stream [open $::report_file w]
  puts $stream "ECO of $::level on [file tail $::input]: $reason, checkpoint copied unchanged"
  dict for {scene sides} $::before {
    puts $stream [format "before %-10s setup %7.3f ns  hold %7.3f ns" $scene \
      [lindex [dict get $sides setup] 0] [lindex [dict get $sides hold] 0]]
  }
  puts $stream "before limits: $::before_limits violators"
  close $stream
  puts "eco: $reason, [file tail $::input] copied to 7_eco.odb"
  puts [format "stage: 7_eco of %s took %.1f s" $::level [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  exit
}
if {$new_netlist eq "" && [llength $found] == 0} {
  keep_input "no violation"
}
foreach item $found { puts "eco: violation $item" }

# Write the failing paths and limits
set stream [open $stage_dir/7_eco_violations.rpt w]
puts $stream [join $found \n]
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  -slack_max [dict get $guard setup] >> $stage_dir/7_eco_violations.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -scenes {func_fast shift_fast} \
  -slack_max [dict get $guard hold] >> $stage_dir/7_eco_violations.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/7_eco_violations.rpt

# Take out the fill, and record cells and nets
remove_fillers
set old_cells [cell_table]
set old_nets [net_table]
global_route -start_incremental

# Take the new netlist
# The sides to repair are judged again on the changed design.
set sides [failing_sides $before $before_limits]
if {$new_netlist ne ""} {
  set changed_nets [take_netlist $new_netlist $level]
  puts "eco: the new netlist changed $changed_nets nets"
  if {$changed_nets == 0 && [llength $found] == 0} {
    keep_input "no change of netlist and no violation"
  }
  source [file join $flow_dir eco_take.tcl]
  puts "eco: [place_new_cells $old_cells] new cells placed at the median of their nets"
  set evicted [seat_new_cells $old_cells]
  puts "eco: [llength $evicted] kept cells gave their sites to new gates: $evicted"
  set sides [failing_sides [report_scenes eco-netlist] [count_limit_violations]]
}

# Repair the failing sides: limits, setup and hold
proc repair_sides {sides} {
  puts "eco: repairing [lmap {side failing} $sides { if {$failing} { set side } else { continue } }]"

  # Repair the limits on slew, capacitance and fanout
  # A net's driver is sized first, and buffers go where its size cannot reach.
  if {[dict get $sides limits]} {
    repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
  }

  # Repair setup by sizing alone
  if {[dict get $sides setup]} {
    repair_setup_by_sizing [dict get $::target setup]
  }

  # Buffer what sizing left
  if {[dict get $sides setup] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < [dict get $::target setup]} {
    puts "eco: setup still under [dict get $::target setup] ns after sizing, buffering"
    repair_setup_by_buffering [dict get $::target setup]
  }

  # Size again what buffering left
  # Buffers that split a long wire come in small sizes, and the driver before
  # them now sees a lighter load, so a second sizing pass finds new moves.
  if {[dict get $sides setup] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < [dict get $::target setup]} {
    puts "eco: setup still under [dict get $::target setup] ns after buffering, sizing again"
    repair_setup_by_sizing [dict get $::target setup]
  }

  # Repair hold, sizing first and delaying where that is not enough
  # Setup repair can take hold below the guard, so hold is judged again.
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < [dict get $::guard hold]} {
    dict set sides hold 1
  }
  if {[dict get $sides hold]} {
    repair_timing -hold -hold_margin [dict get $::target hold] -setup_margin [dict get $::target setup]
  }

  # Repair the limits again on the nets that the timing repairs loaded
  # Hold buffers hang on nets that repair_design had sized for their old load:
  # one such net came out of routing at 0.31 pF on a 0.30 pF buffer.
  repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
}
repair_sides $sides

# Legalize, route and check what the repairs changed
# Cells that kept their master stay locked while the new and resized ones are
# legalized, so the wires around them stay valid, and only nets whose pins
# changed or moved are routed again.
proc finish_round {round_cells round_nets} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_cells $name]} { continue }
    if {[lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set changed {}
  dict for {name pins} [net_table] {
    if {[dict exists $round_nets $name] && [dict get $round_nets $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed $name
  }
  puts "eco: [llength $changed] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::stage_dir/7_eco_drc.rpt -verbose 1
  set ::markers [finish_markers]
  set ::antennas [check_antennas -report_file $::stage_dir/7_eco_antennas.rpt]
  if {$::antennas > 0} {
    set held [open_held_nets]
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    hold_nets $held
    detailed_route -output_drc $::stage_dir/7_eco_drc.rpt -verbose 1
    set ::markers [finish_markers]
    set ::antennas [check_antennas -report_file $::stage_dir/7_eco_antennas.rpt]
  }
  puts "eco: routed after [expr {[clock seconds] - $::start}] s, $::markers markers, $::antennas antenna faults"

  filler_placement $::fill_cells
  global_connect
  check_placement

  read_corner_parasitics 7_eco_after
  set ::after [report_scenes eco-after]
  set ::after_limits [count_limit_violations]
  return $changed
}
set rerouted [finish_round $old_cells $old_nets]

# Repair again what routing left
# A buffer that the repair adds is routed longer than its estimate: two came
# out at 0.30 and 0.33 pF on 0.30 pF outputs, and resizing them cost a window
# path 0.1 ns. The extracted loads now drive the repair, and at most two more
# rounds follow.
for {set round 2} {([llength [violations $after $after_limits]] > 0 || $antennas > 0) && $round <= 3} {incr round} {
  puts "eco: round $round for [join [violations $after $after_limits] {, }]"
  remove_fillers
  set round_cells [cell_table]
  set round_nets [net_table]
  global_route -start_incremental
  repair_sides [failing_sides $after $after_limits]
  lappend rerouted {*}[finish_round $round_cells $round_nets]
}
set rerouted [lsort -unique $rerouted]
set left [violations $after $after_limits]
foreach item $left { puts "eco: still failing $item" }

# Write what changed
set new_cells [cell_table]
set resized {}
set inserted {}
set removed {}
set moved {}
dict for {name item} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend inserted [list $name {*}$item]
  } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $item 0]} {
    lappend resized [list $name [lindex [dict get $old_cells $name] 0] [lindex $item 0]]
  } elseif {[lrange [dict get $old_cells $name] 1 end] ne [lrange $item 1 end]} {
    lappend moved $name
  }
}
dict for {name item} $old_cells {
  if {![dict exists $new_cells $name]} { lappend removed [list $name [lindex $item 0]] }
}
set units [$block getDbUnitsPerMicron]
set stream [open $report_file w]
puts $stream "ECO of $level on [file tail $input][expr {$new_netlist ne "" ? " with $new_netlist" : ""}]"
puts $stream [format "%d resized, %d inserted, %d removed, %d moved cells, %d nets routed again, %d markers, %d antenna faults" \
  [llength $resized] [llength $inserted] [llength $removed] [llength $moved] [llength $rerouted] $markers $antennas]
puts $stream ""
puts $stream [format "%-10s %-10s %9s %9s %9s %9s" scene side before after guard target]
foreach scene [dict keys $before] {
  foreach side {setup hold} {
    puts $stream [format "%-10s %-10s %9.3f %9.3f %9.3f %9.3f" $scene $side \
      [lindex [dict get $before $scene $side] 0] [lindex [dict get $after $scene $side] 0] \
      [dict get $guard $side] [dict get $target $side]]
  }
}
puts $stream [format "%-21s %9d %9d" "limit violators" $before_limits $after_limits]
foreach item $left { puts $stream "still failing: $item" }
puts $stream ""
foreach item [lsort -index 0 $resized] {
  puts $stream [format "resized   %-60s %s -> %s" {*}$item]
}
foreach item [lsort -index 0 $inserted] {
  lassign $item name master x y orient
  puts $stream [format "inserted  %-60s %-22s at %.2f %.2f" $name $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach item [lsort -index 0 $removed] {
  puts $stream [format "removed   %-60s %s" {*}$item]
}
foreach name [lsort $moved] {
  puts $stream [format "moved     %s" $name]
}
close $stream
puts "eco: [llength $resized] resized, [llength $inserted] inserted, [llength $removed] removed, [llength $moved] moved, see $report_file"

save_stage 7_eco
