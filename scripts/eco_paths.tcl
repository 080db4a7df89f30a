# Slack through the pins that an ECO touches

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set side [expr {$corner eq "fast" ? "min" : "max"}]

# Read the level at one corner
foreach lib [dict get $libs $corner] { read_liberty $lib }
if {[info exists ::env(LINK_LIB)]} { read_liberty $::env(LINK_LIB) }
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# Report the worst path through each pin
set missing 0
set out [open $::env(REPORT) w]
puts $out [format "%-70s %9s  %s" "pin ($corner corner, [expr {$side eq "max" ? "setup" : "hold"}])" "slack" "endpoint"]
foreach name [split [string trim [read [open $::env(PINS_FILE)]]] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out [format "%-70s %9s" $name "no pin"]
    incr missing
    continue
  }
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-70s %9s" $name "unclocked"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-70s %9.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "eco paths: [expr {$missing ? "$missing pins not found" : "every pin found"}], report in $::env(REPORT)"
exit [expr {$missing > 0}]
