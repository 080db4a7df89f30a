# Shared stage steps

set flow_dir [file dirname [file normalize [info script]]]
set stage_start [clock milliseconds]
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl

# Router extras
source $::env(LAYOUT_HOOKS)

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
  if {$::level eq "plf_top"} {
    read_lef $::env(LINK_LEF)
    read_liberty $::env(LINK_LIB)
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc open_stage {name} {
  read_views
  read_db $::stage_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
  puts [format "stage: %s of %s took %.1f s" $name $::level [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# Open the nets held from repairs, such as the reset trees', and return them
# A diode cannot join a held net, so antenna repair runs between the two.
proc open_held_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

proc hold_nets {nets} {
  foreach net $nets { $net setDoNotTouch 1 }
}

# Instances of cell whose names match pattern
proc find_macros {cell pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Count a partition input's gates from the pin's own layer
# The partition's abstract places each input's gate area on the layer where
# the gate joins inside the partition, so the top's antenna check would not
# count it under the top's lower wires. Sign-off counts it from the pin.
proc gate_partition_pins_at_pin_layer {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { return 0 }
  set changed 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} { continue }
    set model [$mterm getDefaultAntennaModel]
    if {$model eq "NULL"} { continue }
    set areas [$model getGateArea]
    if {[llength $areas] == 0} { continue }
    set pin_layer ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$pin_layer eq "" || [$layer getRoutingLevel] < [$pin_layer getRoutingLevel]} { set pin_layer $layer }
      }
    }
    if {$pin_layer eq ""} { continue }
    set known 0
    foreach entry $areas {
      if {[[lindex $entry 1] getName] eq [$pin_layer getName]} { set known 1 }
    }
    if {$known} { continue }
    $model addGateAreaEntry [lindex [lindex $areas 0] 0] $pin_layer
    incr changed
  }
  return $changed
}

proc find_macro {cell pattern} {
  set found [find_macros $cell $pattern]
  if {[llength $found] != 1} {
    error "expected one $cell matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
