# Recorder and register port budgets

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
set corner $::env(CORNER)
set reference $::env(REFERENCE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set link_lib $::env(LINK_LIB)
set sdc_file $::env(SDC_FILE)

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
  puts "port budget: $::corner corner, budgets from the $::reference, [expr {$::passed + $::failed}] checks, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Check the inputs
if {$reference ni {mean pin}} {
  verdict 0 "reference $reference is neither mean nor pin"
  finish
}
puts "budget: $corner corner, budgets from the [expr {$reference eq "mean" ? "mean arrival at the registers" : "core_clk pin"}]"
foreach file [list $top_netlist $top_spef $link_lib $sdc_file] {
  verdict [file exists $file] "input $file"
}
if {$failed > 0} { finish }

# Read the routed top, its partitions by their views
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_liberty $link_lib
read_verilog $top_netlist
link_design plf_top
verdict [expr {![catch {read_spef $top_spef}]}] "parasitics of the top from $top_spef"

# Read the constraints
# Behind a built tree the port delays count from the register nearest the
# mean arrival. Without it they count from the clock's edge at its pin, which
# is a recorder and bridge clocked with no insertion delay.
set ::clock_tree_built [expr {$reference eq "mean"}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(EDIT)]} {
  puts "budget: applying $::env(EDIT)"
  source $::env(EDIT)
}

# Read the parasitics again, since the constraints' loads came after them
read_spef $top_spef

# Count drivers without parasitics
# Tie cells and partition outputs that nothing reads have no wire and are
# left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin] || [string match {\[*} $pin]} { continue }
  if {[regexp {/L_(HI|LO)$} $pin]} { continue }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] < 2 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  lappend missing $pin
}
verdict [expr {[llength $missing] == 0}] \
  "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# Report where the budgets count from
# The mean is measured behind the tree in both cases; the delays already set
# keep their reference. An SDC written by the timer names its reference pins
# and does not read the sign-off's helper, so it is read here.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set clock_mean [mean_clock_arrival core_clk]
puts [format "budget: %s %-4s core_clk mean arrival at the top's registers %.3f ns, budgets count from %.3f ns" \
  $corner $reference $clock_mean [expr {$reference eq "mean" ? $clock_mean : 0.0}]]

# Worst slack of each port group, and the port where it lies
set groups {
  "rec_ in"  {inputs  {rec_ready}}
  "rec_ out" {outputs {rec_data[*] rec_valid rec_first rec_last}}
  "reg_ in"  {inputs  {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  "reg_ out" {outputs {reg_ack reg_rdata[*]}}
}
dict for {group item} $groups {
  lassign $item direction patterns
  set ports [get_ports $patterns]
  set results {}
  set open {}
  set unread {}
  foreach port $ports {
    # An input that drives nothing (the register port's unused data bits)
    # starts no path, so it is named and left out.
    if {$direction eq "inputs"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread [get_full_name $port]
      continue
    }
    set side [expr {$direction eq "inputs" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend open "[get_full_name $port] $delay"
        lappend slacks {}
        continue
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    lappend results [list [get_full_name $port] {*}$slacks]
  }
  if {[llength $unread] > 0} {
    puts "budget: $group: [llength $unread] inputs drive nothing and start no path: [join $unread { }]"
  }
  verdict [expr {[llength $open] == 0}] \
    "$group: [llength $ports] ports ([llength $unread] unread), [llength $open] checks without a timed path[expr {[llength $open] ? ", such as [lrange $open 0 2]" : ""}]"
  set line [format "budget: %s %-4s %-8s" $corner $reference $group]
  foreach index {1 2} label {setup hold} {
    set timed [lsearch -all -inline -not -index $index $results {}]
    if {[llength $timed] == 0} {
      append line [format "  %s   none" $label]
      continue
    }
    set worst [lindex [lsort -real -index $index $timed] 0]
    set slack [lindex $worst $index]
    append line [format "  %s %+7.3f ns at %-14s" $label $slack [lindex $worst 0]]
    if {$reference eq "mean"} {
      verdict [expr {$slack >= 0.0}] [format "%s %s %s slack %+.3f ns at %s" $corner $group $label $slack [lindex $worst 0]]
    }
  }
  puts $line
}

finish
