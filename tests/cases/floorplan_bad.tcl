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
