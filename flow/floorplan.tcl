# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_size {cell} {
  set master [[ord::get_db] findMaster $cell]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Place inst with its rotated outline's lower left corner at x y.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-40s %-5s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc make_all_tracks {} {
  foreach {layer pitch} $::tracks {
    lassign $pitch x_pitch y_pitch x_offset y_offset
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
  }
}

lassign [master_size $bank_master] bank_length bank_depth
lassign [master_size $filter_master] filter_length filter_depth
lassign $core_space space_bottom space_top space_left space_right

set pin_exclude {}
if {$level eq "plf_link"} {

  # Size the outline
  # Rotated banks are bank_depth wide. Each column holds two banks flush with
  # the core's north and south edges, two halos apart, and keeps a halo
  # towards the spine. The drain and the port registers sit at the spine's
  # south end, beside the pins.
  set column_width [expr {$bank_depth + $halo}]
  set core_height [snap [expr {2 * $bank_length + 2 * $halo}] $row_height]
  set column_keepout [expr {2 * $column_width * $core_height}]
  set filter_keepout [expr {($filter_depth + 2 * $halo) * ($filter_length + 2 * $halo)}]
  set free_area [expr {$cell_area_um2 / $utilization}]
  set core_width [snap [expr {($free_area + $column_keepout + $filter_keepout) / $core_height}] $site_width]
  set spine [expr {$core_width - 2 * $column_width}]
  puts [format "outline: core %.2f x %.2f um, spine %.2f um, free %.0f um2 for %.0f um2 of cells" \
    $core_width $core_height $spine \
    [expr {$core_width * $core_height - $column_keepout - $filter_keepout}] $cell_area_um2]

  set core_x0 $space_left
  set core_y0 $space_bottom
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $space_right}] [expr {$core_y1 + $space_top}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  make_all_tracks

  # Place the bank columns
  # West banks turn R90 and east banks R270, so that their pin edges face the spine.
  foreach {side names} $bank_columns {
    lassign $names north_name south_name
    if {$side eq "west"} {
      set x $core_x0
      set orient R90
    } else {
      set x [expr {$core_x1 - $bank_depth}]
      set orient R270
    }
    put_macro [find_macro $bank_master "${north_name}\\M"] $x [expr {$core_y1 - $bank_length}] $orient
    put_macro [find_macro $bank_master "${south_name}\\M"] $x $core_y0 $orient
  }

  # Place the filter SRAM in the north half of the spine, pins east
  set spine_x0 [expr {$core_x0 + $column_width}]
  set filter_x [snap [expr {$spine_x0 + ($spine - $filter_depth) / 2}] $site_width]
  set filter_y [snap [expr {$core_y0 + $filter_centre * $core_height - $filter_length / 2}] $row_height]
  set filter [find_macros $filter_master {u_filter_ram\M}]
  if {[llength $filter] == 1} {
    put_macro $filter $filter_x $filter_y R90
  } else {
    puts "floorplan: warning: [llength $filter] filter SRAMs in the netlist, none placed"
  }

  # Pins
  # Link pins enter over the spine. Every pin to the top leaves the south
  # edge at the spine's east end, so that mirrored copies face each other.
  # The row is longer by south_pin_spread than the pins need at two tracks
  # apart on each vertical pin layer.
  set spine_x1 [expr {$core_x1 - $column_width}]
  set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
  set north_ports [get_ports $north_pins]
  set south_ports {}
  foreach port [get_ports *] {
    if {[lsearch -exact $north_ports $port] < 0} { lappend south_ports $port }
  }
  set pin_pitch [expr {2 * [lindex [dict get $tracks [lindex $pin_layers 0]] 0]}]
  set south_span [expr {min($spine, $south_pin_spread * [llength $south_ports] * $pin_pitch / [llength $pin_layers])}]
  set north_region [format "top:%.2f-%.2f" [expr {$spine_centre - $north_pin_span / 2}] \
    [expr {$spine_centre + $north_pin_span / 2}]]
  set south_region [format "bottom:%.2f-%.2f" [expr {$spine_x1 - $south_span}] $spine_x1]
  set_io_pin_constraint -pin_names $north_ports -region $north_region
  set_io_pin_constraint -pin_names $south_ports -region $south_region
  puts "pins: [llength $north_ports] on $north_region, [llength $south_ports] on $south_region"

} else {

  # Size the die's width
  # The four partitions stand in a row along the north edge, each turned as
  # the settings give.
  set link_master [$db findMaster plf_link]
  set link_width [microns [$link_master getWidth]]
  set link_height [microns [$link_master getHeight]]
  set die_width [snap [expr {4 * $link_width + 3 * $channel}] $site_width]
  set core_width [snap_down [expr {$die_width - $space_left - $space_right}] $site_width]
  set core_x0 $space_left
  set core_y0 $space_bottom
  set core_x1 [expr {$core_x0 + $core_width}]
  set links {}
  for {set n 0} {$n < 4} {incr n} {
    set inst [find_macro plf_link "u_link${n}\\M"]
    $inst setOrient [lindex $link_orients $n]
    $inst setLocation [dbu [expr {$n * ($link_width + $channel)}]] 0
    lappend links $inst
  }

  # Find each partition's row of pins to the top
  proc south_pins {inst} {
    set bottom [[$inst getBBox] yMin]
    set found {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
      set box [$iterm getBBox]
      if {[$box yMin] > $bottom + [dbu 1.0]} { continue }
      lappend found [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [lsort -real $found]
  }
  set pin_rows {}
  foreach inst $links {
    set xs [south_pins $inst]
    lappend pin_rows [list [lindex $xs 0] [lindex $xs end]]
    puts [format "pins: %s has %d pins to the top from %.2f to %.2f um" [$inst getName] [llength $xs] {*}[lindex $pin_rows end]]
  }

  # Choose the output SRAM's place
  # At the strip's east end it lies below the last partition's pin row,
  # beside the rec_ pins. Otherwise it is centred on the widest stretch
  # between two pin rows, where nets that pass it come from the strip on
  # either side and can use Metal5 over it.
  if {$sram_place eq "end"} {
    set sram_x [snap_down [expr {$core_x1 - $bank_length}] $site_width]
  } else {
    set stretch {0 0}
    set edge $core_x0
    foreach row [concat [lsort -real -index 0 $pin_rows] [list [list $core_x1 $core_x1]]] {
      lassign $row row_x0 row_x1
      if {$row_x0 - $edge > [lindex $stretch 1] - [lindex $stretch 0]} {
        set stretch [list $edge $row_x0]
      }
      set edge [expr {max($edge, $row_x1)}]
    }
    lassign $stretch free_x0 free_x1
    puts [format "pins: the widest stretch free of pins runs from %.2f to %.2f um (%.2f um)" \
      $free_x0 $free_x1 [expr {$free_x1 - $free_x0}]]
    set sram_x [snap [expr {($free_x0 + $free_x1 - $bank_length) / 2}] $site_width]
  }
  set span_x0 [expr {$sram_x - $halo}]
  set span_x1 [expr {$sram_x + $bank_length + $halo}]

  # Count the nets that must pass the SRAM
  # The merge window lies west of the SRAM, so every partition pin above or
  # east of it has a net that passes it, and so does the output path to the
  # rec_ pins (or the formatter's data into the output buffer).
  set passing_nets [llength [get_ports rec_*]]
  set above 0
  foreach inst $links {
    foreach x [south_pins $inst] {
      if {$x > $sram_x + $bank_length} {
        incr passing_nets
      } elseif {$x > $sram_x} {
        incr passing_nets
        incr above
      }
    }
  }
  puts [format "pins: %d partition pins stand above the output SRAM at %.2f to %.2f um" \
    $above $sram_x [expr {$sram_x + $bank_length}]]

  # Size the strip
  # It is as tall as the top's cells at 60 % need, and no less than the
  # output SRAM with its halo and a logic band. It is also tall enough for
  # the nets that pass the SRAM, which blocks Metal1 to Metal4 and so leaves
  # them Metal5 over it and the horizontal layers of the band above it.
  # Rows within a halo of the partitions are cut, so the cells' height is
  # counted from the halo down.
  set sram_keepout [expr {($bank_length + 2 * $halo) * ($bank_depth + $halo)}]
  set strip_cells [expr {($cell_area_um2 / $utilization + $sram_keepout) / $core_width + $halo}]
  set strip_band [expr {$bank_depth + $halo + $logic_band}]
  set pitch [lindex [dict get $tracks Metal5] 1]
  set strap [dict get $sram_straps Metal5]
  set straps [expr {floor($bank_depth / [dict get $strap pitch])}]
  set over_sram [expr {floor($bank_depth / $pitch) - $straps * ceil([dict get $strap width] / $pitch + 1)}]
  set band_tracks [expr {max(0.0, $passing_nets / $passing_fill - $over_sram)}]
  set strip_pass [expr {$bank_depth + $band_tracks * $pitch / [llength $passing_layers]}]
  set strip_height [snap [expr {max($strip_cells, $strip_band, $strip_pass, $strip_minimum)}] $row_height]
  puts [format "outline: strip of %.2f um for cells at %.0f %%, %.2f um for the SRAM and its band" \
    $strip_cells [expr {100 * $utilization}] $strip_band]
  puts [format "outline: strip of %.2f um for %d passing nets, with %.0f tracks over the SRAM and %.0f above it" \
    $strip_pass $passing_nets $over_sram $band_tracks]

  # Check the die's area against the limit
  set limits_file [file join [file dirname $flow_dir] signoff $level.limits.toml]
  if {![regexp {figure = "die_area_um2"\s*max = ([0-9.e]+)} [read [open $limits_file]] -> area_limit]} {
    error "no die_area_um2 limit in $limits_file"
  }
  set strip_room [expr {$area_limit / $die_width - $space_bottom - $space_top - $link_height - $north_gap}]
  if {$strip_room < $strip_height} {
    puts [format "outline: warning: the area limit leaves %.2f um for the strip, under the %.2f um it needs" \
      $strip_room $strip_height]
  }
  set link_y [expr {$space_bottom + $strip_height}]
  set core_height [snap [expr {$strip_height + $link_height + $north_gap}] $row_height]
  set die_height [expr {$space_bottom + $core_height + $space_top}]
  puts [format "outline: die %.2f x %.2f um (%.3f mm2, %.2f:1), strip %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height * 1e-6}] [expr {$die_width / $die_height}] \
    $core_width $strip_height]

  set core_y1 [expr {$core_y0 + $core_height}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  make_all_tracks

  # Place the partitions and the output SRAM, its pins facing north
  foreach inst $links {
    put_macro $inst [microns [[$inst getBBox] xMin]] $link_y [$inst getOrient]
  }
  put_macro [find_macro $bank_master {u_out_ram\M}] $sram_x $core_y0 MX

  # Keep rows to the strip and the north band
  # The link pins' port buffers stand in the north band, beside their pins.
  # Without rows there they would land in the strip, and each link net would
  # run down a channel and back up to its partition's north edge. A row that
  # starts on the partitions' north edge is left out: its supply rail would
  # lie half on the partitions' Metal1 obstruction (four shorts in the first
  # routed layouts of the folded floorplan).
  set link_top [expr {$link_y + $link_height}]
  set north_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $link_top + $row_height / 2} {
      lappend north_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] \
        [$row getSiteCount] [$row getSpacing]]
    }
    if {[microns [$box yMax]] > $link_y + 1e-3} { odb::dbRow_destroy $row }
  }

  # Pins
  # Link pins stand straight above the partition pins that they feed.
  set north_y $die_height
  set placed 0
  foreach port [get_ports {lnk*}] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "plf_link"} { set target $iterm }
    }
    if {$target eq {}} {
      error "top port $name does not reach a partition pin"
    }
    set box [$target getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$north_y - 1.0}]] -force_to_die_boundary
    incr placed
  }
  puts "pins: $placed link pins above their partitions"

  # Keep the rec_ pins above an SRAM that reaches the east edge
  set strip_top [expr {$core_y0 + $strip_height}]
  set rec_y0 [expr {$span_x1 >= $core_x1 ? $core_y0 + $bank_depth + $halo : $core_y0}]
  set_io_pin_constraint -pin_names [get_ports {rec_*}] \
    -region [format "right:%.2f-%.2f" $rec_y0 $strip_top]
  set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
    -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$core_x0 + 20}]]
  set_io_pin_constraint -pin_names [get_ports {time_base* reg_* scan_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 40}] $core_x1]

  # Keep the south pins out of the output SRAM's span
  set pin_exclude [list -exclude [format "bottom:%.2f-%.2f" $span_x0 $span_x1]]
}

# Cut rows under macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Restore the north band's rows, which the partitions' halos cut
if {$level eq "plf_top"} {
  foreach row [$block getRows] {
    if {[microns [[$row getBBox] yMin]] >= $link_top - 1e-3} { odb::dbRow_destroy $row }
  }
  foreach row $north_rows {
    lassign $row name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
  puts "rows: [llength $north_rows] rows in the north band for the link pins' port buffers"
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks \
  {*}$pin_exclude

save_stage 2_floorplan
