# Routing

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scenes.tcl]

open_scene_stage 6_cts
set block [ord::get_db_block]
set start [clock seconds]

# Remove repair cells that drive nothing
# Rebuffering can leave a buffer or inverter whose loads all moved to
# another driver. Removing one can strand its driver, so repeat until none
# is left. The spare gates drive nothing either, and are held.
set removed 0
while 1 {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isSequential] || [$inst isDoNotTouch]} { continue }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0} { lappend dangling $inst }
  }
  if {[llength $dangling] == 0} { break }
  foreach inst $dangling {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
  incr removed [llength $dangling]
}
puts "route: $removed cells that drove nothing removed"
stage_effort $route_effort

set_routing_layers -signal $signal_layers
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Hold back the layers over the SRAMs
foreach inst [$block getInsts] {
  if {![info exists over_sram_adjustments] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach {layer share} $over_sram_adjustments {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $share
  }
}

# Put a diode beside every partition input and every gate a partition drives
# The partition's abstract carries no antenna areas, so the checks cannot see
# how much metal of the top ends on its gates, or on the top's gates behind a
# long wire from its outputs.
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set inst [odb::dbInst_create $block $master "partition_diode_[incr ::diode_count]"]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set diode_count 0
set skipped 0
if {$level eq "plf_top"} {
  set row_top 0
  foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
  }
  foreach partition [find_macros plf_link {u_link}] {
    set middle [expr {([[$partition getBBox] yMin] + [[$partition getBBox] yMax]) / 2}]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$iterm isInputSignal]} {
        # Link pins on the north edge have no rows beside them; their nets
        # come straight from the die's own pins.
        if {[$box yMin] > $middle} {
          incr skipped
          continue
        }
        add_diode $net $x [expr {[microns $row_top] - $row_height}]
      } else {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} { continue }
          lassign [[$load getInst] getLocation] lx ly
          add_diode $net [microns $lx] [microns $ly]
        }
      }
    }
  }
  global_connect
  detailed_placement
  check_placement
  puts "route: $diode_count diodes at partition pins and the gates they drive, $skipped north pins left out"
}

# Keep the top's wires off the partitions' sides
# The router holds a narrow wire 0.21 um from a partition's blocked area,
# while the deck wants 0.24 um from the wide shapes at the partition's edge
# (M4.e), so a strip of 0.24 um beside each side is blocked on every signal
# layer. The sides carry no pins.
if {$level eq "plf_top"} {
  lassign [split $signal_layers -] lowest highest
  set tech [ord::get_db_tech]
  set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
  set strip [dbu 0.24]
  set strips 0
  foreach partition [find_macros plf_link {u_link}] {
    set box [$partition getBBox]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} { continue }
      set routing_level [$layer getRoutingLevel]
      if {$routing_level < [lindex $levels 0] || $routing_level > [lindex $levels 1]} { continue }
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
      odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
      incr strips 2
    }
  }
  puts "route: $strips strips of 0.24 um blocked beside the partitions' sides"
}

# Judge the partitions' inputs as sign-off does
if {$level eq "plf_top"} {
  puts "route: [gate_partition_pins_at_pin_layer plf_link] partition inputs gated from their pin layer"
}

# Route globally
# Any overflow stops the stage here.
global_route -congestion_report_file $stage_dir/7_route_congestion.rpt -verbose
puts "route: global route after [expr {[clock seconds] - $start}] s"

# Repair on global routes
estimate_parasitics -global_routing
report_scenes route-global
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_scenes route-repaired
puts "route: repaired on global routes after [expr {[clock seconds] - $start}] s"

# Protect gates from long wires
set held [open_held_nets]
repair_antennas $diode_cell -ratio_margin $antenna_margin
hold_nets $held
check_placement

# Route in detail
detailed_route -output_drc $stage_dir/7_route_drc.rpt -verbose 1
set markers [finish_markers]
puts "route: detailed route after [expr {[clock seconds] - $start}] s, $markers markers left"

# Check the antennas
# Repairs on extracted wires follow in the ECO stage.
set antennas [check_antennas -report_file $stage_dir/7_route_antennas.rpt]
puts "route: $markers markers, $antennas antenna faults"

# Report
report_scenes route
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > $stage_dir/7_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -scenes {func_fast shift_fast} \
  > $stage_dir/7_route_hold.rpt
report_path_causes $stage_dir/7_route_failing.tsv

save_stage 7_route
