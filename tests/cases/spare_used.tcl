# Spares taken by a hand edit

# Use a nor2 spare: its inputs move to the outputs of the two nearest flops,
# and its output takes over the A input of the nearest logic gate. An inv
# spare of the same group gets an input net with no driver and no load, so
# the floorplan check must report two used spares and fail on the second.
proc centre {inst} {
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
proc nearest {x y test} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![{*}$test $inst]} { continue }
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  return [lindex $best 1]
}
proc is_flop {inst} { expr {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} }
proc is_gate {inst} {
  set pin [$inst findITerm A]
  expr {$pin ne "NULL" && [$pin getNet] ne "NULL"
    && [regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a21|o21|mux)} [[$inst getMaster] getName]]}
}

set nor {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> group] && [[$inst getMaster] getName] eq "sg13g2_nor2_1"} {
    set nor $inst
    break
  }
}
lassign [centre $nor] x y

# Move the inputs to two flops' outputs
set first [nearest $x $y is_flop]
set second [nearest $x $y [list apply {{skip inst} { expr {$inst ne $skip && [is_flop $inst]} }} $first]]
foreach {pin flop} [list A $first B $second] {
  set net [[$flop findITerm Q] getNet]
  [$nor findITerm $pin] disconnect
  [$nor findITerm $pin] connect $net
}

# Drive the nearest gate's A input
set load [nearest $x $y is_gate]
set pin [$load findITerm A]
$pin disconnect
set net [odb::dbNet_create $block eco_spare_output]
$pin connect $net
[$nor findITerm Y] connect $net
puts "edit: [$nor getName] takes [$first getName]/Q and [$second getName]/Q and drives [$load getName]/A"

# Leave an inverter of the same group half connected
set inv [$block findInst "spare_${group}_0"]
[$inv findITerm A] disconnect
[$inv findITerm A] connect [odb::dbNet_create $block eco_spare_floating]
puts "edit: [$inv getName] input on a net with no driver, output open"
