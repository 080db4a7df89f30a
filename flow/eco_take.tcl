# New cells of a functional ECO

# Place each new cell at the median of the pins that it connects
# The netlist take leaves a new cell wherever it finds room, which put two
# gates of the ID read 400 um from their register and missed setup by 3.5 ns.
# Each cell goes to the median place of the other pins on its nets, new cells
# included, so a string of new cells settles between its kept ends over the
# passes. Nets of more than 32 pins join distant logic and are left out.
proc place_new_cells {old_cells} {
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} { lappend new $inst }
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 32} { continue }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} { continue }
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} { continue }
      set middle [expr {[llength $xs] / 2}]
      $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
      $inst setPlacementStatus PLACED
    }
  }
  return [llength $new]
}

# Seat each new gate near its place, in the site of a kept cell where need be
# The new cells are legalized first with every kept cell locked. The strip's
# west end, where the ID read's register stands, is full (four fill cells in
# 450 x 320 um), so there a new gate went 400 um away and the read missed
# setup by 2.0 ns, and kept cells pushed aside to make room went up to 670 um.
# A gate legalized more than 50 um from its place takes the site of a kept
# logic cell within 20 um of it instead, one at least as wide, off the clock
# and reset trees and with more than 1.5 ns of setup slack on every pin, and
# that cell is legalized elsewhere. Tie cells drive constants and go wherever
# there is room.
proc seat_new_cells {old_cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set near [expr {50 * $units}]
  set reach [expr {20 * $units}]
  set kept {}
  set new {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { lappend kept $inst }
    } else {
      lappend new $inst
    }
  }
  foreach inst $kept { $inst setPlacementStatus LOCKED }
  set target [dict create]
  foreach inst $new { dict set target [$inst getName] [$inst getLocation] }
  detailed_placement

  set evicted {}
  foreach inst $new {
    set master [$inst getMaster]
    if {[string match *tie* [$master getName]]} { continue }
    lassign [dict get $target [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    if {abs($legal_x - $x) + abs($legal_y - $y) <= $near} { continue }
    set best {}
    set best_distance {}
    foreach other $kept {
      if {[$other getPlacementStatus] ne "LOCKED"} { continue }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance > $reach || ($best ne {} && $distance >= $best_distance)} { continue }
      set other_master [$other getMaster]
      if {[$other_master getWidth] < [$master getWidth] || [$other_master getHeight] != [$master getHeight]} { continue }
      if {[$other_master isSequential] || [regexp {^(clk|reset_tree|ANTENNA|partition_diode)} [$other getName]]} { continue }
      if {[regexp {tie|antenna|dly|lgcp} [$other_master getName]]} { continue }
      set on_tree 0
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_tree 1 }
      }
      if {$on_tree} { continue }
      set slack 1e9
      foreach pin [get_pins -quiet -of_objects [get_cells [$other getName]]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
      }
      if {$slack < 1.5} { continue }
      set best $other
      set best_distance $distance
    }
    if {$best eq {}} { continue }
    $inst setOrient [$best getOrient]
    $inst setLocation {*}[$best getLocation]
    $inst setPlacementStatus FIRM
    $best setPlacementStatus PLACED
    lappend evicted [$best getName]
  }

  # Legalize the evicted cells
  if {[llength $evicted] > 0} { detailed_placement }
  foreach inst [concat $kept $new] { $inst setPlacementStatus PLACED }
  return $evicted
}
