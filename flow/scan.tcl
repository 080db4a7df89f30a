# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_iterm $net]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set next {}
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal]} { continue }
      set pin [[$candidate getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "A"} { set next $candidate }
    }
    if {$next eq {}} { return {} }
    set iterm $next
  }
  return {}
}

# Clock roots of the sequential outputs and ports that reach net through
# logic, kept per net, since the cones of wide registers overlap.
set net_sources [dict create]
proc net_sources {net} {
  if {$net eq "NULL"} { return {} }
  set key [$net getName]
  if {[dict exists $::net_sources $key]} { return [dict get $::net_sources $key] }
  dict set ::net_sources $key {}
  set roots {}
  if {[llength [$net getBTerms]] > 0} { lappend roots <port> }
  set driver [driver_iterm $net]
  if {$driver ne {}} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set clock_pins {}
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getName] in {CLK A_CLK lnk_clk core_clk}} { lappend clock_pins $candidate }
    }
    if {[$master isBlock] || [dict exists $::scan_master [$master getName]] \
        || [lsearch -exact [dict values $::scan_swap] [$master getName]] >= 0} {
      # Of a partition, only the output that the link clock launches counts apart.
      if {[$master getName] eq "plf_link"} {
        set wanted [expr {[[$driver getMTerm] getName] eq "gate_wake" ? "lnk_clk" : "core_clk"}]
        foreach candidate $clock_pins {
          if {[[$candidate getMTerm] getName] eq $wanted} { lappend roots [clock_root $candidate] }
        }
      } else {
        foreach candidate $clock_pins { lappend roots [clock_root $candidate] }
      }
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend roots {*}[net_sources [$input getNet]] }
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set ::net_sources $key $roots
  return $roots
}

set scan_master [dict create]
foreach {plain scan} $scan_swap { dict set scan_master $plain $scan }

# Find the scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} { error "no scan_en port" }
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Classify the flops
# A flop whose data comes from another clock, or is constant as in a reset
# synchronizer, is a first synchronizer stage, and no chain may end on it.
set flops {}
set kept_out {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_master [[$inst getMaster] getName]]} { continue }
  set keep 0
  foreach pattern $scan_keep_out {
    if {[string match $pattern [$inst getName]]} { set keep 1 }
  }
  if {$keep} { lappend kept_out $inst } else { lappend flops $inst }
}

# Leave the reset synchronizers as plain flops
# Shifting through them would assert the resets they drive and clear the
# chains, so they stay off every chain.
foreach pattern $scan_keep_out {
  if {[llength [lsearch -all -inline [lmap inst $kept_out { $inst getName }] $pattern]] == 0} {
    error "no flop matches the keep-out pattern $pattern"
  }
}
puts "scan: [llength $kept_out] reset synchronizer flops kept off the chains"
set domains [dict create]
set first_stages 0
set info [dict create]
foreach inst $flops {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} { error "flop [$inst getName] has no clock port" }
  dict incr domains $root
  set sources [net_sources [[$inst findITerm D] getNet]]
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources $root] <port>]
  set first [expr {[llength $sources] == 0 || [llength $others] > 0}]
  incr first_stages $first
  dict set info [$inst getName] [list $root $first]
}
dict for {root count} $domains { puts "scan: $count flops on $root" }
puts "scan: $first_stages first synchronizer stages or constant flops"

# Swap to scan flops
# The instance keeps its name, so that registers still match the RTL.
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_master [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $enable_net
  lassign [dict get $info $name] root first
  odb::dbStringProperty_create $scan scan_clock $root
  odb::dbIntProperty_create $scan scan_first_stage $first
}
puts "scan: swapped [llength $flops] flops"

# Whether net carries scan_en through buffers and inverter pairs
proc on_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {!$inverted}] }
    }
    set driver [driver_iterm $net]
    if {$driver eq {}} { return 0 }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1 || [[[lindex $inputs 0] getMTerm] getName] ne "A"} { return 0 }
    if {[[$driver getMTerm] getName] eq "Y"} { set inverted [expr {!$inverted}] }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Open every clock gate in shift
# Synthesis ties the test enable of each gate that it infers, so the
# registers behind such a gate would shift only while their load enable
# happens to be high. Each test enable that is not on scan_en moves to it,
# and placement builds the one buffer tree for the flops and the gates.
set gates_moved 0
set gates_kept 0
set old_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $test_gate_cell} { continue }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {[on_scan_enable $net]} {
    incr gates_kept
    continue
  }
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $pin disconnect
  }
  $pin connect $enable_net
  incr gates_moved
}
puts "scan: moved the test enable of $gates_moved clock gates to scan_en, $gates_kept were on it"

# Remove the tie cells left with no load
set ties_removed 0
dict for {name net} $old_nets {
  if {[llength [$net getBTerms]] > 0} { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} { continue }
  set driver [driver_iterm $net]
  if {$driver eq {}} { continue }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] > 0} { continue }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ties_removed
}
puts "scan: removed $ties_removed tie cells left with no load"

# Mark the second stage behind each first stage
# Stitching puts it right behind its first stage, so the first stage's
# output never reaches a third flop.
set pairs 0
foreach inst [$block getInsts] {
  set first [odb::dbIntProperty_find $inst scan_first_stage]
  if {$first eq "NULL" || [$first getValue] == 0} { continue }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq $inst} { continue }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D"} { continue }
  if {[odb::dbStringProperty_find $next scan_clock] eq "NULL"} { continue }
  odb::dbStringProperty_create $inst scan_next [$next getName]
  incr pairs
}
puts "scan: $pairs synchronizer pairs kept together"

save_stage 4_scan
