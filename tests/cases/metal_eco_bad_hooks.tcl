# Router extras that break a metal-only ECO

source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]

# Break each kept part of the layout once the router is done
# The metal-only stage must stop on every one of these: a fill cell moved
# by one site, a tie cell turned, a supply shape removed, a signal wire
# drawn on TopMetal2, and antenna faults on the rerouted nets, here by a
# Metal2 rule a thousand times tighter.
rename finish_markers finish_routed_markers
proc finish_markers {} {
  set markers [finish_routed_markers]
  set block [ord::get_db_block]

  # Move a fill cell and turn a tie cell
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 480}] $y
      puts "bad hooks: moved [$inst getName]"
      break
    }
  }
  set tie [$block findInst spare_0_tie0]
  $tie setOrient [expr {[$tie getOrient] eq "R0" ? "MY" : "R0"}]
  puts "bad hooks: turned spare_0_tie0"

  # Remove a supply shape
  set supply [$block findNet VDD]
  set box [lindex [[lindex [$supply getSWires] 0] getWires] 0]
  odb::dbSBox_destroy $box
  puts "bad hooks: removed a shape of VDD"

  # Draw a signal wire on TopMetal2
  set wire [[$block findNet eco_trial_buffered] getWire]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[ord::get_db_tech] findLayer TopMetal2] ROUTED
  set box [$wire getBBox]
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [expr {[$box xMin] + 10000}] [$box yMin]
  $encoder end
  puts "bad hooks: drew eco_trial_buffered on TopMetal2"

  # Tighten the antenna rule of Metal2 a thousandfold
  set rule [[[ord::get_db_tech] findLayer Metal2] getDefaultAntennaRule]
  $rule setCAR 0.2
  $rule setDiffCAR 3.2
  puts "bad hooks: antenna ratios of Metal2 tightened"
  return $markers
}
