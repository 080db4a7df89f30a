# Idle power against workload power

source flow/settings/kit.tcl

set report_path $::env(POWER_REPORT)
set work_dir [file rootname $report_path]
file mkdir $work_dir
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "idle-power: FAIL $message"
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

# Read the typical corner and both netlists
foreach lib [dict get $libs typ] {
  read_liberty $lib
}
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design plf_top
read_sdc $::env(SDC_FILE)
set links [get_cells {u_link0 u_link1 u_link2 u_link3}]
if {[llength $links] != 4} {
  fail "found [llength $links] partitions, not 4"
}

# Read the parasitics, each partition under its instance
read_spef $::env(TOP_SPEF)
foreach link $links {
  read_spef -path [get_full_name $link] $::env(LINK_SPEF)
}

# Count the drivers without parasitics, tie cells aside
report_parasitic_annotation -report_unannotated > $work_dir/parasitics.rpt
set net_count [llength [get_nets -hierarchical *]]
set bare_drivers 0
set stream [open $work_dir/parasitics.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^ (\S+)/(\S+)$} $line -> instance pin] && ![string match L_* $pin]} {
    incr bare_drivers
  }
}
close $stream
set bare_pct [expr {100.0 * $bare_drivers / $net_count}]
puts [format "idle-power: %d of %d nets have no parasitics (%.1f %%)" $bare_drivers $net_count $bare_pct]
if {$bare_pct > 5.0} {
  fail [format "%.1f %% of the nets have no parasitics" $bare_pct]
}

# Annotate each pin of a recorded net with that net's activity.
# The simulator records nets, not cell pins, so read_saif would match only the ports.
proc read_activity {saif_path scope} {
  set stream [open $saif_path]
  set scope_depth [llength [split $scope /]]
  set path {}
  set duration 0
  set nets 0
  set missing 0
  set pins 0
  set unknown_time 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path $name
      continue
    }
    if {$line eq "(NET"} {
      lappend path ""
      continue
    }
    if {$line eq ")"} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
      continue
    }
    if {$duration == 0} {
      error "$saif_path gives no duration ahead of its nets"
    }
    incr nets
    set instances [lsearch -all -inline -not -exact [lrange $path $scope_depth end] ""]
    set net_name [join [concat $instances [list [string map {\\ {}} $name]]] /]
    set net [get_nets -quiet $net_name]
    if {[llength $net] == 0} {
      incr missing
      continue
    }
    set known [expr {$low + $high}]
    set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
    set density [expr {$toggles * 1000.0 / $duration}]
    if {[llength $instances] == 0} {
      set port [get_ports -quiet $net_name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
    set net_pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {[llength $net_pins] == 0} {
      continue
    }
    set_power_activity -pins $net_pins -density $density -duty $duty
    set unknown_time [expr {$unknown_time + $unknown}]
    incr pins [llength $net_pins]
  }
  close $stream
  set unknown_pct [expr {$nets > 0 && $duration > 0 ? 100.0 * $unknown_time / ($nets * $duration) : 100.0}]
  return [dict create duration_ns [expr {$duration / 1000.0}] nets $nets missing $missing pins $pins unknown_pct $unknown_pct]
}

# Read the groups of a JSON power report into a dictionary
proc read_power {json_path} {
  set stream [open $json_path]
  set groups {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*"(\w+)": \{$} $line -> group]} {
      continue
    }
    if {[regexp {^\s*"(\w+)": ([-0-9.eE+]+),?$} $line -> part value]} {
      dict set groups $group $part $value
    }
  }
  close $stream
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group total]} {
      error "no $group group in $json_path"
    }
  }
  return $groups
}

set core_period [get_property [get_clocks core_clk] period]
set full_rate [expr {2.0 / ($core_period * 1e-9)}]
set gate_pins [get_pins {u_gates.u_gate*.u_cell/GCLK}]
if {[llength $gate_pins] != 5} {
  fail "found [llength $gate_pins] regional gate outputs, not 5"
}
set core_clock_pins [all_registers -clock core_clk -clock_pins]
set link_clock_pins [all_registers -clock {lnk_clk0 lnk_clk1 lnk_clk2 lnk_clk3} -clock_pins]
set macros [get_cells -hierarchical -filter "is_memory == 1"]
puts "idle-power: [llength $core_clock_pins] core_clk and [llength $link_clock_pins] link clock registers, [llength $macros] SRAMs"

# Share of full core_clk rate on a set of pins, and how many of them see a clock edge
proc clock_share {pins full_rate} {
  set sum 0.0
  set running 0
  foreach pin $pins {
    set density [lindex [get_property $pin activity] 0]
    set sum [expr {$sum + $density}]
    if {$density > 0} {
      incr running
    }
  }
  set count [llength $pins]
  set mean_pct [expr {$count > 0 ? 100.0 * $sum / ($count * $full_rate) : 0.0}]
  return [list $mean_pct $running $count]
}

# Power of the nets that the input ports drive, which no cell of the block reports.
# Before the clock tree is built, the clock ports drive every ungated register directly.
set supply_volts 1.2
proc port_power {supply_volts} {
  set watts 0.0
  foreach port [all_inputs] {
    set density [lindex [get_property $port activity] 0]
    set farads [expr {[get_property [get_nets -of_objects $port] capacitance] * 1e-12}]
    set watts [expr {$watts + 0.5 * $farads * $supply_volts * $supply_volts * $density}]
  }
  return $watts
}

# Power of each window
set power {}
set clocks {}
set pin_counts {}
foreach window {workload idle} {
  set saif_path $::env([string toupper $window]_SAIF)
  if {![file readable $saif_path]} {
    fail "no activity for the $window window ($saif_path)"
    continue
  }
  puts "idle-power: reading the $window activity from $saif_path"
  set activity [read_activity $saif_path $::env(SAIF_SCOPE)]
  lappend pin_counts [dict get $activity pins]

  # Check the window against the bench's figures
  set window_path [file rootname $saif_path].window
  if {![file readable $window_path]} {
    fail "no window figures for the $window activity ($window_path)"
    continue
  }
  set stream [open $window_path]
  lassign [string trim [read $stream]] start_ns end_ns
  close $stream
  set expected_ns [expr {$end_ns - $start_ns}]
  set duration_ns [dict get $activity duration_ns]
  puts [format "idle-power: %s window %d ns to %d ns, activity over %.0f ns, %d nets (%d not in the design), %.2f %% of net time unknown" \
    $window $start_ns $end_ns $duration_ns [dict get $activity nets] [dict get $activity missing] [dict get $activity unknown_pct]]
  if {$expected_ns <= 0 || abs($duration_ns - $expected_ns) > $core_period} {
    fail "$window activity covers $duration_ns ns, the window $expected_ns ns"
  }
  if {[dict get $activity nets] == 0 || [dict get $activity missing] > 0.01 * [dict get $activity nets]} {
    fail "$window activity: [dict get $activity missing] of [dict get $activity nets] nets not found"
  }
  if {[dict get $activity unknown_pct] > 5.0} {
    fail [format "%s activity is unknown for %.1f %% of net time" $window [dict get $activity unknown_pct]]
  }

  # Count the annotated pins
  report_activity_annotation > $work_dir/$window.annotation.rpt
  set annotated 0
  set unannotated 0
  set stream [open $work_dir/$window.annotation.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
      if {$source eq "unannotated"} {
        incr unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  close $stream
  set annotated_pct [expr {$annotated + $unannotated > 0 ? 100.0 * $annotated / ($annotated + $unannotated) : 0.0}]
  puts [format "idle-power: %s annotated pins %d of %d (%.2f %%)" $window $annotated [expr {$annotated + $unannotated}] $annotated_pct]
  if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
    fail [format "%s: %.2f %% of the pins annotated, below %s %%" $window $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
  }

  # Show the gated clocks
  foreach pin $gate_pins {
    lassign [get_property $pin activity] density duty origin
    set rate_pct [expr {100.0 * $density / $full_rate}]
    puts [format "idle-power: %s %-28s clock %6.2f %% of core_clk edges (%s)" $window [get_full_name $pin] $rate_pct $origin]
    dict set clocks $window [get_full_name $pin] $rate_pct
    if {$origin ne "user"} {
      fail "$window: [get_full_name $pin] has no activity of its own"
    }
  }
  lassign [clock_share $core_clock_pins $full_rate] core_pct core_running core_count
  lassign [clock_share $link_clock_pins $full_rate] link_pct link_running link_count
  puts [format "idle-power: %s core_clk registers %d of %d clocked, mean %.2f %% of core_clk edges" $window $core_running $core_count $core_pct]
  puts [format "idle-power: %s link clock registers %d of %d clocked" $window $link_running $link_count]
  dict set clocks $window core_registers [format "%d of %d (%.2f %%)" $core_running $core_count $core_pct]
  dict set clocks $window link_registers [format "%d of %d" $link_running $link_count]

  # Report the power, SRAMs apart
  report_power -format json -digits 4 > $work_dir/$window.power.json
  report_power -digits 4 > $work_dir/$window.power.rpt
  report_power -instances $macros -digits 4 > $work_dir/$window.sram.rpt
  dict set power $window [read_power $work_dir/$window.power.json]
  set ports [port_power $supply_volts]
  set cells [expr {[dict get $power $window Total total] - [dict get $power $window Macro total] \
    - [dict get $power $window Pad total] + $ports}]
  dict set power $window ports $ports
  dict set power $window cells $cells
  puts "idle-power: $window standard cells [milliwatts $cells] mW (input port nets [milliwatts $ports] mW of it),\
    SRAMs [milliwatts [dict get $power $window Macro total]] mW"
}

if {[llength [lsort -unique $pin_counts]] > 1} {
  fail "the windows annotate different pins ($pin_counts)"
}

# Compare the windows
if {[dict exists $power workload cells] && [dict exists $power idle cells]} {
  set workload_mw [expr {[dict get $power workload cells] * 1000.0}]
  set idle_mw [expr {[dict get $power idle cells] * 1000.0}]
  set ratio_pct [expr {$workload_mw > 0 ? 100.0 * $idle_mw / $workload_mw : 100.0}]
  set outcome [expr {$ratio_pct <= $::env(POWER_LIMIT_PCT) ? "within" : "over"}]
  puts [format "idle-power: ratio idle %.3f mW / workload %.3f mW = %.2f %%, %s the limit of %s %%" \
    $idle_mw $workload_mw $ratio_pct $outcome $::env(POWER_LIMIT_PCT)]
  if {$ratio_pct > $::env(POWER_LIMIT_PCT)} {
    fail [format "ratio %.2f %% is over %s %%" $ratio_pct $::env(POWER_LIMIT_PCT)]
  }
}

# Write the summary
proc window_values {table keys} {
  set values {}
  foreach window {workload idle} {
    if {[dict exists $table $window {*}$keys]} {
      lappend values [dict get $table $window {*}$keys]
    } else {
      lappend values -
    }
  }
  return $values
}

set stream [open $report_path w]
puts $stream "netlists: $::env(TOP_NETLIST) $::env(LINK_NETLIST)"
puts $stream "parasitics: $::env(TOP_SPEF) $::env(LINK_SPEF)"
puts $stream "corner: typical, [join [dict get $libs typ] { }]"
puts $stream ""
puts $stream [format "%-26s %12s %12s" "mW" workload idle]
set rows {}
foreach group {Sequential Combinational Clock} {
  foreach part {internal switching leakage total} {
    lappend rows "$group $part" [list $group $part]
  }
}
lappend rows "input port nets" ports "standard cells" cells "SRAMs (excluded)" {Macro total}
foreach {label keys} $rows {
  set values [lmap value [window_values $power $keys] {
    if {$value eq "-"} {
      set value
    } else {
      milliwatts $value
    }
  }]
  puts $stream [format "%-26s %12s %12s" $label {*}$values]
}
puts $stream ""
if {[dict size $clocks] > 0} {
  puts $stream [format "%-28s %24s %24s" "clock edges" workload idle]
  foreach key [dict keys [lindex [dict values $clocks] 0]] {
    set values [lmap value [window_values $clocks [list $key]] {expr {[string is double -strict $value] ? [format "%.2f %%" $value] : $value}}]
    puts $stream [format "%-28s %24s %24s" $key {*}$values]
  }
}
puts $stream ""
if {[info exists ratio_pct]} {
  puts $stream [format "ratio: %.2f %% (limit %s %%)" $ratio_pct $::env(POWER_LIMIT_PCT)]
}
foreach failure $failures {
  puts $stream "FAIL $failure"
}
close $stream

if {[llength $failures] > 0} {
  puts "idle-power: FAIL, [llength $failures] problem(s), see $report_path"
  exit 1
}
puts "idle-power: PASS, see $report_path"
