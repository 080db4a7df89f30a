# Metal-only ECO

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir extraction.tcl]

set input $::env(ECO_INPUT)
set patch $::env(ECO_PATCH)
set report_file $stage_dir/8_final_metal.rpt
set start [clock seconds]

# Clear the outputs of an earlier run
# A failed run then leaves no 8_final.odb that make would take as current.
if {[file normalize $input] eq [file normalize $stage_dir/8_final.odb]} {
  error "the ECO would write over its input $input"
}
file mkdir $stage_dir
foreach name {8_final.odb 8_metal_failed.odb} { file delete $stage_dir/$name }

# Read the released layout, both modes at both corners, scan_en held as in sign-off
read_scene_views
read_db $input
if {$level eq "plf_top"} { gate_partition_pins_at_pin_layer plf_link }
set ::clock_tree_built 1
read_scene_constraints 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract, write each corner's SPEF and time each scene on its own
# The kit's rules are nominal, and the typical corner takes them as they are.
# Its min and max rule sets lie about 12 % either side, and the sign-off
# extracts with the same spread.
proc extract_corners {name} {
  extract_routed
  write_spef $::stage_dir/${name}_typ.spef
  set nominal [read [open $::stage_dir/${name}_typ.spef]]
  set at [string first "*C_UNIT 1 PF" $nominal]
  if {$at < 0} { error "no capacitance unit in the extracted SPEF" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::stage_dir/${name}_$corner.spef w]
    puts -nonewline $spef [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    close $spef
  }
  dict for {scene item} $::scenes {
    read_spef -corner $scene $::stage_dir/${name}_[lindex $item 1].spef
  }
}

# Every cell, fill and ties included, with its master, place and status
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

# Layers of each via's shapes, metal and cut
proc via_layers {via} {
  if {![dict exists $::via_layers [$via getName]]} {
    set layers {}
    foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    dict set ::via_layers [$via getName] [lsort -unique $layers]
  }
  return [dict get $::via_layers [$via getName]]
}
set via_layers [dict create]

# Shapes of each signal net's wire, by layer
proc wire_table {} {
  set table [dict create]
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    set layers [dict create]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set item [list [$via getName] {*}[$shape getViaXY]]
          foreach layer [via_layers $via] { dict lappend layers $layer $item }
        } else {
          dict lappend layers [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    dict set table [$net getName] [dict map {layer items} $layers { lsort $items }]
  }
  return $table
}

# Shapes of the supply nets' special wires
proc supply_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { continue }
    set items {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend items [list [$via getName] {*}[$box getViaXY]]
        } else {
          lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set table [$net getName] [lsort $items]
  }
  return $table
}

# Time and check the released layout
extract_corners 8_metal_before
set before [report_scenes metal-before]
foreach corner {typ slow fast} { file delete $stage_dir/8_metal_before_$corner.spef }
set antennas_before [check_antennas]
puts "metal: $antennas_before antenna faults on [file tail $input]"

# Record cells, wires and the supply grid
set old_cells [cell_table]
set old_wires [wire_table]
set old_supply [supply_table]
puts "metal: [dict size $old_cells] cells and [dict size $old_wires] signal nets recorded"

# Route on the level's own layers and settings
stage_effort $route_effort
set_routing_layers -signal $signal_layers
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
foreach inst [$block getInsts] {
  if {![info exists over_sram_adjustments] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach {layer share} $over_sram_adjustments {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $share
  }
}

# Patch commands
set applied {}
set touched {}
set spares_used {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco_net: net $name already exists" }
  odb::dbNet_create $::block $name
  lappend ::applied [list eco_net $name]
  lappend ::touched $name
}

proc eco_pin {inst_name pin_name net_name} {
  set command [list eco_pin $inst_name $pin_name $net_name]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "$command: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "$command: [[$inst getMaster] getName] has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { error "$command: $pin_name is not a signal pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "$command: no net $net_name" }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { error "$command: $net_name is not a signal net" }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} { error "$command: the pin is on $net_name already" }

  # A net keeps one driver
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { error "$command: $net_name is driven by [[$other getInst] getName] already" }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { error "$command: $net_name is driven by port [$bterm getName] already" }
    }
  }

  # Move the pin
  # Spares, their ties and the reset trees are held, and a held object
  # refuses a new connection, so each is opened for the move alone.
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  lappend ::touched $net_name
  lappend ::applied $command
  if {[string match spare_* $inst_name]} {
    dict set ::spares_used $inst_name [list [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { microns $value }]]
  }
}

# Apply the patch
# It runs in a safe interpreter that knows only the two patch commands and
# plain Tcl, so that a patch cannot edit cells or wires by other means.
global_route -start_incremental
set patch_interp [interp create -safe]
foreach command {eco_net eco_pin} { interp alias $patch_interp $command {} $command }
set stream [open $patch]
$patch_interp eval [read $stream]
close $stream
interp delete $patch_interp
set touched [lsort -unique $touched]
if {[llength $applied] == 0} { error "the patch $patch holds no command" }
puts "metal: [llength $applied] commands applied, [dict size $spares_used] spares used, [llength $touched] nets touched"

# Route the touched nets again
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "metal: global route after [expr {[clock seconds] - $start}] s"

# Route in detail, antennas cured with metal alone
set markers [route_metal_only $stage_dir/8_metal_route_drc.rpt]
puts "metal: detailed route after [expr {[clock seconds] - $start}] s, $markers markers left"

# Compare cells, wires and the supply grid with the released layout
set failures {}
set new_cells [cell_table]
set cell_changes {}
dict for {name item} $old_cells {
  if {![dict exists $new_cells $name]} {
    lappend cell_changes "removed $name [lindex $item 0]"
  } elseif {[dict get $new_cells $name] ne $item} {
    lappend cell_changes "changed $name: $item -> [dict get $new_cells $name]"
  }
}
dict for {name item} $new_cells {
  if {![dict exists $old_cells $name]} { lappend cell_changes "added $name [lindex $item 0]" }
}
if {[llength $cell_changes] > 0} {
  lappend failures "[llength $cell_changes] cells added, removed, moved, resized or turned"
}

set new_wires [wire_table]
set rerouted {}
set layers_changed {}
dict for {name layers} $new_wires {
  set old_layers [expr {[dict exists $old_wires $name] ? [dict get $old_wires $name] : {}}]
  if {$layers eq $old_layers} { continue }
  lappend rerouted $name
  foreach layer [lsort -unique [concat [dict keys $layers] [dict keys $old_layers]]] {
    set old_items [expr {[dict exists $old_layers $layer] ? [dict get $old_layers $layer] : {}}]
    set new_items [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {}}]
    if {$old_items ne $new_items} { dict incr layers_changed $layer }
  }
}
set rerouted [lsort $rerouted]
set untouched_rerouted [lmap name $rerouted { expr {$name in $touched ? [continue] : $name} }]

# Allow the signal layers and the cuts between them
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set allowed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend allowed [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getRoutingLevel] <= $top_level} { lappend allowed [$layer getName] }
  }
}
set outside [lmap layer [dict keys $layers_changed] { expr {$layer in $allowed ? [continue] : $layer} }]
if {[llength $outside] > 0} { lappend failures "wires changed on [join $outside {, }], outside the signal layers" }

set new_supply [supply_table]
set supply_changes [lmap name [lsort -unique [concat [dict keys $old_supply] [dict keys $new_supply]]] {
  expr {[dict exists $old_supply $name] && [dict exists $new_supply $name] &&
    [dict get $old_supply $name] eq [dict get $new_supply $name] ? [continue] : $name}
}]
if {[llength $supply_changes] > 0} { lappend failures "supply wiring changed on [join $supply_changes {, }]" }
puts "metal: [llength $cell_changes] cell changes, [llength $rerouted] nets rerouted\
  ([llength $untouched_rerouted] not touched by the patch), layers [lsort [dict keys $layers_changed]]"

# Check the wiring
set opens [check_metal_wiring]
detailed_route -check_only -output_drc $stage_dir/8_final_drc.rpt
set markers 0
if {[file exists $stage_dir/8_final_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $stage_dir/8_final_drc.rpt]]]
}
set antennas [check_antennas -report_file $stage_dir/8_final_antennas.rpt]
set antenna_words [lmap word [regexp -all -inline {\S+} [read [open $stage_dir/8_final_antennas.rpt]]] {
  string trim $word {'":,()}
}]
set antenna_nets [lmap name $rerouted { expr {$name in $antenna_words ? $name : [continue]} }]
puts "final: $opens wiring faults, $markers router markers, $antennas antenna faults"
if {$opens > 0} { lappend failures "$opens wiring faults" }
if {$markers > 0} { lappend failures "$markers router markers" }
if {$antennas > 0} {
  lappend failures "$antennas antenna faults, [llength $antenna_nets] of them on rerouted nets\
    ([join $antenna_nets {, }]), which only a new diode would cure"
}

# Write the report
proc write_report {after} {
  set stream [open $::report_file w]
  puts $stream "Metal-only ECO of $::level on [file tail $::input] with [file tail $::patch]"
  puts $stream [format "%d commands, %d spares used, %d nets rerouted (%d touched by the patch), %d markers, %d wiring faults" \
    [llength $::applied] [dict size $::spares_used] [llength $::rerouted] [llength $::touched] $::markers $::opens]
  puts $stream "antenna faults: $::antennas_before before, $::antennas after, [llength $::antenna_nets] of them on rerouted nets"
  puts $stream "cells unchanged: [expr {[llength $::cell_changes] == 0 ? "PASS" : "FAIL, [llength $::cell_changes] changes"}]\
    ([dict size $::old_cells] cells, fill and ties included)"
  puts $stream "supply wiring unchanged: [expr {[llength $::supply_changes] == 0 ? "PASS" : "FAIL"}]"
  puts $stream "layers changed: [join [lmap layer [lsort [dict keys $::layers_changed]] {
    format "%s (%d nets)" $layer [dict get $::layers_changed $layer] }] {, }]"
  foreach item $::failures { puts $stream "failed: $item" }
  puts $stream ""

  if {$::level eq "plf_top"} {
    puts $stream "Both columns are timed with the partition views that the run reads."
  }
  puts $stream [format "%-10s %-6s %9s %9s" scene side before after]
  foreach scene [dict keys $::before] {
    foreach side {setup hold} {
      set new -
      if {$after ne {}} { set new [format %.3f [lindex [dict get $after $scene $side] 0]] }
      puts $stream [format "%-10s %-6s %9.3f %9s" $scene $side [lindex [dict get $::before $scene $side] 0] $new]
    }
  }
  puts $stream ""

  foreach command $::applied { puts $stream "applied   $command" }
  dict for {name item} $::spares_used {
    puts $stream [format "spare     %-16s %-16s at %.2f %.2f" $name {*}$item]
  }
  foreach name $::rerouted {
    puts $stream [format "rerouted  %s%s" $name [expr {$name in $::touched ? "" : " (neighbour)"}]]
  }
  foreach item $::cell_changes { puts $stream "cell      $item" }
  foreach name $::supply_changes { puts $stream "supply    $name" }
  close $stream
}

# Stop on a failed check, with the layout kept for a look
if {[llength $failures] > 0} {
  write_db $stage_dir/8_metal_failed.odb
  write_def $stage_dir/8_metal_failed.def
  write_report {}
  foreach item $failures { puts "metal: FAIL $item" }
  error "metal-only ECO of $level failed, see $report_file"
}

# Save the layout
# The DEF is written ahead of extraction, which drops the router's patches.
save_stage 8_final
write_verilog -remove_cells $fill_cells $stage_dir/8_final.v
set_mode func
write_sdc $stage_dir/8_final.sdc

# Write the GDS
# The writer leaves each macro's cell empty, and the macros' own GDS are
# merged after it, each shared cell once.
set gds_macros [list $sram_views/gds/$bank_master.gds]
if {$level eq "plf_top"} {
  set macro_cells [list $bank_master plf_link]
  lappend gds_macros $::env(LINK_GDS)
} else {
  set macro_cells [list $bank_master $filter_master]
  lappend gds_macros $sram_views/gds/$filter_master.gds
}
write_layout_gds $platform/sg13g2.lyt [list $platform/gds/sg13g2_stdcell.gds] \
  "$gds_empty_cells|[join $macro_cells |]" $stage_dir/8_cells.gds
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file join $flow_dir .. scripts merge_gds.py] --allow-empty $gds_empty_cells \
  $stage_dir/8_final.gds $stage_dir/8_cells.gds {*}$gds_macros 2>@1]

# Extract and time each scene
extract_corners 8_final
set after [report_scenes final]
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > $stage_dir/8_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -scenes {func_fast shift_fast} \
  > $stage_dir/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/8_final_limits.rpt
file delete $stage_dir/8_final_latency.rpt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 3 >> $stage_dir/8_final_latency.rpt
}
write_report $after

puts [format "stage: 8_final views of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
