# Global route of a placed level

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place
set block [ord::get_db_block]

# Count the nets that pass the strip's SRAM
# A net passes a cut across the SRAM where its pins lie on both sides of the
# cut. The busiest cut is what Metal5 over the SRAM and the band above it
# must carry.
if {$level eq "plf_top"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "plf_link"} { continue }
    set box [$inst getBBox]
    set cuts {}
    for {set x [expr {[$box xMin] + [dbu 10.0]}]} {$x < [$box xMax]} {incr x [dbu 20.0]} {
      lappend cuts $x
    }
    set counts [lrepeat [llength $cuts] 0]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
      set span [$net getTermBBox]
      set k 0
      foreach x $cuts {
        if {[$span xMin] < $x && [$span xMax] > $x} { lset counts $k [expr {[lindex $counts $k] + 1}] }
        incr k
      }
    }
    set busiest [tcl::mathfunc::max {*}$counts]
    set at [microns [lindex $cuts [lsearch -exact $counts $busiest]]]
    puts [format "passing: %d nets pass %s at its busiest cut, x = %.1f um; %d at its west edge, %d at its east edge" \
      $busiest [$inst getName] $at [lindex $counts 0] [lindex $counts end]]
  }
}

# Route without timing and keep the overflow
# The route is a check of the placement: the clock tree and repairs come first
# in the real routing stage, so nothing of it is saved.
set_routing_layers -signal $signal_layers
file delete $stage_dir/5_place_groute.rpt
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $stage_dir/5_place_groute.rpt

# The router writes the report only where an edge is over capacity, so the
# last run's report is removed before the route, and an empty one is written
# when it wrote none. The report is then always newer than the placement, and
# the pictures still have their input.
if {![file exists $stage_dir/5_place_groute.rpt]} {
  set stream [open $stage_dir/5_place_groute.rpt w]
  close $stream
  puts "groute: no gcell edge over capacity, empty congestion report written"
}
puts [format "stage: global route of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
