# Global route of a placed level

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place

# Route without timing and keep the overflow
# The route is a check of the placement: the clock tree and repairs come first
# in the real routing stage, so nothing of it is saved.
set_routing_layers -signal $signal_layers
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $stage_dir/5_place_groute.rpt
puts [format "stage: global route of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
