# Reset tree report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $flow_dir/scenes.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]

# Open the stage with its extracted parasitics, timed as the sign-off does
open_scene_stage $stage 0
set block [ord::get_db_block]
set extracted 1
dict for {scene item} $scenes {
  set spef $stage_dir/${stage}_[lindex $item 1].spef
  if {[file exists $spef]} {
    read_spef -corner $scene $spef
  } else {
    set extracted 0
  }
}
if {!$extracted} {
  estimate_parasitics -placement
  puts "reset: $level $stage timed on placement estimates"
} else {
  puts "reset: $level $stage timed on extracted parasitics"
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq ""} { return 0 }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Net that a reset source drives: a port, or a synchronizer's bypass mux
proc source_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { return [list $name [$bterm getNet]] }
  set last {}
  foreach inst [$block getInsts] {
    if {[string first "$name.stage" [$inst getName]] == 0 && [$inst findITerm RESET_B] ne "NULL"} {
      if {$last eq {} || [$inst getName] > [$last getName]} { set last $inst }
    }
  }
  if {$last eq {}} { error "no synchronizer $name" }
  set net [[$last findITerm Q] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match *mux* [[$inst getMaster] getName]] || [is_repeater $inst]} {
        set next [output_net $inst]
        set driver $inst
        break
      }
    }
    if {$next eq "NULL"} { break }
    set net $next
    if {![is_repeater $driver]} { break }
  }
  return [list $name $net]
}

# Walk the repeaters below a net: sinks, repeaters, depth and widest fanout
# Antenna diodes count in the fanout but are no sinks.
proc walk_tree {net} {
  set sinks {}
  set repeaters {}
  set widest 0
  set level [list $net]
  set deepest 0
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      set loads 0
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {[is_repeater $inst] && $out ne "NULL"} {
          lappend repeaters $inst
          lappend next $out
        } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend sinks $iterm
        }
      }
      incr loads [llength [$item getBTerms]]
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} { incr deepest }
    set level $next
  }
  return [dict create sinks $sinks repeaters $repeaters depth $deepest widest $widest]
}

proc sink_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc worst_slack {side scene pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -to $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc figure {value} {
  if {$value eq {}} { return "    -  " }
  return [format "%7.3f" $value]
}

# Sources named by a pattern, each synchronizer once
proc expand_sources {names} {
  set found {}
  foreach name $names {
    if {![string match {*\**} $name]} {
      lappend found $name
      continue
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "$name*" [$inst getName]] && [regexp {^(.*)\.stage} [$inst getName] -> prefix]} {
        lappend found $prefix
      }
    }
  }
  return [lsort -unique $found]
}

# Report each reset tree
foreach item [expand_sources $reset_sources] {
  lassign [source_net $item] label net
  set label [string map {\\ {}} $label]
  set tree [walk_tree $net]
  set endpoints {}
  foreach iterm [dict get $tree sinks] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] in {RESET_B SET_B}} { lappend endpoints $iterm }
  }
  set pins [sink_pins $endpoints]
  set latest {}
  foreach path [find_timing_paths -path_delay max -scenes func_slow -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set arrival [get_property $path arrival]
    if {$latest eq {} || $arrival > $latest} { set latest $arrival }
  }
  puts [format "reset: %-34s net %-28s %5d sinks %4d repeaters %2d levels fanout %3d arrival %s ns" \
    $label [$net getName] [llength [dict get $tree sinks]] [llength [dict get $tree repeaters]] \
    [dict get $tree depth] [dict get $tree widest] [figure $latest]]
  set origins [dict create]
  foreach inst [dict get $tree repeaters] {
    dict incr origins [regsub {[0-9_]*$} [$inst getName] {}]
  }
  if {[dict size $origins] > 0} {
    puts "reset: $label repeaters by name: [lsort -stride 2 -index 1 -integer -decreasing $origins]"
  }
  foreach scene [dict keys $scenes] {
    puts [format "reset: %-34s %-10s recovery %s removal %s" $label $scene \
      [figure [worst_slack max $scene $pins]] [figure [worst_slack min $scene $pins]]]
  }
}

# Report the worst checks of each scene
# Recovery and removal fall into the asynchronous group, every register path
# into the group of its clock.
set clock_groups [lsort -unique [lmap clock [all_clocks] { get_name $clock }]]
foreach scene [dict keys $scenes] {
  set line [format "reset: %-10s" $scene]
  set ends {}
  foreach {side label} {max recovery min removal} {
    set worst {}
    set end {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -path_group asynchronous -group_path_count 1] {
      set worst [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
    }
    append line "  $label [figure $worst]"
    lappend ends $label $end
  }
  foreach {side label} {max setup min hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -path_group $clock_groups -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    append line "  $label [figure $worst]"
  }
  puts $line
  puts "reset: $scene worst ends: $ends"
}
