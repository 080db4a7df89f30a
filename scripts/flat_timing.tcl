# Flat timing of the top with its partitions

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set link_netlist $::env(LINK_NETLIST)
set link_spef $::env(LINK_SPEF)
set sdc_file $::env(SDC_FILE)

# Least slack that passes, in ns
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "check: ok    $text"
  } else {
    incr ::failed
    puts "check: FAIL  $text"
  }
}

proc finish {} {
  puts "flat timing: $::mode mode, $::corner corner, [expr {$::passed + $::failed}] checks, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Check the inputs
puts "timing: $mode mode at the $corner corner, $top_netlist with four copies of $link_netlist"
foreach file [list $top_netlist $top_spef $link_netlist $link_spef $sdc_file] {
  verdict [file exists $file] "input $file"
}
if {$failed > 0} { finish }

# Read the levels flat
# Linked from Liberty alone, the partitions stay instances that each
# partition's parasitics can name.
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_verilog $link_netlist
read_verilog $top_netlist
link_design plf_top
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "plf_link"} { lappend partitions [get_full_name $cell] }
}
verdict [expr {[llength $partitions] == 4}] "[llength $partitions] partitions in the top: [lsort $partitions]"
if {[info exists ::env(EDIT)]} {
  puts "timing: applying $::env(EDIT)"
  source $::env(EDIT)
}

# Read the parasitics
verdict [expr {![catch {read_spef $top_spef}]}] "parasitics of the top from $top_spef"
foreach partition [lsort $partitions] {
  verdict [expr {![catch {read_spef -path $partition $link_spef}]}] "parasitics of $partition from $link_spef"
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin] || [string match {\[*} $pin]} { continue }
  if {[regexp {/L_(HI|LO)$} $pin]} { continue }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} { continue }
  lappend missing $pin
}
verdict [expr {[llength $missing] == 0}] \
  "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Set the 5 % derates on cells and wires
# Whatever the constraints set, every cell and net is derated early and late.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Check for unconstrained endpoints
# An input port that drives nothing (the register port's unused data bits)
# is listed as an endpoint but starts no path, so it is named and left out.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {![regexp {(\d+) unconstrained endpoints} $text -> listed]} { set listed 0 }
set unread {}
set names [lrange [split $text \n] 1 end]
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} { continue }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unread $name
  } else {
    incr unconstrained
  }
}
if {$unconstrained + [llength $unread] != $listed} {
  verdict 0 "unconstrained endpoints: $listed listed, [expr {$unconstrained + [llength $unread]}] read"
}
if {[llength $unread] > 0} {
  puts "timing: [llength $unread] input ports drive nothing and start no path: [join $unread { }]"
}
verdict [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Sum up setup and hold
foreach {check delay margin} [list setup max $setup_margin hold min $hold_margin] {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
    incr count
  }
  verdict [expr {$worst >= $margin}] [format "%s %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints under %.3f ns" \
    $mode $corner $check $worst $total $count $margin]
}

# Clock gate enables
# A gate's enable is checked at the gate's clock pin, which sees the clock
# earlier than the registers behind it.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
verdict [expr {[llength $enables] > 0}] "[llength $gates] clock gates found"
if {[llength $enables] > 0} {
  foreach {check delay margin} [list setup max $setup_margin hold min $hold_margin] {
    set worst {}
    set where {}
    foreach path [find_timing_paths -path_delay $delay -to $enables -group_path_count 100 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq {}} {
      verdict 0 "$mode $corner gate enable $check: no timed path to an enable"
    } else {
      verdict [expr {$worst >= $margin}] [format "%s %s gate enable %s slack %.3f ns at %s" \
        $mode $corner $check $worst $where]
    }
  }
}

# Write the worst paths
if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::env(PATHS)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(PATHS)
}

# Scan enable at every scan and test enable
# The constraints hold scan_en constant in each mode, so its switch between
# capture and shift is timed here alone, with the case analysis taken off
# after every other check. It starts at the edge of core_clk and must reach
# each enable within one shift period, less setup, at the slow corner.
if {$mode eq "shift" && $corner eq "slow"} {
  set flops [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf*"]
  set scan_enables [concat [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SCE"] \
    [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SCE"]]
  set period [get_property [get_clocks core_clk] period]
  set start [expr {[info exists ::env(SCAN_ENABLE_DELAY)] ? $::env(SCAN_ENABLE_DELAY) : 0.0}]
  unset_case_analysis [get_ports scan_en]
  set_input_delay $start -clock core_clk [get_ports scan_en]
  set reached [dict create]
  set latest {}
  set worst {}
  foreach path [find_timing_paths -path_delay max -from [get_ports scan_en] -to $scan_enables \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    dict set reached $pin 1
    if {$latest eq {} || $arrival > [lindex $latest 0]} { set latest [list $arrival $pin] }
    if {$worst eq {} || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
  }
  verdict [expr {[llength $scan_enables] > 0 && [dict size $reached] == [llength $scan_enables]}] \
    "scan_en reaches [dict size $reached] of [llength $scan_enables] enables ([llength $flops] scan flops, [llength $gates] clock gates)"
  if {$latest eq {}} {
    verdict 0 "$mode $corner scan_en: no timed path to an enable"
  } else {
    verdict [expr {[lindex $worst 0] >= 0.0}] [format \
      "%s %s scan_en latest arrival %.3f ns at %s, slack %.3f ns at %s, in the %.1f ns shift period" \
      $mode $corner {*}$latest {*}$worst $period]
  }
  if {[info exists ::env(PATHS)]} {
    report_checks -path_delay max -from [get_ports scan_en] -to $scan_enables -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $::env(PATHS)
  }
}

finish
