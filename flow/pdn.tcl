# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

# Join supply pins
# The SRAMs' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a Metal5 pair through the gap between stacked banks
# The core grid stops at the banks, so the spine's supply meets the bank
# columns' TopMetal1 straps only on Metal5 straps that pass between a
# column's two banks. Both straps stay halfway between two rails.
if {[dict exists $straps Metal5 pair]} {
  set strap [dict get $straps Metal5]
  set pair [dict get $strap pair]
  set block [ord::get_db_block]
  set core_y0 [microns [[$block getCoreArea] yMin]]
  set columns [dict create]
  foreach inst [find_macros $bank_master .] {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  set gap {}
  dict for {x banks} $columns {
    set banks [lsort -real -index 0 $banks]
    foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
      lappend gap [list [lindex $lower 1] [lindex $upper 0]]
    }
  }
  if {[llength $gap] == 0} { error "no gap between stacked banks for the Metal5 pair" }
  lassign [lindex $gap 0] gap_y0 gap_y1
  set first [expr {$core_y0 + (floor((($gap_y0 + $gap_y1 - $pair) / 2 - $core_y0) / $row_height) + 0.5) * $row_height}]
  set width [dict get $strap width]
  foreach span $gap {
    lassign $span y0 y1
    if {$first - $width / 2 < $y0 || $first + $pair + $width / 2 > $y1} {
      error [format "the Metal5 pair at %.2f um misses the gap from %.2f to %.2f um" $first $y0 $y1]
    }
  }
  dict set straps Metal5 offset [expr {fmod($first - $core_y0, [dict get $strap pitch])}]
  dict set straps Metal5 spacing [expr {$pair - $width}]
  puts [format "pdn: Metal5 pairs at %.2f and %.2f um between the banks" $first [expr {$first + $pair}]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer strap} $straps {
  set spacing {}
  if {[dict exists $strap spacing]} { set spacing [list -spacing [dict get $strap spacing]] }
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}$spacing -extend_to_boundary
}
foreach pair $connects {
  add_pdn_connect -grid core -layers $pair
}

# SRAM grids
# Every SRAM pin runs on Metal4. The rotated banks of a partition turn these
# pins across the TopMetal1 straps, which reach them through stacked vias.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo {0 0 0 0}
if {[info exists sram_straps]} {
  foreach {layer strap} $sram_straps {
    add_pdn_stripe -grid srams -layer $layer -width [dict get $strap width] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
}
foreach pair $macro_connects {
  add_pdn_connect -grid srams -layers $pair
}

# Partition grids
# The top's TopMetal2 straps reach down to the partitions' TopMetal1 pins.
if {$level eq "plf_top"} {
  define_pdn_grid -name links -macro -cells {plf_link} -voltage_domains CORE
  foreach pair $link_connects {
    add_pdn_connect -grid links -layers $pair
  }
}

pdngen -failed_via_report $stage_dir/3_pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
