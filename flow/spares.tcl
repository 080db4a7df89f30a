# Spare gates

set block [ord::get_db_block]
set db [ord::get_db]

# Find the rows of logic
# At the top these are the strip's rows, below the partitions.
set logic_top [microns [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plf_link"} {
    set logic_top [expr {min($logic_top, [microns [[$inst getBBox] yMin]])}]
  }
}
set logic_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $logic_top + 1e-3} {
    lappend logic_rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set rows_x0 [tcl::mathfunc::min {*}[lmap row $logic_rows { lindex $row 0 }]]
set rows_y0 [tcl::mathfunc::min {*}[lmap row $logic_rows { lindex $row 1 }]]
set rows_x1 [tcl::mathfunc::max {*}[lmap row $logic_rows { lindex $row 2 }]]
set rows_y1 [tcl::mathfunc::max {*}[lmap row $logic_rows { lindex $row 3 }]]
set rows_width [expr {$rows_x1 - $rows_x0}]
set rows_height [expr {$rows_y1 - $rows_y0}]

# Choose the grid of groups
# A group stands at the centre of its grid cell, so that no point of the
# cell lies farther from it than half the cell's diagonal. That is held to
# 90 % of the reach, which leaves room for legalization and for the group's
# own extent, and the grid with the fewest cells is taken.
set radius [expr {0.9 * $spare_reach}]
set grid {}
for {set columns 1} {$rows_width / $columns / 2 > $radius / 4} {incr columns} {
  set half_x [expr {$rows_width / $columns / 2}]
  if {$half_x >= $radius} { continue }
  set grid_rows [expr {max(1, int(ceil($rows_height / 2 / sqrt($radius ** 2 - $half_x ** 2))))}]
  if {$grid eq {} || $columns * $grid_rows < [lindex $grid 0] * [lindex $grid 1]} {
    set grid [list $columns $grid_rows]
  }
}
lassign $grid columns grid_rows
set step_x [expr {$rows_width / $columns}]
set step_y [expr {$rows_height / $grid_rows}]

# Point of the rows nearest x y within a box, or nothing where the box holds no row
proc nearest_row_point {x y box} {
  lassign $box bx0 by0 bx1 by1
  set best {}
  foreach row $::logic_rows {
    lassign $row rx0 ry0 rx1 ry1
    set x0 [expr {max($rx0, $bx0)}]
    set y0 [expr {max($ry0, $by0)}]
    set x1 [expr {min($rx1, $bx1)}]
    set y1 [expr {min($ry1, $by1)}]
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < $::row_height - 1e-3} { continue }
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
  }
  return [lrange $best 0 1]
}

# Place each group at the row point nearest its cell's centre
# A cell with no row, under a macro and its halo, gets no group.
set points {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {$rows_x0 + $i * $step_x}]
    set y0 [expr {$rows_y0 + $j * $step_y}]
    set cell [list $x0 $y0 [expr {$x0 + $step_x}] [expr {$y0 + $step_y}]]
    set point [nearest_row_point [expr {$x0 + $step_x / 2}] [expr {$y0 + $step_y / 2}] $cell]
    if {$point ne {}} { lappend points $point }
  }
}

# Size a group, with a tie cell for every tie_fanout inputs
lassign $spare_tie tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set group_width 0.0
set group_inputs 0
foreach name $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
  set group_width [expr {$group_width + [microns [$master getWidth]]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr group_inputs }
  }
}
set ties [expr {int(ceil(double($group_inputs) / $tie_fanout))}]
set group_width [expr {$group_width + $ties * [microns [$tie_master getWidth]]}]

# Create the groups
# Each group stands in two rows about its point, and the detailed placement
# after the repairs legalizes it with the rest.
set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set names {}
  for {set k 0} {$k < $ties} {incr k} { lappend names [list $tie_name "spare_${group}_tie$k"] }
  set n 0
  foreach name $spare_cells { lappend names [list $name "spare_${group}_$n"]; incr n }

  set row_y [expr {$rows_y0 + floor(($y - $rows_y0) / $row_height) * $row_height}]
  set row_y [expr {min($row_y, $rows_y1 - 2 * $row_height)}]
  set left [expr {$rows_x0 + floor(($x - $group_width / 4 - $rows_x0) / $site_width) * $site_width}]
  set left [expr {min(max($left, $rows_x0), $rows_x1 - $group_width / 2)}]
  set at_x $left
  set at_y $row_y
  set tie_nets {}
  set loads 0
  foreach item $names {
    lassign $item master_name name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $at_x] [dbu $at_y]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set at_x [expr {$at_x + [microns [$master getWidth]]}]
    if {$at_x - $left > $group_width / 2 && $at_y == $row_y} {
      set at_x $left
      set at_y [expr {$row_y + $row_height}]
    }

    if {$master_name eq $tie_name} {
      set net [odb::dbNet_create $block "spare_${group}_low[llength $tie_nets]"]
      [$inst findITerm $tie_pin] connect $net
      lappend tie_nets $net
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
      $iterm connect [lindex $tie_nets [expr {$loads / $tie_fanout}]]
      incr loads
    }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  incr group
}

# Keep repairs off the spares and their ties
foreach inst $spares { $inst setDoNotTouch 1 }
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
puts [format "spares: %d groups on a grid of %d x %d cells of %.1f x %.1f um over %.1f x %.1f um of rows" \
  $group $columns $grid_rows $step_x $step_y $rows_width $rows_height]
puts [format "spares: %d gates and %d tie cells a group, %d cells and %.0f um2 in all" \
  [llength $spare_cells] $ties [llength $spares] $spare_area]

# Keep free sites beside the register block
# ECO 1 found every site near the block's read registers taken. A
# placement blockage north of them, or south where the strip ends, keeps a
# room of free sites until the final fill, and an ECO takes that fill out.
if {[info exists spare_room]} {
  lassign $spare_room room_width room_rows
  set readers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $register_port [$bterm getName]]} { continue }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq {}} { break }
      set inst [$driver getInst]
      if {[string match "${register_block}.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend readers $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { break }
      set net [$input getNet]
    }
  }
  if {[llength $readers] == 0} { error "no register of $register_block drives a $register_port port" }
  set boxes [lmap inst $readers { $inst getBBox }]
  set block_x0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
  set block_y0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set block_x1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  set block_y1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]

  set room_height [expr {$room_rows * $row_height}]
  set room_y0 [expr {$rows_y0 + ceil(($block_y1 - $rows_y0) / $row_height - 1e-6) * $row_height}]
  if {$room_y0 + $room_height > $rows_y1} {
    set room_y0 [expr {$rows_y0 + floor(($block_y0 - $rows_y0) / $row_height + 1e-6) * $row_height - $room_height}]
  }
  set room_x0 [expr {$rows_x0 + round((($block_x0 + $block_x1 - $room_width) / 2 - $rows_x0) / $site_width) * $site_width}]
  set room_x0 [expr {min(max($room_x0, $rows_x0), $rows_x1 - $room_width)}]
  set room [list $room_x0 $room_y0 [expr {$room_x0 + $room_width}] [expr {$room_y0 + $room_height}]]
  odb::dbBlockage_create $block {*}[lmap value $room { dbu $value }]
  puts [format "spares: %d read registers of %s in %.1f %.1f %.1f %.1f, room of %.0f sites kept in %.1f %.1f %.1f %.1f" \
    [llength $readers] $register_block $block_x0 $block_y0 $block_x1 $block_y1 \
    [expr {$room_rows * round($room_width / $site_width)}] {*}$room]
}
