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

# Resistance of each via layer in the technology LEF
proc kit_via_resistances {} {
  set stream [open $::tech_lef]
  set text [read $stream]
  close $stream
  set found {}
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;$} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;$} $line -> ohms]} {
      lappend found $layer $ohms
    }
  }
  return $found
}

# Extract the routed wires with the kit's via resistances
# The platform's RC script sets each via to a tenth of the resistance in the
# technology LEF for its wire estimates, and extraction takes that value too.
# On the top that read 0.19 ns of setup slack too much on a formatter path.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} [kit_via_resistances] {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  foreach {layer ohms} $kept { $layer setResistance $ohms }
}
