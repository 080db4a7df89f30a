# Bad link partition floorplan

# Turn the west bank u_bank0 back to R0, so that its pins face south
set bank [[ord::get_db_block] findInst {u_pool.u_bank0.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R0

# Move lnk_valid from the north edge to the east edge
set pin [lindex [[[ord::get_db_block] findBTerm lnk_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [[ord::get_db_block] getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] 400000 [$die xMax] [expr {400000 + $width}]

# Splice the link reset synchronizer's last stage into chain 3, ahead of the
# link side's valid register
set block [ord::get_db_block]
proc find_first {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}
set stage [find_first {u_capture.u_link_reset.stage*1*}]
set next [find_first {u_capture.valid_q*}]
set chain_net [[$next findITerm SCD] getNet]
set name [$stage getName]
set nets {}
foreach iterm [$stage getITerms] {
  if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
}
set location [$stage getLocation]
odb::dbInst_destroy $stage
set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_2] $name]
$stage setLocation {*}$location
$stage setPlacementStatus PLACED
foreach {pin net} $nets { [$stage findITerm $pin] connect $net }
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect [[$stage findITerm Q] getNet]
[$stage findITerm SCD] connect $chain_net
[$stage findITerm SCE] connect [[$block findBTerm scan_en] getNet]

# Take out the spare group nearest the middle of the spine's south half
set block [ord::get_db_block]
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 4}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set nearest {}
dict for {group insts} $groups {
  set box [[lindex $insts 0] getBBox]
  set distance [expr {hypot([$box xMin] - $target_x, [$box yMin] - $target_y)}]
  if {$nearest eq {} || $distance < [lindex $nearest 1]} { set nearest [list $group $distance] }
}
if {$nearest eq {}} { error "no spare group to take out" }
foreach inst [dict get $groups [lindex $nearest 0]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
  }
}
foreach inst [dict get $groups [lindex $nearest 0]] { odb::dbInst_destroy $inst }
puts "floorplan_bad: spare group [lindex $nearest 0] taken out"
