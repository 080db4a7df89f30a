# Scan chains of the frozen layout on an ECO netlist

source [file join [file dirname [info script]] common.tcl]

set chain_file $::env(CHAIN_FILE)
set scan_master [dict create]
foreach {plain scan} $scan_swap { dict set scan_master $plain $scan }
set scan_masters [dict values $scan_master]

# Scan flop, port or other cell pin that drives a net through buffers
# Repair also splits long chain links with pairs of inverters, which are
# passed as long as they leave the link upright.
proc chain_source {net} {
  set inverted 0
  set last {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::scan_masters && !$inverted} { return [list flop [$inst getName]] }
    if {[string match sg13g2_inv_* $master]} {
      if {!$inverted} { set last [list pin [$inst getName] [[$driver getMTerm] getName]] }
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      if {$inverted} { return $last }
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

if {$::env(PHASE) eq "record"} {
  # Record each chain link of the frozen layout
  read_views
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set sources [dict create]
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_master $master]} { lappend plain [$inst getName] }
    if {$master ni $scan_masters} { continue }
    dict set sources [$inst getName] [chain_source [[$inst findITerm SCD] getNet]]
  }
  set outputs [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      dict set outputs [$bterm getName] [chain_source [$bterm getNet]]
    }
  }
  set stream [open $chain_file w]
  puts $stream [list set chain_sources $sources]
  puts $stream [list set chain_outputs $outputs]
  puts $stream [list set chain_plain $plain]
  close $stream
  puts "eco netlist: [dict size $sources] scan flops, [llength $plain] plain flops and [dict size $outputs] chain ends recorded"
  exit
}

# Read the new netlist
read_views
read_verilog $::env(ECO_NETLIST)
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]
source $chain_file

# Find or make the net of a port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Swap the recorded flops to scan flops
# The instance keeps its name, so that the layout's flop is found again.
set enable_net [port_net scan_en]
set swapped {}
set left_off 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_master $plain]} { continue }
  set name [$inst getName]
  if {![dict exists $chain_sources $name]} {
    if {$name ni $chain_plain} { incr left_off }
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_master $plain]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $enable_net
  dict set swapped $name $scan
}
puts "eco netlist: [dict size $swapped] flops swapped, $left_off new flops left off the chains"

# Open every clock gate in shift, as the scan stage does
set gates_moved 0
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $test_gate_cell} { continue }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $enable_net} { continue }
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $pin disconnect
  }
  $pin connect $enable_net
  incr gates_moved
}
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]] > 0} { continue }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {$loads == 0 && [llength $drivers] == 1 && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
}
puts "eco netlist: moved the test enable of $gates_moved clock gates to scan_en"

# Net that a recorded source drives in the new netlist
# A flop that the change removed passes the link on to its own source.
proc source_net {source} {
  for {set depth 0} {$depth < 100000} {incr depth} {
    lassign $source kind name pin
    if {$kind eq "port"} { return [port_net $name] }
    if {$kind eq "pin"} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "chain source $name/$pin is not in the new netlist" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_chain_[$inst getId]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    if {$kind ne "flop"} { error "chain source {$source} is neither a flop, a port nor a cell pin" }
    if {[dict exists $::swapped $name]} {
      set q [[dict get $::swapped $name] findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_chain_[[dict get $::swapped $name] getId]"]
        $q connect $net
      }
      return $net
    }
    set source [dict get $::chain_sources $name]
  }
  error "chain source $source loops"
}

# Stitch the chains in the recorded order
dict for {name scan} $swapped {
  [$scan findITerm SCD] connect [source_net [dict get $chain_sources $name]]
}
dict for {port source} $chain_outputs {
  set out [$block findBTerm $port]
  set tie_net [$out getNet]
  $out disconnect
  $out connect [source_net $source]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] { $iterm isInputSignal }] 0]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
}

write_verilog $::env(ECO_SCAN_NETLIST)
puts "eco netlist: [dict size $chain_outputs] chains stitched into $::env(ECO_SCAN_NETLIST)"
