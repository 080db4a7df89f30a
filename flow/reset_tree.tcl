# Reset trees

set block [ord::get_db_block]
set reset_start [clock seconds]
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq ""} { return 0 }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc span_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Move a point off the macros and their halos
# A buffer put on a macro would be legalized far from its loads.
proc clear_of_macros {point} {
  lassign $point x y
  foreach box $::reset_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1.0}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1.0}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 14.0)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 4.0)}]
  return [list $x $y]
}

# Net that a reset source drives: a port, through its port buffer, or a
# synchronizer's scan bypass mux
proc source_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 1 && [is_repeater [[lindex [$net getITerms] 0] getInst]]} {
      set net [output_net [[lindex [$net getITerms] 0] getInst]]
    }
    return $net
  }
  set last {}
  foreach inst [$block getInsts] {
    if {[string first "$name.stage" [$inst getName]] == 0 && [$inst findITerm RESET_B] ne "NULL"} {
      if {$last eq {} || [$inst getName] > [$last getName]} { set last $inst }
    }
  }
  if {$last eq {}} { error "no reset synchronizer $name" }
  set net [[$last findITerm Q] getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} { continue }
      if {[string match *mux* [[$inst getMaster] getName]]} { return [output_net $inst] }
      if {[string match *buf* [[$inst getMaster] getName]]} { set next [output_net $inst] }
    }
    if {$next eq {}} { break }
    set net $next
  }
  error "no scan bypass behind $name"
}

proc expand_sources {names} {
  set found {}
  foreach name $names {
    if {![string match {*\**} $name]} {
      lappend found $name
      continue
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "$name*" [$inst getName]] && [regexp {^(.*)\.stage} [$inst getName] -> prefix]} {
        lappend found $prefix
      }
    }
  }
  return [lsort -unique $found]
}

# Cut points into groups of at most count members and, where span is given,
# no wider than span, by halving along the longer side at the median
proc split_groups {items count span} {
  if {[llength $items] == 0} { return {} }
  set groups [expr {int(ceil(double([llength $items]) / $count))}]
  set points [lmap item $items { lindex $item 1 }]
  if {$groups <= 1 && ($span <= 0 || [llength $items] == 1 || [span_of $points] <= $span)} {
    return [list $items]
  }
  set groups [expr {max($groups, 2)}]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set u [lindex $a 1 $axis]
    set v [lindex $b 1 $axis]
    expr {$u < $v ? -1 : ($u > $v ? 1 : 0)}
  }} $axis] $items]
  set first [expr {$groups / 2}]
  set cut [expr {round(double([llength $items]) * $first / $groups)}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $count $span] \
    [split_groups [lrange $sorted $cut end] $count $span]]
}

# Put a tree buffer at point in front of the given load pins
proc tree_buffer {loads point} {
  set inst [insert_buffer -buffer_cell [lindex $::reset_buffers end-1] -load_pins [lmap iterm $loads { pin_of $iterm }] \
    -location [clear_of_macros $point] -buffer_name reset_tree -net_name reset_tree]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::reset_tree_cells $inst
  return [$inst findITerm A]
}

# Buffer a long wire from driver to load every span microns
proc chain_wire {from iterm} {
  set to [pin_place $iterm]
  set length [distance $from $to]
  set count [expr {int(ceil($length / $::reset_span)) - 1}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set iterm [tree_buffer [list $iterm] $point]
  }
}

# Size a tree buffer for the pins and the wire that it drives
proc size_buffer {inst} {
  set net [output_net $inst]
  set load 0.0
  set points [list [pin_place [$inst findITerm X]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_lib_pins -quiet "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} { set load [expr {$load + [get_property [lindex $pin 0] capacitance]}] }
    lappend points [pin_place $iterm]
  }
  set length [expr {[span_of $points] * ([llength $points] > 3 ? 1.2 : 1.0)}]
  set load [expr {$load + $length * $::wire_capacitance}]
  foreach {cell most} $::reset_buffers {
    if {$load <= $most} { break }
  }
  if {[[$inst getMaster] getName] ne $cell} { replace_cell [get_cells [$inst getName]] $cell }
}

# Register reset pins outside the synchronizers go into the tree. Other
# loads (the synchronizers, gates, block pins) hang on the first buffer,
# so that they see the reset as early as its source allows.
proc tree_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} { return 0 }
  foreach pattern $::scan_keep_out {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  return 1
}

# Find the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
}
set reset_macro_boxes $macro_boxes

# Build each reset tree
set reset_tree_cells {}
foreach source [expand_sources $reset_sources] {
  set net [source_net $source]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }

  # Give a reset port that placement left without a buffer its port buffer
  # The tree is built from a driving pin, which such a port's net lacks.
  set bterm [[ord::get_db_block] findBTerm $source]
  if {$driver eq {} && $bterm ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell [lindex $::reset_buffers end-1] -net [get_nets [$net getName]] \
      -location [clear_of_macros $point] -buffer_name reset_port -net_name reset_port
    set net [source_net $source]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    puts "reset: $source: port buffer added"
  }
  if {$driver eq {}} { error "reset $source: no driver on [$net getName]" }

  # Take out buffers that earlier steps left on the net
  # A tree built before is opened first, so that its buffers can go.
  set old {}
  set wave [list $net]
  while {[llength $wave] > 0} {
    set next {}
    foreach item $wave {
      $item setDoNotTouch 0
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} { continue }
        if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
          error "reset $source: inverter [$inst getName] in the tree"
        }
        $inst setDoNotTouch 0
        lappend old [$inst getName]
        lappend next [output_net $inst]
      }
    }
    set wave $next
  }
  if {[llength $old] > 0} {
    remove_buffers [get_cells $old]
    set net [source_net $source]
    puts "reset: $source: [llength $old] buffers taken out"
  }

  set tree {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
    if {[tree_sink $iterm]} {
      lappend tree [list $iterm [pin_place $iterm]]
    } else {
      lappend direct [list $iterm [pin_place $iterm]]
    }
  }

  # Take a port buffer into the tree, or buffer a synchronizer's output
  # beside its mux
  set first_cells [llength $reset_tree_cells]
  if {[is_repeater [$driver getInst]]} {
    [$driver getInst] setDoNotTouch 0
    lappend reset_tree_cells [$driver getInst]
  } else {
    tree_buffer [lmap item [concat $tree $direct] { lindex $item 0 }] [pin_place $driver]
  }

  # Group the other loads by place
  # Where they are all there is and lie close together, the root drives them.
  set direct_loads 0
  set direct_groups [split_groups $direct $reset_fanout $reset_span]
  foreach group $direct_groups {
    if {[llength $group] > 1 && ([llength $tree] > 0 || [llength $direct_groups] > 1)} {
      tree_buffer [lmap item $group { lindex $item 0 }] [centroid [lmap item $group { lindex $item 1 }]]
    }
    incr direct_loads
  }

  # Group the register pins level by level up to one top buffer
  # Without other loads the root drives the last level itself, so the tree
  # is a level shorter where it can be.
  set levels 0
  set items $tree
  while {[llength $items] > 0 && ($levels == 0 || [llength $items] > $reset_fanout || \
      ($direct_loads > 0 && [llength $items] > 1))} {
    set span [expr {$levels == 0 ? $reset_span : 0}]
    set groups [split_groups $items $reset_fanout $span]
    set items {}
    foreach group $groups {
      set input [tree_buffer [lmap item $group { lindex $item 0 }] [centroid [lmap item $group { lindex $item 1 }]]]
      lappend items [list $input [pin_place $input]]
    }
    incr levels
  }

  # Buffer the long wires between the levels
  foreach inst [lrange $reset_tree_cells $first_cells end] {
    set from [pin_place [$inst findITerm X]]
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && [distance $from [pin_place $iterm]] > $reset_span} {
        chain_wire $from $iterm
      }
    }
  }

  # Size the new buffers, twice so that each sees the sizes of its loads
  set cells [lrange $reset_tree_cells $first_cells end]
  foreach pass {1 2} {
    foreach inst [lreverse $cells] { size_buffer $inst }
  }
  puts [format "reset: %-34s %5d register pins, %2d other loads, %2d levels, %4d buffers" \
    $source [llength $tree] [llength $direct] $levels [llength $cells]]
}

# Keep the trees as built
# Later repairs would otherwise take their buffers out, size them for area,
# and split their nets with buffers of their own. Routing opens the nets
# again for its antenna diodes.
set tree_nets [lmap inst $reset_tree_cells { [output_net $inst] getName }]
set_dont_touch [get_cells [lmap inst $reset_tree_cells { $inst getName }]]
set_dont_touch [get_nets $tree_nets]
puts "reset: [llength $reset_tree_cells] tree buffers after [expr {[clock seconds] - $reset_start}] s"
