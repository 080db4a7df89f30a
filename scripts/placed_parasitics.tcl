# Wire estimate of a placed level

source flow/settings/kit.tcl

# Read the views and the placement
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $libs typ] {
  read_liberty $lib
}
if {$::env(LEVEL) eq "plf_top"} {
  read_lef $::env(LINK_LEF)
  read_liberty $::env(LINK_LIB)
}
read_def $::env(DEF_FILE)

# Estimate the wires from the placement
source $rc_script
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: placement estimate of $::env(LEVEL) in $::env(SPEF)"
