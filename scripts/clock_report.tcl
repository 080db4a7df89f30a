# Clock insertion, skew and trunk report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "plf_top"}]
set corner $::env(CORNER)
set link_netlist $::env(LINK_NETLIST)
set link_spef $::env(LINK_SPEF)
set sdc_file $::env(SDC_FILE)

# Limits of the specification, in ns
proc limit {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set insertion_limit [limit INSERTION_LIMIT 5.1]
set link_insertion_limit [limit LINK_INSERTION_LIMIT 2.7]
set region_skew_limit [limit REGION_SKEW_LIMIT 0.5]
set clock_skew_limit [limit CLOCK_SKEW_LIMIT 0.8]
set gate_spread_limit [limit GATE_SPREAD_LIMIT 0.3]

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "check: ok    $text"
  } else {
    incr ::failed
    puts "check: FAIL  $text"
  }
}

proc finish {} {
  puts "clock report: $::level at the $::corner corner, [expr {$::passed + $::failed}] checks, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Check the inputs
set inputs [list $link_netlist $link_spef $sdc_file]
if {$level eq "plf_top"} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef $::env(TOP_SPEF)
  lappend inputs $top_netlist $top_spef
  puts "clock: $corner corner, $top_netlist with four copies of $link_netlist"
} else {
  puts "clock: $corner corner, $link_netlist alone"
}
foreach file $inputs {
  verdict [file exists $file] "input $file"
}
if {$failed > 0} { finish }

# Read the netlists
# Linked from Liberty alone, the partitions stay instances that each
# partition's parasitics can name.
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_verilog $link_netlist
set partitions {}
if {$level eq "plf_top"} {
  read_verilog $top_netlist
  link_design plf_top
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "plf_link"} { lappend partitions [get_full_name $cell] }
  }
  set partitions [lsort $partitions]
  verdict [expr {[llength $partitions] == 4}] "[llength $partitions] partitions in the top: $partitions"
} else {
  link_design plf_link
}
if {[info exists ::env(EDIT)]} {
  puts "clock: applying $::env(EDIT)"
  source $::env(EDIT)
}

# Read the parasitics
if {$level eq "plf_top"} {
  verdict [expr {![catch {read_spef $top_spef}]}] "parasitics of the top from $top_spef"
  foreach partition $partitions {
    verdict [expr {![catch {read_spef -path $partition $link_spef}]}] "parasitics of $partition from $link_spef"
  }
} else {
  verdict [expr {![catch {read_spef $link_spef}]}] "parasitics of the partition from $link_spef"
}

# Count drivers without parasitics
# Tie cells drive no wire that matters, and spare gates drive nothing, so
# both are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin] || [string match {\[*} $pin]} { continue }
  if {[regexp {/L_(HI|LO)$} $pin]} { continue }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} { continue }
  lappend missing $pin
}
verdict [expr {[llength $missing] == 0}] \
  "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Region of a sink: its partition, or the level itself
proc region_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} { return $head }
  return $::level
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Spread of a list of {pin arrival}, with its extremes and mean
proc spread {items} {
  set sorted [lsort -real -index 1 $items]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set sum 0.0
  foreach item $items { set sum [expr {$sum + [lindex $item 1]}] }
  return [dict create min [lindex $first 1] min_pin [lindex $first 0] \
    max [lindex $last 1] max_pin [lindex $last 0] \
    skew [expr {[lindex $last 1] - [lindex $first 1]}] mean [expr {$sum / [llength $items]}]]
}

# Follow each clock from its source to the registers
# The walk goes through buffers, inverters, clock gates and partition pins,
# and notes the regional gate and the fine-grain gates that each register
# sits behind.
proc fine_gate {cell} {
  return [expr {[string match -nocase *lgcp* [get_property $cell ref_name]] &&
    ![regexp {^u_gates\.u_gate[0-9]+\.u_cell$} [get_full_name $cell]]}]
}

set reached [dict create]
set fine_gates [dict create]
set other_loads {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [list [get_nets -of_objects $source] {} {}]
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net regional gated
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical]} {
          set inside [get_nets -quiet $name]
          if {$inside ne ""} { lappend next [list $inside $regional $gated] }
          continue
        }
        set master [get_lib_cells -of_objects $cell]
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          if {$output ne ""} { lappend next [list $output $regional $gated] }
        } elseif {[string match -nocase *lgcp* [get_name $master]] && [get_property $pin is_clock]} {
          if {[fine_gate $cell]} {
            lappend gated [get_full_name $cell]
            dict set fine_gates [get_full_name $cell] $pin
          } else {
            set regional [get_full_name $cell]
          }
          if {$output ne ""} { lappend next [list $output $regional $gated] }
        } elseif {[get_property $pin is_clock]} {
          dict set reached $name [dict create clock $clock_name regional $regional gated $gated]
        } elseif {[get_name $master] ne $::diode_cell} {
          lappend other_loads "$name ($clock_name)"
        }
      }
    }
    set nets $next
  }
}
puts "clock: [dict size $reached] clock pins reached, behind [dict size $fine_gates] fine-grain gates"
if {[llength $other_loads] > 0} {
  puts "clock: [llength $other_loads] clock loads that are not clock pins, such as [join [lrange $other_loads 0 2] {, }]"
}

# Collect the sinks
# Sinks are the clock pins of every register and SRAM. Each must be
# reached by its clock and have an arrival, or it counts as untraced.
# Arrivals are late rising edges with the constraints' derates.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni [list $bank_master $filter_master]} { continue }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] > 0} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
set sinks [dict create]
set gated_sinks [dict create]
set regional_of [dict create]
set untraced {}
dict for {name pin} $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [arrival $pin]
  if {![dict exists $reached $name] || [llength $clocks] != 1 ||
      [lindex $clocks 0] ne [dict get $reached $name clock] ||
      ![string is double -strict $arrival] || abs($arrival) > 1e3} {
    lappend untraced "$name ([expr {[llength $clocks] ? [join $clocks ,] : "no clock"}])"
    continue
  }
  set clock [lindex $clocks 0]
  set key [list $clock [region_of $name]]
  dict lappend sinks $key [list $name $arrival]
  if {[llength [dict get $reached $name gated]] > 0} {
    dict lappend gated_sinks $key [list $name $arrival]
  }
  dict set regional_of $name [dict get $reached $name regional]
}
verdict [expr {[llength $untraced] == 0}] "[llength $untraced] of [dict size $clock_pins] register and SRAM\
  clock pins untraced[expr {[llength $untraced] ? ", such as [join [lrange $untraced 0 2] {, }]" : ""}]"

proc sinks_of {table clock region} {
  set key [list $clock $region]
  return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

# Report and check the registers behind fine-grain gates of a region
proc check_gated {clock region insertion_limit skew_limit} {
  set items [sinks_of $::gated_sinks $clock $region]
  if {[llength $items] == 0} {
    puts "clock: $region has no $clock registers behind fine-grain gates"
    return
  }
  set gates [dict create]
  foreach item $items {
    foreach gate [dict get $::reached [lindex $item 0] gated] { dict set gates $gate 1 }
  }
  set figures [spread $items]
  set gate_pins [lmap gate [dict keys $gates] { list $gate [arrival [dict get $::fine_gates $gate]] }]
  puts [format "clock: %-8s %s %d registers behind %d fine-grain gates, latency %.3f to %.3f ns, mean %.3f ns\
    (%.3f ns at the gates)" $region $clock [llength $items] [dict size $gates] [dict get $figures min] \
    [dict get $figures max] [dict get $figures mean] [dict get [spread $gate_pins] mean]]
  verdict [expr {[dict get $figures max] <= $insertion_limit}] [format \
    "%s %s insertion behind fine-grain gates %.3f ns (limit %.3f) at %s" $region $clock \
    [dict get $figures max] $insertion_limit [dict get $figures max_pin]]
  if {$skew_limit ne ""} {
    verdict [expr {[dict get $figures skew] <= $skew_limit}] [format \
      "%s %s skew behind fine-grain gates %.3f ns (limit %.3f), %s to %s" $region $clock \
      [dict get $figures skew] $skew_limit [dict get $figures min_pin] [dict get $figures max_pin]]
  }
}

# Check core_clk insertion and skew by region
set all_sinks {}
foreach region [concat $partitions $level] {
  set items [sinks_of $sinks core_clk $region]
  verdict [expr {[llength $items] > 0}] "$region has [llength $items] core_clk sinks"
  if {[llength $items] == 0} { continue }
  set all_sinks [concat $all_sinks $items]
  set figures [spread $items]
  puts [format "clock: %-8s core_clk latency %.3f to %.3f ns, mean %.3f ns" $region \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean]]
  verdict [expr {[dict get $figures skew] <= $region_skew_limit}] [format \
    "%s core_clk skew %.3f ns (limit %.3f), %s to %s" $region [dict get $figures skew] $region_skew_limit \
    [dict get $figures min_pin] [dict get $figures max_pin]]
  check_gated core_clk $region $insertion_limit $region_skew_limit
}
set reported [llength $all_sinks]
if {[llength $all_sinks] == 0} { finish }
set figures [spread $all_sinks]
verdict [expr {[dict get $figures max] <= $insertion_limit}] [format \
  "core_clk insertion %.3f ns (limit %.3f) at %s" [dict get $figures max] $insertion_limit [dict get $figures max_pin]]
if {$level eq "plf_top"} {
  verdict [expr {[dict get $figures skew] <= $clock_skew_limit}] [format \
    "core_clk skew %.3f ns (limit %.3f) over %d sinks, %s to %s" [dict get $figures skew] $clock_skew_limit \
    [llength $all_sinks] [dict get $figures min_pin] [dict get $figures max_pin]]
}

# Write the partition's own latency for the top's trunk
if {$level eq "plf_link" && [info exists ::env(LATENCY_FILE)]} {
  set file [open $::env(LATENCY_FILE) w]
  puts $file "# Routed partition's core_clk latency from its pin, $corner corner"
  puts $file [format "set partition_latency {min %.4f mean %.4f max %.4f}" \
    [dict get $figures min] [dict get $figures mean] [dict get $figures max]]
  close $file
  puts "clock: partition latency written to $::env(LATENCY_FILE)"
}

# Check each link clock's insertion
set link_pins [expr {$level eq "plf_top" ? [lmap partition $partitions { string cat $partition /lnk_clk }] : "lnk_clk"}]
foreach link_pin $link_pins {
  if {$level eq "plf_top"} {
    set source [get_full_name [get_ports -of_objects [get_nets -of_objects [get_pins $link_pin]]]]
    set clock [get_name [lindex [get_property [get_pins $link_pin] clocks] 0]]
  } else {
    set source lnk_clk
    set clock lnk_clk
  }
  set items {}
  foreach region [concat $partitions $level] {
    set items [concat $items [sinks_of $sinks $clock $region]]
  }
  incr reported [llength $items]
  set owner [expr {$level eq "plf_top" ? [lindex [split $link_pin /] 0] : $level}]
  verdict [expr {[llength $items] > 0}] "$owner has [llength $items] $clock sinks"
  if {[llength $items] == 0} { continue }
  set figures [spread $items]
  verdict [expr {[dict get $figures max] <= $link_insertion_limit}] [format \
    "%s insertion %.3f ns (limit %.3f) from %s at %s" $clock [dict get $figures max] $link_insertion_limit \
    $source [dict get $figures max_pin]]
  check_gated $clock $owner $link_insertion_limit {}
}

# Check that no sink is left on another clock
set traced [expr {[dict size $clock_pins] - [llength $untraced]}]
verdict [expr {$reported == $traced}] "$reported of $traced traced sinks reported under core_clk and the link clocks"
if {$level ne "plf_top"} { finish }

# Report the trunk's arrival at the regional gates
set gates {}
foreach cell [get_cells *] {
  if {[regexp {^u_gates\.u_gate[0-9]+\.} [get_full_name $cell]]} { lappend gates [get_full_name $cell] }
}
set gates [lsort $gates]
verdict [expr {[llength $gates] == 5}] "[llength $gates] regional gates"
set arrivals {}
foreach gate $gates {
  set arrival [arrival [get_pins $gate/CLK]]
  lappend arrivals [list $gate $arrival]
  puts [format "trunk: %-24s %.3f ns" $gate $arrival]
}
if {[llength $arrivals] > 0} {
  set figures [spread $arrivals]
  verdict [expr {[dict get $figures skew] <= $gate_spread_limit}] [format \
    "trunk arrivals at the gates spread %.3f ns (limit %.3f), %s to %s" [dict get $figures skew] \
    $gate_spread_limit [dict get $figures min_pin] [dict get $figures max_pin]]
}

# Report regional mean latencies
# The top's own sinks split into those behind its gate and the ungated
# ones on the balanced branch.
set means {}
foreach partition $partitions {
  set items [sinks_of $sinks core_clk $partition]
  if {[llength $items] > 0} { lappend means [list $partition [dict get [spread $items] mean]] }
}
set gated {}
set ungated {}
foreach item [sinks_of $sinks core_clk plf_top] {
  if {[dict get $regional_of [lindex $item 0]] ne ""} { lappend gated $item } else { lappend ungated $item }
}
foreach {name items} [list "top gated" $gated "top ungated" $ungated] {
  if {[llength $items] > 0} { lappend means [list $name [dict get [spread $items] mean]] }
}
foreach item $means {
  puts [format "clock: mean latency %-12s %.3f ns" {*}$item]
}
if {[llength $means] > 0} {
  puts [format "clock: regional means spread %.3f ns" [dict get [spread $means] skew]]
}

finish
