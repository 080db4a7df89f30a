# Modes and corners after placement

# Every stage from the clock tree on times both modes at both corners, so
# that hold is repaired at the fast corner and along the scan chains too.
set scenes {
  func_slow  {func slow}
  func_fast  {func fast}
  shift_slow {shift slow}
  shift_fast {shift fast}
}

proc scene_libs {corner} {
  set found [dict get $::libs $corner]
  if {$::level eq "plf_top"} {
    lappend found $::env(LINK_LIB_[string toupper $corner])
  }
  return $found
}

proc read_scene_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  if {$::level eq "plf_top"} { read_lef $::env(LINK_LEF) }
  foreach corner {slow fast} {
    foreach lib [scene_libs $corner] { read_liberty $lib }
  }
}

# Read both modes and make the four scenes
# Behind a built tree the constraints are read again with ::clock_tree_built
# set, so that port delays count from the mean arrival at the registers.
# Repairs free scan_en in both modes: nets held constant by case analysis get
# no slew repair, and the chains need hold repair in the functional mode too.
proc read_scene_constraints {{free_scan_enable 1}} {
  set sdc [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  dict for {mode file} $sdc {
    read_sdc -mode $mode $file
    if {$free_scan_enable} {
      set_mode $mode
      unset_case_analysis [get_ports scan_en]
    }
  }
  if {![info exists ::scenes_defined]} {
    dict for {scene item} $::scenes {
      lassign $item mode corner
      define_scene $scene -mode $mode -liberty [scene_libs $corner]
    }
    set ::scenes_defined 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode [dict keys $sdc] {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  if {[info exists ::link_port_arrival]} {
    set_mode func
    foreach n {0 1 2 3} {
      set_input_delay -max [expr {$::link_input_budget + $::link_port_arrival}] -clock lnk_clk$n \
        [get_ports "lnk${n}_data[*] lnk${n}_valid lnk${n}_sop lnk${n}_eop"]
    }
  }
  set_scene func_slow
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc open_scene_stage {name {free_scan_enable 1}} {
  read_scene_views
  read_db $::stage_dir/$name.odb
  set ::clock_tree_built 1
  read_scene_constraints $free_scan_enable
}

# Worst and total slack of each scene, setup and hold
proc report_scenes {stage} {
  set summary {}
  dict for {scene item} $::scenes {
    set line [format "%s: %-10s" $stage $scene]
    foreach {side label} {max setup min hold} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
          -endpoint_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
      }
      if {$worst > 1e29} { set worst 0.0 }
      append line [format "  %s WNS %7.3f TNS %8.3f (%d)" $label $worst $tns $failing]
      dict set summary $scene $label [list $worst $tns $failing]
    }
    puts $line
  }
  return $summary
}
