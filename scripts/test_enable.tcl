# Clock gate test enable check

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
source $root/flow/settings/kit.tcl

puts "test-enable: $level from $def_file"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "plf_top"} { read_lef $::env(LINK_LEF) }
read_def $def_file
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
  puts "test-enable: applying $::env(EDIT) to the layout"
  source $::env(EDIT)
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Trace a test enable back to scan_en
# Returns an empty text and the buffers on the way when the net carries
# scan_en through buffers and inverter pairs, or else what it carries.
proc trace_enable {net} {
  set inverted 0
  set depth 0
  while {$depth < 64} {
    if {$net eq "NULL"} { return [list "an open pin" $depth] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "scan_en"} { return [list "port [$bterm getName]" $depth] }
      if {$inverted} { return [list "scan_en inverted" $depth] }
      return [list {} $depth]
    }
    set out [driver $net]
    if {$out eq {}} { return [list "net [$net getName] with no driver" $depth] }
    set inst [$out getInst]
    set cell [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] == 0} { return [list "tie cell [$inst getName] ($cell)" $depth] }
    if {[llength $inputs] != 1 || [[[lindex $inputs 0] getMTerm] getName] ne "A"} {
      return [list "logic [$inst getName] ($cell)" $depth]
    }
    if {[[$out getMTerm] getName] eq "Y"} { set inverted [expr {!$inverted}] }
    set net [[lindex $inputs 0] getNet]
    incr depth
  }
  return [list "a path of more than 64 buffers" $depth]
}

# Check every gate
# The first 20 faults are listed.
set gates 0
set faults 0
set deepest 0
set widest 0
proc fault {text} {
  incr ::faults
  if {$::faults <= 20} { puts "test-enable: FAIL  $text" }
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_lgcp_* $cell]} {
    incr gates
    fault "[$inst getName] is $cell, which has no test enable"
    continue
  }
  if {$cell ne $test_gate_cell} { continue }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  lassign [trace_enable $net] found depth
  if {$found ne {}} {
    fault "[$inst getName] test enable on $found"
    continue
  }
  set fanout [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  set deepest [expr {max($deepest, $depth)}]
  set widest [expr {max($widest, $fanout)}]
}

# Verdict
puts "test-enable: $level $gates clock gates checked, [expr {$gates - $faults}] on scan_en through at most $deepest buffers, the widest net at a gate with $widest loads"
if {$gates == 0} {
  puts "test-enable: FAIL  $level has no $test_gate_cell, so nothing was checked"
  exit 1
}
if {$faults > 20} {
  puts "test-enable: [expr {$faults - 20}] more faults not listed"
}
if {$faults > 0} {
  puts "test-enable: FAIL  $level $faults of $gates clock gates have a test enable other than scan_en"
  exit 1
}
puts "test-enable: $level PASS"
