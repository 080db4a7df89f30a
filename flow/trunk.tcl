# Top clock trunk and regional trees

set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc on_site {x} {
  set x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$x0 + round(($x - $x0) / $::site_width) * $::site_width}]
}

proc on_row {y} {
  set y0 [microns [[[ord::get_db_block] getCoreArea] yMin]]
  return [expr {$y0 + floor(($y - $y0) / $::row_height) * $::row_height}]
}

# Put a cell's lower left corner on the site and row at x y
proc put_cell {inst x y} {
  $inst setLocation [dbu [on_site $x]] [dbu [on_row $y]]
  $inst setPlacementStatus PLACED
}

# Put cells in a row to the right of x
proc put_beside {cells x y} {
  foreach cell $cells {
    put_cell $cell $x $y
    set x [expr {$x + [microns [[$cell getMaster] getWidth]] + $::site_width}]
  }
}

proc path_length {corners} {
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $total
}

# Points at equal steps along a path of corners, the last at its end
proc steps_along {corners count} {
  set total [path_length $corners]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set left [expr {$total * $k / $count}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set length [path_length [list $a $b]]
      if {$left <= $length + 1e-6} { break }
      set left [expr {$left - $length}]
    }
    set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
    lappend points [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
      [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
  }
  return $points
}

# Put a trunk buffer at point to drive the given pins
proc buffer_pins {pins point name} {
  set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location $point \
    -buffer_name $name -net_name $name]
  lappend ::trunk_cells [get_full_name $inst]
  return [get_full_name $inst]
}

# Chain trunk buffers along a path, the last one driving the given pins
# The first stands at the path's start, so that each branch's wire hangs
# on a buffer of its own and not on a net that it shares with the others.
proc buffer_chain {pins corners count name} {
  set points [concat [list [lindex $corners 0]] [steps_along $corners $count]]
  for {set k $count} {$k >= 0} {incr k -1} {
    set pins [get_pins [buffer_pins $pins [lindex $points $k] $name]/A]
  }
  return $pins
}

# Find the gates and ungated registers
# Both hang straight on the core_clk port's net after synthesis.
set clock_net [[$block findBTerm core_clk] getNet]
set gates [dict create]
set ungated {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_gates\.u_gate([0-9]+)\.u_cell$} $name -> index]} {
    dict set gates $index [$block findInst $name]
  } else {
    lappend ungated $pin
  }
}
if {[dict size $gates] != 5} {
  error "found [dict size $gates] regional gates on core_clk, expected 5"
}
puts "trunk: [dict size $gates] regional gates and [llength $ungated] ungated registers on core_clk"

# Find the partition behind each gate
set partitions [dict create]
set top_index {}
dict for {index gate} $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "plf_link"} {
      dict set partitions $index $iterm
    }
  }
  if {![dict exists $partitions $index]} { set top_index $index }
}
if {[dict size $partitions] != 4 || $top_index eq {}} {
  error "the gates do not feed four partitions and the top"
}
set top_gate [dict get $gates $top_index]

# Enable register of a gate, with the inverters or buffers before its pin
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { break }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} { break }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { break }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

# Highest strip row under x, below the partitions' halos
proc top_row {x} {
  set top {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] <= $x && [microns [$box xMax]] >= $x &&
        [microns [$box yMax]] <= $::link_y + 1e-3} {
      if {$top eq {} || [microns [$box yMin]] > $top} { set top [microns [$box yMin]] }
    }
  }
  if {$top eq {}} { error "no strip row under x = $x" }
  return $top
}

# Place the partition gates
# Each gate goes in the highest row straight below its partition's core_clk
# pin, with its enable register beside it.
set link_y [microns [[[[dict get $partitions 0] getInst] getBBox] yMin]]
set gate_rows {}
dict for {index pin} $partitions {
  set gate [dict get $gates $index]
  lassign [centre $pin] pin_x
  set gate_y [top_row $pin_x]
  lappend gate_rows $gate_y
  set width [microns [[$gate getMaster] getWidth]]
  put_cell $gate [expr {$pin_x - $width / 2}] $gate_y
  put_beside [enable_cells $gate] [expr {$pin_x + $width / 2 + $site_width}] $gate_y
}

# Find the centre of the top's region
set top_sinks 0
set sum_x 0.0
set sum_y 0.0
foreach iterm [[[$top_gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  incr top_sinks
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set top_x [expr {$sum_x / $top_sinks}]
set top_y [expr {$sum_y / $top_sinks}]

# Place the top's gate there, clear of the SRAM and its halo
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "plf_link"} { continue }
  set box [$inst getBBox]
  if {$top_x > [microns [$box xMin]] - $halo && $top_x < [microns [$box xMax]] + $halo &&
      $top_y > [microns [$box yMin]] - $halo && $top_y < [microns [$box yMax]] + $halo} {
    set top_y [expr {[microns [$box yMax]] + $halo + 2 * $row_height}]
  }
}
put_cell $top_gate $top_x $top_y
put_beside [enable_cells $top_gate] [expr {$top_x + [microns [[$top_gate getMaster] getWidth]] + $site_width}] $top_y
puts [format "trunk: top gate at %.1f %.1f, the centre of its %d sinks" $top_x $top_y $top_sinks]

detailed_placement
set gate_points [dict create]
foreach index [lsort -integer [dict keys $gates]] {
  dict set gate_points $index [centre [dict get $gates $index]]
  puts [format "trunk: %s at %.1f %.1f" [[dict get $gates $index] getName] {*}[dict get $gate_points $index]]
}

# Lay out the trunk
# It climbs from the port into the band between the output SRAM's halo and
# the partitions, and runs east along the band to the split, midway between
# the two pairs of partition gates.
set core [$block getCoreArea]
set core_y [microns [$core yMin]]
set band_floor $core_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "plf_link"} {
    set band_floor [expr {max($band_floor, [microns [[$inst getBBox] yMax]] + $halo)}]
  }
}
set trunk_y [on_row [expr {($band_floor + $link_y) / 2}]]
set by_x {}
dict for {index pin} $partitions {
  lappend by_x [list $index [lindex [dict get $gate_points $index] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set pairs [list [lrange $by_x 0 1] [lrange $by_x 2 3]]
set pair_x [lmap pair $pairs { expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2} }]
set split_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set split [list $split_x $trunk_y]
set driver_y [expr {[tcl::mathfunc::min {*}$gate_rows] - 2 * $row_height}]

# Lay out a branch to each pair of partition gates
set branches {}
foreach pair $pairs x $pair_x {
  lappend branches [list $pair [list $split [list $x $trunk_y] [list $x $driver_y]]]
}
set branch_length [path_length [lindex $branches 0 1]]

# Lay out the middle branch
# It feeds the top's gate and the ungated registers, which lie close to the
# split, so it runs west and back to be as long as the other branches.
lassign [dict get $gate_points $top_index] top_x top_y
set middle_y [expr {$top_y + 2 * $row_height}]
set pair_offset [expr {abs([lindex $pairs 0 1 1] - [lindex $pairs 0 0 1]) / 2}]
set end_x [expr {$top_x - $pair_offset}]
set fold [expr {max(0.0, ($branch_length - abs($trunk_y - $middle_y) - abs($split_x - $end_x)) / 2)}]
set fold_x [expr {min($split_x, $end_x) - $fold}]
set middle_path [list $split [list $fold_x $trunk_y] [list $fold_x $middle_y] [list $end_x $middle_y]]
puts [format "trunk: split at %.1f %.1f, branches of %.0f um, middle branch %.0f um" \
  $split_x $trunk_y $branch_length [path_length $middle_path]]

# Space the buffers
# Every stage drives about the same wire, so that stage delays track
# across corners.
set trunk_cell sg13g2_buf_16
set segment_length 500.0
set port_x [lindex [centre [lindex [[$block findBTerm core_clk] getBPins] 0]] 0]
set trunk_path [list [list $port_x $core_y] [list $port_x $trunk_y] $split]
set trunk_segments [expr {max(1, int(ceil([path_length $trunk_path] / $segment_length)))}]
set segments [expr {max(1, int(ceil(max($branch_length, [path_length $middle_path]) / $segment_length)))}]
puts "trunk: $trunk_segments buffers up to the split, [expr {$segments + 1}] on each branch, then a gate driver"

# Build the partition branches from the gates up
set trunk_cells {}
foreach branch $branches {
  lassign $branch pair corners
  set drivers {}
  foreach member $pair {
    set index [lindex $member 0]
    set x [lindex [dict get $gate_points $index] 0]
    set gate_pin [get_pins [[dict get $gates $index] getName]/CLK]
    lappend drivers [buffer_pins $gate_pin [list $x $driver_y] clk_gate$index]
  }
  buffer_chain [get_pins [lmap driver $drivers { string cat $driver /A }]] $corners $segments clk_branch
}

# Build the middle branch
set top_driver [buffer_pins [get_pins [$top_gate getName]/CLK] [list $top_x $middle_y] clk_gate$top_index]
set ungated_driver [buffer_pins $ungated [list [expr {$end_x - $pair_offset}] $middle_y] clk_ungated]
buffer_chain [get_pins [list $top_driver/A $ungated_driver/A]] $middle_path $segments clk_branch

# Build the trunk from the split back to the port
set points [steps_along $trunk_path $trunk_segments]
for {set k [expr {$trunk_segments - 1}]} {$k >= 0} {incr k -1} {
  set inst [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$clock_net getName]] \
    -location [lindex $points $k] -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_cells [get_full_name $inst]
}
set inst [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$clock_net getName]] \
  -location [list $port_x $core_y] -buffer_name clk_port -net_name clk_port]
lappend trunk_cells [get_full_name $inst]
puts "trunk: [llength $trunk_cells] trunk buffers"

detailed_placement

# Check the link clocks
# Each runs from its north pin straight down into its partition's root
# buffer, with no rows beside it, so it needs no tree at the top.
foreach port [get_ports lnk_clk*] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set names [lmap load $loads { get_full_name $load }]
  if {[llength $names] != 1 || ![string match u_link*/lnk_clk [lindex $names 0]]} {
    error "[get_full_name $port] drives $names, not one partition's lnk_clk"
  }
  set distance [expr {abs([lindex [centre [$block findITerm [lindex $names 0]]] 1] - \
    [lindex [centre [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]] 1])}]
  puts [format "trunk: %s runs %.1f um into %s" [get_full_name $port] $distance [lindex $names 0]]
}

# Build the regional trees
# Only the top's gated region and the ungated registers get a tree. Each
# partition gate drives its pin a few microns away.
set top_net [get_full_name [get_nets -of_objects [get_pins [$top_gate getName]/GCLK]]]
set ungated_net [get_full_name [get_nets -of_objects [get_pins $ungated_driver/X]]]

# The top's fine-grain gates hang on its gated net or the ungated one, and
# the tree builder gives a tree only to the nets that it is given.
proc fine_gate {cell} {
  return [expr {[string match -nocase *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]
    && ![string match u_gates.u_gate?.u_cell [get_full_name $cell]]}]
}
set fine_nets {}
foreach net [list $top_net $ungated_net] {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[fine_gate $cell]} {
      lappend fine_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
puts "trunk: [llength $fine_nets] fine-grain gates on the top's gated and ungated nets"

# The trees behind the gates go first, so that the region's tree sees their
# delays and balances the gated registers against the others.
if {[llength $fine_nets] > 0} {
  clock_tree_synthesis -clk_nets $fine_nets -sink_clustering_size 8 -max_skew 0.2
}
clock_tree_synthesis -clk_nets [list $top_net $ungated_net] -sink_clustering_size 8 -max_skew 0.2
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Longest tree inside a partition
# The view gives it by the slew at the pin. It is scaled by the late
# derate, as the top's own arrivals are.
proc view_tree_delay {lib_file pin_name slew} {
  if {![info exists ::view_text]} {
    set file [open $lib_file]
    set ::view_text [read $file]
    close $file
  }
  set text $::view_text
  set start [string first "pin(\"$pin_name\")" $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} { error "no clock tree delay on $pin_name in $lib_file" }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set k 1} {$k < [llength $index]} {incr k} {
    if {$slew <= [lindex $index $k]} {
      lassign [lrange $index $k-1 $k] s0 s1
      lassign [lrange $values $k-1 $k] v0 v1
      return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $values end]
}

set late_derate 1.0
set file [open $::env(SDC_FILE)]
regexp {set_timing_derate\s+-late\s+([0-9.]+)} [read $file] -> late_derate
close $file

# Take the partition's mean from its routed layout where it was measured
# Its registers' mean lies below the longest tree by the spread of the
# tree's leaves, which only the routed partition shows.
set latency_gap 0.0
set latency_file [file join [file dirname $::env(LINK_LIB)] 8_final_clock.tcl]
if {[file exists $latency_file]} {
  source $latency_file
  set latency_gap [expr {[dict get $partition_latency max] - [dict get $partition_latency mean]}]
  puts [format "trunk: partition mean %.3f ns below its longest tree, from %s" $latency_gap $latency_file]
} else {
  puts "trunk: no measured partition latency, its mean taken as its longest tree"
}

# Clock sinks behind a net, through buffers, inverters and fine-grain gates
# The counts of gates passed and of sinks behind them go to sink_counts.
proc region_sinks {net_name} {
  set sinks {}
  set passed 0
  set behind 0
  set nets [list [list [get_nets $net_name] 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net gated
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set fine [fine_gate $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter] || $fine} {
          lappend next [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
            [expr {$gated || $fine}]]
          incr passed $fine
        } else {
          lappend sinks $pin
          incr behind $gated
        }
      }
    }
    set nets $next
  }
  set ::sink_counts [dict create sinks [llength $sinks] gates $passed behind $behind]
  return $sinks
}

# Mean latency of each region, late rising edge
# A sink that the clock does not reach would pull the mean, so it stops
# the script.
proc mean_arrival {pins} {
  if {[llength $pins] == 0} { error "no clock sinks to take a mean latency from" }
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      error "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc region_means {} {
  set means [dict create]
  dict for {index iterm} $::partitions {
    set pin [get_pins [$iterm getName]]
    set inside [view_tree_delay $::env(LINK_LIB) [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
    set inside [expr {$inside * $::late_derate - $::latency_gap}]
    dict set means partition$index [expr {[get_property $pin arrival_max_rise] + $inside}]
  }
  dict set means top [mean_arrival [region_sinks $::top_net]]
  dict set means ungated [mean_arrival [region_sinks $::ungated_net]]
  return $means
}

# Pins in front of which a region's delay goes
# The ungated driver keeps driving its long tree, so the delay goes before it.
proc region_loads {region} {
  if {$region eq "ungated"} {
    return [get_pins $::ungated_driver/A]
  } elseif {$region eq "top"} {
    set gate $::top_gate
  } else {
    set gate [dict get $::gates [string range $region 9 end]]
  }
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Allow for routing of the top's own trees
# On two routed tops without fine-grain gates the trees that the tree
# builder makes here came out 0.04 to 0.07 ns slower against the partitions
# than the placement estimate had them, while the trunk and the gates
# matched it. With the top's fine-grain gates, on three routed tops, its
# gated region came out 0.29 to 0.46 ns and its ungated branch 0.29 to 0.33
# ns slower at the slow corner, while the partitions matched. The balancing
# counts these trees later by the mean of these.
set tree_allowance 0.33

proc balanced_means {} {
  set means [region_means]
  foreach region {top ungated} {
    dict set means $region [expr {[dict get $means $region] + $::tree_allowance}]
  }
  return $means
}

# Take a delay buffer out again
proc take_out {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Size a delay buffer to bring a region nearest the aim
proc best_size {name region aim} {
  set best {}
  foreach cell $::delay_sizes {
    replace_cell [get_cells $name] $cell
    estimate_parasitics -placement
    set error [expr {abs($aim - [dict get [balanced_means] $region])}]
    if {$best eq {} || $error < [lindex $best 1]} { set best [list $cell $error] }
  }
  replace_cell [get_cells $name] [lindex $best 0]
  estimate_parasitics -placement
  return [lindex $best 1]
}

# Balance the regional mean latencies
# The latest region sets the aim. Each earlier region gets buffers after its
# gate, or before the ungated driver, while each brings it nearer the aim,
# and the last one is sized to come closest. Delay behind the gates leaves
# their arrivals alone.
set delay_cell sg13g2_buf_4
set delay_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set means [balanced_means]
set aim [tcl::mathfunc::max {*}[dict values $means]]
puts [format "trunk: the top's own trees counted %.3f ns later for routing" $tree_allowance]
foreach region {top ungated} net [list $top_net $ungated_net] {
  region_sinks $net
  puts [format "trunk: %-10s %d clock sinks, %d of them behind %d fine-grain gates" $region \
    [dict get $sink_counts sinks] [dict get $sink_counts behind] [dict get $sink_counts gates]]
}
dict for {region mean} $means {
  puts [format "trunk: %-10s mean latency %.3f ns before balancing" $region $mean]
}
set delay_cells {}
dict for {region mean} $means {
  set error [expr {$aim - $mean}]
  while {$error > 0.01} {
    set loads [region_loads $region]
    set location [centre [$block findITerm [get_full_name [lindex $loads 0]]]]
    set inst [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name clk_delay -net_name clk_delay]]
    estimate_parasitics -placement
    set after [expr {$aim - [dict get [balanced_means] $region]}]
    if {$after >= 0} {
      lappend delay_cells $inst
      set error $after
      continue
    }
    if {[best_size $inst $region $aim] < $error} {
      lappend delay_cells $inst
    } else {
      take_out $inst
      estimate_parasitics -placement
    }
    break
  }
}

# Legalize and keep the hand-built cells
# Later repairs would otherwise resize or remove them, and later
# legalizing could move a gate away from its partition pin.
detailed_placement
set kept [concat $trunk_cells $delay_cells [lmap gate [dict values $gates] { $gate getName }]]
set_dont_touch [get_cells $kept]
foreach name $kept {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# Give the trunk and the top's trees a wide rule
# Double width halves the wire resistance of the long trunk segments, and
# double spacing keeps the neighbouring signals from coupling onto the
# clock. The rule replaces the tree builder's own, which only spaces.
create_ndr -name clock_double -width *2 -spacing *2
set clock_nets [list $clock_net]
set follow [list $clock_net]
set stops 0
while {[llength $follow] > 0} {
  set next {}
  foreach net $follow {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match -nocase {*lgcp*} [[$inst getMaster] getName]] &&
          ![string match {u_gates.u_gate?.u_cell} [$inst getName]]} { incr stops }
      if {![string match -nocase {*_buf_*} [[$inst getMaster] getName]] &&
          ![string match -nocase {*_inv_*} [[$inst getMaster] getName]] &&
          !([string match -nocase {*lgcp*} [[$inst getMaster] getName]] &&
            [string match {u_gates.u_gate?.u_cell} [$inst getName]])} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
  }
  set follow $next
}
foreach net $clock_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "trunk: [llength $clock_nets] core_clk nets on the wide rule, which stops at $stops fine-grain gates"

# Report gate arrivals and regional means
set arrivals {}
dict for {index gate} $gates {
  set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  lappend arrivals $arrival
  puts [format "trunk: %-22s clock arrival %.3f ns" [$gate getName] $arrival]
}
puts [format "trunk: gate arrivals spread %.3f ns" \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
set means [balanced_means]
dict for {region mean} $means {
  puts [format "trunk: %-10s mean latency %.3f ns" $region $mean]
}
puts [format "trunk: %d delay buffers, regional means spread %.3f ns" [llength $delay_cells] \
  [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]]
