# Partition with one clock gate tied

# Pick the first inferred gate by name
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates [$inst getName] }
}
if {[llength $gates] == 0} { error "no sg13g2_slgcp_1 to tie" }
set gate [$block findInst [lindex [lsort $gates] 0]]

# Tie its test enable low with a new tie cell beside it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] test_enable_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block test_enable_tied]
[$tie findITerm L_LO] connect $net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $net
puts "edit: tied the test enable of [$gate getName] low"
