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

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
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
