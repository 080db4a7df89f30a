# Placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan
set block [ord::get_db_block]
set start [clock seconds]

stage_effort $place_effort

# Registers that an SRAM's data pins reach through at most three gates, each
# with its pin and the gates on the way.
proc read_registers {macro} {
  set found {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} { continue }
    set paths [list [list [$pin getNet] {}]]
    for {set depth 0} {$depth < 4 && [llength $paths] > 0} {incr depth} {
      set next {}
      foreach path $paths {
        lassign $path net gates
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          if {[odb::dbStringProperty_find $inst scan_clock] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found [list $inst $pin $gates] }
          } elseif {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] [concat $gates [list $inst]]]
              }
            }
          }
        }
      }
      set paths $next
    }
  }
  return $found
}

# Keep SRAM read registers beside the pins
# A read leaves about 0.8 ns after the access, so every register that an
# SRAM output reaches through at most three gates is held to a band in front
# of that SRAM's pin edge, just past its halo. The placer keeps other cells
# out of such a band, so it is only as deep as its registers need at half
# density, and beside a rotated bank one register wide.
set claims [dict create]
set read_pins [dict create]
set read_bands [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
    foreach item [read_registers $inst] {
      lassign $item flop pin gates
      dict lappend claims [$flop getName] [$inst getName]
      dict set read_pins [$flop getName] $pin
      foreach gate $gates {
        dict lappend claims [$gate getName] [$inst getName]
        dict set read_pins [$gate getName] $pin
      }
    }
  }
}
set core [$block getCoreArea]
foreach sram $srams {
  set box [$sram getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  set pin [[$sram findITerm A_CLK] getBBox]
  set px [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set py [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set side [lindex [lsort -real -index 1 [list \
    [list west [expr {$px - $x0}]] [list east [expr {$x1 - $px}]] \
    [list south [expr {$py - $y0}]] [list north [expr {$y1 - $py}]]]] 0 0]
  set members {}
  set member_area 0.0
  dict for {flop owners} $claims {
    if {[llength [lsort -unique $owners]] == 1 && [lindex $owners 0] eq [$sram getName]} {
      set inst [$block findInst $flop]
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} { continue }
  set widest [tcl::mathfunc::max {*}[lmap inst $members { microns [[$inst getMaster] getWidth] }]]
  if {$side in {west east}} {
    set depth [expr {$member_area / 0.5 / ($y1 - $y0)}]
    set depth [expr {ceil(max($depth, $widest + 4 * $site_width) / $site_width) * $site_width}]
  } else {
    set depth [expr {$member_area / 0.5 / ($x1 - $x0)}]
    set depth [expr {ceil($depth / $row_height) * $row_height}]
  }
  set near [expr {$halo}]
  set far [expr {$halo + $depth}]
  switch $side {
    west  { set band [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] }
    east  { set band [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] }
    south { set band [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]] }
    north { set band [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]] }
  }
  lassign $band bx0 by0 bx1 by1
  set bx0 [expr {max($bx0, [microns [$core xMin]])}]
  set by0 [expr {max($by0, [microns [$core yMin]])}]
  set bx1 [expr {min($bx1, [microns [$core xMax]])}]
  set by1 [expr {min($by1, [microns [$core yMax]])}]
  set region [odb::dbRegion_create $block "read_[$sram getId]"]
  odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  foreach flop $members {
    $region addInst $flop
    dict set read_bands [$flop getName] [list $side $bx0 $by0 $bx1 $by1]
  }
  puts [format "place: %3d read registers and gates of %s held %s of it in %.1f %.1f %.1f %.1f" \
    [llength $members] [$sram getName] $side $bx0 $by0 $bx1 $by1]
}

# Keep the north band for the link pins' port buffers
# The top's rows above the partitions serve only the buffers of the link
# pins. The strip's cells would otherwise spill into them when the strip is
# full, and every net from there to the strip would cross a partition on
# TopMetal1, the only layer free over it.
set north_band {}
set link_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plf_link"} {
    set y [[$inst getBBox] yMax]
    if {$link_top eq {} || $y > $link_top} { set link_top $y }
  }
}
if {$link_top ne {} && [$core yMax] > $link_top} {
  set north_band [list [$core xMin] $link_top [$core xMax] [$core yMax]]
  set north_blockage [odb::dbBlockage_create $block {*}$north_band]
  puts [format "place: north band %.1f um tall kept for the link port buffers" \
    [microns [expr {[$core yMax] - $link_top}]]]
}

# Place globally, chains still open
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density
puts "place: global placement after [expr {[clock seconds] - $start}] s"

# Put each read register across from its own data pin
# Legalizing later moves it no further than its neighbours need.
proc put_read_registers {} {
  set block [ord::get_db_block]
  dict for {name band} $::read_bands {
    lassign $band side bx0 by0 bx1 by1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set pin [[dict get $::read_pins $name] getBBox]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$side in {west east}} {
      set x [expr {($bx0 + $bx1 - $width) / 2}]
      set y [expr {min(max([microns [$pin yMin]] - $height / 2, $by0), $by1 - $height)}]
    } else {
      set x [expr {min(max([microns [$pin xMin]] - $width / 2, $bx0), $bx1 - $width)}]
      set y [expr {($by0 + $by1 - $height) / 2}]
    }
    $inst setLocation [dbu $x] [dbu $y]
  }
  puts "place: [dict size $::read_bands] read registers and gates put across from their pins"
}

put_read_registers

# Add the spare gates, now that global placement has spread the logic
source [file join $flow_dir spares.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc property {inst name} {
  set found [odb::dbStringProperty_find $inst $name]
  if {$found eq "NULL"} { set found [odb::dbIntProperty_find $inst $name] }
  if {$found eq "NULL"} { return {} }
  return [$found getValue]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Order one chain's units up the west half and back down the east half,
# in a serpentine of bands two rows high.
proc order_units {units} {
  set xs [lsort -real [lmap unit $units { lindex [dict get $unit at] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {2 * $::row_height}]
  set west {}
  set east {}
  foreach unit $units {
    lassign [dict get $unit at] x y
    set row [expr {int($y / $band)}]
    set key_x [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $key_x $unit]
    } else {
      lappend east [list [expr {-$row}] $key_x $unit]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $half]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Stitch the scan chains by location
# Each clock's flops are cut into equal shares from west to east, one per chain.
set all_flops [dict create]
set riders [dict create]
foreach inst [$block getInsts] {
  set clock [property $inst scan_clock]
  if {$clock eq {}} { continue }
  dict lappend all_flops $clock $inst
  set next [property $inst scan_next]
  if {$next ne {}} { dict set riders $next 1 }
}
set chain_report {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains {}
  foreach {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} { lappend chains $index }
  }
  if {![dict exists $all_flops $clock]} { error "no scan flops on $clock" }
  set units {}
  foreach inst [dict get $all_flops $clock] {
    if {[dict exists $riders [$inst getName]]} { continue }
    set members [list $inst]
    set next [property $inst scan_next]
    if {$next ne {}} { lappend members [$block findInst $next] }
    set first [property [lindex $members end] scan_first_stage]
    lappend units [dict create at [centre $inst] members $members first $first]
  }
  set units [lsort -real -command {apply {{a b} {
    expr {[lindex [dict get $a at] 0] < [lindex [dict get $b at] 0] ? -1 : 1}
  }}} $units]
  set total [llength [dict get $all_flops $clock]]
  set share [expr {double($total) / [llength $chains]}]
  set count 0
  set groups [dict create]
  foreach unit $units {
    set slot [expr {min(int($count / $share), [llength $chains] - 1)}]
    dict lappend groups [lindex $chains $slot] $unit
    incr count [llength [dict get $unit members]]
  }
  foreach index $chains {
    set ordered [order_units [dict get $groups $index]]
    # No chain ends on a first synchronizer stage
    for {set k [expr {[llength $ordered] - 1}]} {$k >= 0} {incr k -1} {
      if {![dict get [lindex $ordered $k] first]} { break }
    }
    if {$k < 0} { error "chain $index has only first synchronizer stages" }
    set ordered [concat [lreplace $ordered $k $k] [list [lindex $ordered $k]]]

    set net [port_net "scan_in\[$index\]"]
    set length 0
    foreach unit $ordered {
      foreach inst [dict get $unit members] {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
          $q connect $net
        }
        incr length
      }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] { $iterm isInputSignal }] 0]
      if {[llength $loads] == 0} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
      }
    }
    set last [lindex [dict get [lindex $ordered end] members] end]
    lappend chain_report [format "chain %2d on %-9s %5d flops, ends at %s" $index $clock $length [$last getName]]
    if {$length > $chain_limit} {
      puts "place: warning: chain $index holds $length flops, over $chain_limit"
    }
  }
}
foreach line $chain_report { puts "place: $line" }

# Buffer the ports, scan_en and the chains, then repair timing
buffer_ports

# Fence the link port buffers into the north band
# Only they may stand there, and later repair buffers join no group, so
# they stay in the strip.
if {$north_band ne {}} {
  odb::dbBlockage_destroy $north_blockage
  set north_region [odb::dbRegion_create $block north_band]
  $north_region setRegionType EXCLUSIVE
  odb::dbBox_create $north_region {*}$north_band
  set fenced 0
  foreach port [get_ports lnk*] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && [$iterm isInputSignal]} {
        $north_region addInst $inst
        incr fenced
      }
    }
  }
  puts "place: $fenced link port buffers fenced into the north band"
}

# Build the reset trees ahead of the repairs
source [file join $flow_dir reset_tree.tcl]

estimate_parasitics -placement
repair_design
set enable_loads [llength [[port_net scan_en] getITerms]]
puts "place: scan_en port drives $enable_loads pins after buffering"
repair_timing -setup -setup_margin $setup_margin
put_read_registers
detailed_placement
check_placement
puts "place: placed after [expr {[clock seconds] - $start}] s"

# Report
estimate_parasitics -placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "place: utilization %.1f %% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100 * $cell_area / $row_area}] $cell_area $row_area]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts [format "place: %-10s WNS %7.3f ns  TNS %9.3f ns  %d failing ends" $name $worst $tns $failing]
}
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > $stage_dir/5_place_paths.rpt
report_path_causes $stage_dir/5_place_failing.tsv
report_crowding $stage_dir/5_place_congestion.rpt

save_stage 5_place
