# Layout picture of one level

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set image $::env(IMAGE)
source $root/flow/settings/kit.tcl

puts "picture: $level from $def_file"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "plf_top"} { read_lef $::env(LINK_LEF) }
read_def $def_file

# Hide the supply grid so that cells and macros show
# The longer side of the die takes 1,600 pixels.
file mkdir [file dirname $image]
set area {}
if {[info exists ::env(AREA)]} { set area [list -area $::env(AREA)] }
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longest / 1600.0}] {*}$area \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/names} true} \
  -display_option {{Misc/Scale bar} true} \
  $image
puts "picture: wrote $image"
