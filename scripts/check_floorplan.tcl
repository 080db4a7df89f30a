# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
source $root/flow/settings/kit.tcl
source $root/flow/settings/$level.tcl
if {[info exists ::env(EDIT)]} {
  puts "check: applying $::env(EDIT) to the layout"
}

puts "check: $level from $def_file"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "plf_top"} { read_lef $::env(LINK_LEF) }
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(EDIT)]} { source $::env(EDIT) }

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

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc box {object} {
  if {[catch {$object getBBox} b]} { set b $object }
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
proc near {a b} { return [expr {abs($a - $b) < 0.01}] }
proc layer_level {name} { return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] }

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Routing layers
set limits [read [open $root/signoff/$level.limits.toml]]
set area_goal 7e6
regexp {figure = "die_area_um2"\s*max = ([0-9.e]+)} $limits -> area_goal
regexp {top_layer = "([^"]+)"} $limits -> limit_top
regexp {top_supply_layer = "([^"]+)"} $limits -> limit_supply
set settings_top [lindex [split $signal_layers -] 1]
verdict [expr {$settings_top eq $limit_top && $top_routing_layer eq $limit_top}] \
  "signal layers $signal_layers end on the limit's $limit_top"
verdict [expr {$supply_pin_layer eq $limit_supply}] \
  "supply pins on $supply_pin_layer, the limit's top supply layer $limit_supply"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply : $limit_top}]
      if {[layer_level $layer] > [layer_level $limit]} { lappend high "[$bterm getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { continue }
      if {[$layer getRoutingLevel] > [layer_level $limit_supply]} { lappend high "[$net getName] on [$layer getName]" }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no pin or supply wire above its layer [lrange [lsort -unique $high] 0 4]"

# Macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst } elseif {[$master isCore]} { lappend cells $inst }
}
proc macro {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} { return $inst }
  }
  return {}
}
proc pin_side {inst} {
  lassign [box $inst] x0 y0 x1 y1
  lassign [box [$inst findITerm A_CLK]] px0 py0 px1 py1
  set px [expr {($px0 + $px1) / 2}]
  set py [expr {($py0 + $py1) / 2}]
  return [lindex [lsort -real -index 1 [list [list west [expr {$px - $x0}]] [list east [expr {$x1 - $px}]] \
    [list south [expr {$py - $y0}]] [list north [expr {$y1 - $py}]]]] 0 0]
}

if {$level eq "plf_link"} {
  verdict [expr {[llength $macros] == 5}] "[llength $macros] SRAMs placed, 5 expected"
  set spine_x0 $core_x0
  set spine_x1 $core_x1
  foreach {side names} $bank_columns {
    lassign $names north_name south_name
    set north [macro "${north_name}\\M"]
    set south [macro "${south_name}\\M"]
    if {$north eq {} || $south eq {}} {
      verdict 0 "$side bank column holds $north_name and $south_name"
      continue
    }
    set orient [expr {$side eq "west" ? "R90" : "R270"}]
    set facing [expr {$side eq "west" ? "east" : "west"}]
    foreach inst [list $north $south] {
      lassign [box $inst] x0 y0 x1 y1
      # The rows stop at the columns, so the die's edge stands for the core's
      set flush [expr {$side eq "west" ? [near $x0 $die_x0] : [near $x1 $die_x1]}]
      verdict [expr {[$inst getOrient] eq $orient && $flush && [pin_side $inst] eq $facing}] \
        "[$inst getName] [$inst getOrient] on the $side edge, pins facing $facing"
      if {$side eq "west"} { set spine_x0 [expr {max($spine_x0, $x1)}] } else { set spine_x1 [expr {min($spine_x1, $x0)}] }
    }
    lassign [box $north] - north_y0 - north_y1
    lassign [box $south] - south_y0 - south_y1
    verdict [expr {[near $north_y1 $core_y1] && $north_y0 - $south_y1 >= 2 * $halo - 0.01}] \
      "$side column stacked from the north edge, banks $halo um halos apart"
  }
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  verdict [expr {$die_area <= $area_goal}] \
    [format "die %.2f x %.2f um, %.0f um2 (goal at most %.0f)" [expr {$die_x1 - $die_x0}] \
      [expr {$die_y1 - $die_y0}] $die_area $area_goal]
  set filter [macro {u_filter_ram\M}]
  if {$filter eq {}} {
    verdict 0 "filter SRAM u_filter_ram placed"
  } else {
    lassign [box $filter] x0 y0 x1 y1
    verdict [expr {[$filter getOrient] in {R90 R270} && $x0 >= $spine_x0 + $halo - 0.01 \
      && $x1 <= $spine_x1 - $halo + 0.01 && ($y0 + $y1) / 2 > ($core_y0 + $core_y1) / 2}] \
      "filter SRAM [$filter getOrient] in the spine's north half"
  }
} else {
  set links {}
  for {set n 0} {$n < 4} {incr n} { lappend links [macro "u_link${n}\\M"] }
  if {[lsearch $links {}] >= 0} {
    verdict 0 "four partitions u_link0 to u_link3 placed"
  } else {
    set row_ok 1
    set widest 0.0
    lassign [box [lindex $links 0]] - link_y0 - link_y1
    for {set n 0} {$n < 4} {incr n} {
      set inst [lindex $links $n]
      lassign [box $inst] x0 y0 x1 y1
      set want [lindex $link_orients $n]
      verdict [expr {[$inst getOrient] eq $want}] "u_link$n placed $want"
      if {![near $y0 $link_y0] || $die_y1 - $y1 > $north_gap + [lindex $core_space 1] + $row_height} { set row_ok 0 }
      if {$n > 0} {
        set gap [expr {$x0 - $previous_x1}]
        verdict [expr {$gap > 0 && $gap <= min($channel, 40.0) + 0.01}] \
          [format "channel u_link%d to u_link%d is %.2f um" [expr {$n - 1}] $n $gap]
      }
      set previous_x1 $x1
    }
    verdict $row_ok "partitions in one row along the north edge"
  }
  set sram [macro {u_out_ram\M}]
  if {$sram eq {}} {
    verdict 0 "output SRAM u_out_ram placed"
  } else {
    lassign [box $sram] x0 y0 x1 y1
    verdict [expr {[$sram getOrient] eq "MX" && [pin_side $sram] eq "north" && [near $y0 $core_y0] \
      && $y1 + $halo <= $link_y0 + 0.01}] \
      [format "output SRAM %s at x = %.2f um on the strip's south edge, pins facing north" [$sram getOrient] $x0]
    # Nets of pins above or east of the SRAM, and the output path, pass it on
    # Metal5 over it and on the horizontal layers of the band above it.
    set passing [llength [lsearch -all [lmap bterm [$block getBTerms] { string match rec_* [$bterm getName] }] 1]]
    foreach inst $links {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
        lassign [box $iterm] px0 py0 px1 -
        if {$py0 < $link_y0 + 1.0 && ($px0 + $px1) / 2 > $x0} { incr passing }
      }
    }
    set pitch [lindex [dict get $tracks Metal5] 1]
    set strap [dict get $sram_straps Metal5]
    set over [expr {floor(($y1 - $y0) / $pitch) - floor(($y1 - $y0) / [dict get $strap pitch]) * ceil([dict get $strap width] / $pitch + 1)}]
    set band [expr {[llength $passing_layers] * floor(($link_y0 - $y1) / $pitch)}]
    verdict [expr {$passing <= $passing_fill * ($over + $band)}] \
      [format "%d nets pass the output SRAM on %.0f tracks over it and %.0f above it (at most %.0f %%)" \
        $passing $over $band [expr {100 * $passing_fill}]]
  }
  # The die is about 1.7:1, within 0.1
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  verdict [expr {$die_area <= $area_goal && abs($aspect - 1.7) <= 0.1}] \
    [format "die %.0f x %.0f um, %.3f mm2 (goal at most %.3f), %.2f:1 (about 1.7:1)" [expr {$die_x1 - $die_x0}] \
      [expr {$die_y1 - $die_y0}] [expr {$die_area * 1e-6}] [expr {$area_goal * 1e-6}] $aspect]
}

# Keep-outs
set intruders {}
foreach inst $macros {
  set keep [expr {[[$inst getMaster] getName] eq "plf_link" ? 0.0 : $halo}]
  lassign [box $inst] x0 y0 x1 y1
  set kx0 [expr {$x0 - $keep + 0.001}]
  set ky0 [expr {$y0 - $keep + 0.001}]
  set kx1 [expr {$x1 + $keep - 0.001}]
  set ky1 [expr {$y1 + $keep - 0.001}]
  foreach cell $cells {
    lassign [box $cell] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 && $cx1 > $kx0 && $cy0 < $ky1 && $cy1 > $ky0} { lappend intruders [$cell getName] }
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "no cell within a macro or its $halo um halo [lrange $intruders 0 2]"
set outside 0
foreach cell $cells {
  lassign [box $cell] cx0 cy0 cx1 cy1
  if {$cx0 < $core_x0 - 0.001 || $cy0 < $core_y0 - 0.001 || $cx1 > $core_x1 + 0.001 || $cy1 > $core_y1 + 0.001} { incr outside }
}
verdict [expr {$outside == 0}] "every cell inside the core ($outside outside)"

# Pin sides
proc pin_place {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    lassign [box $bpin] x0 y0 x1 y1
    if {[near $y1 $::die_y1]} { lappend edges [list top [expr {($x0 + $x1) / 2}]] }
    if {[near $y0 $::die_y0]} { lappend edges [list bottom [expr {($x0 + $x1) / 2}]] }
    if {[near $x0 $::die_x0]} { lappend edges [list left [expr {($y0 + $y1) / 2}]] }
    if {[near $x1 $::die_x1]} { lappend edges [list right [expr {($y0 + $y1) / 2}]] }
  }
  return [lindex $edges 0]
}
set rules {}
if {$level eq "plf_link"} {
  set middle [expr {($core_x0 + $core_x1) / 2}]
  foreach pattern $north_pins {
    lappend rules [list $pattern top [expr {$middle - $north_pin_span / 2}] [expr {$middle + $north_pin_span / 2}]]
  }
  lappend rules [list * bottom $spine_x0 $spine_x1]
} else {
  for {set n 0} {$n < 4} {incr n} {
    lassign [box [macro "u_link${n}\\M"]] x0 - x1 -
    foreach pattern [list "lnk${n}_*" "lnk_clk$n" "lnk_rst_n$n"] { lappend rules [list $pattern top $x0 $x1] }
  }
  lappend rules [list rec_* right $core_y0 $link_y0]
  lappend rules [list core_clk bottom $die_x0 [expr {$die_x0 + 40}]]
  lappend rules [list core_rst_n bottom $die_x0 [expr {$die_x0 + 40}]]
  foreach pattern {time_base* reg_* scan_*} { lappend rules [list $pattern bottom $die_x0 $die_x1] }
}
set misplaced {}
set wrong_side {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
  }
  if {$rule eq {}} { lappend misplaced "$name (no rule)"; continue }
  lassign $rule - edge from to
  lassign [pin_place $bterm] side at
  if {$side ne $edge} {
    lappend wrong_side "$name ($side $at)"
  } elseif {$at < $from - 0.01 || $at > $to + 0.01} {
    lappend misplaced "$name ($side $at)"
  }
  incr count
}
# Pins on a wrong edge are named first, then those out of their stretch
set misplaced [concat $wrong_side $misplaced]
verdict [expr {[llength $misplaced] == 0}] "$count pins on their edges ([llength $misplaced] misplaced) [lrange $misplaced 0 3]"
if {$level eq "plf_top" && [macro {u_out_ram\M}] ne {}} {
  lassign [box [macro {u_out_ram\M}]] x0 - x1 -
  set under {}
  foreach bterm [$block getBTerms] {
    lassign [pin_place $bterm] side at
    if {$side eq "bottom" && $at > $x0 - $halo && $at < $x1 + $halo} { lappend under [$bterm getName] }
  }
  verdict [expr {[llength $under] == 0}] "no south pin under the output SRAM [lrange $under 0 3]"
}

# Utilization
set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} { continue }
  if {$level eq "plf_top" && [info exists link_y0] && [lindex [box $cell] 1] >= $link_y0} { continue }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The top's north band holds only the link pins' port buffers and is left
# out, as are the cells in it
set rows_top [expr {$level eq "plf_top" && [info exists link_y0] ? $link_y0 : $core_y1}]
set row_area 0.0
foreach row [$block getRows] {
  lassign [box $row] x0 y0 x1 y1
  if {$y0 >= $rows_top - 0.01} { continue }
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set sized [expr {$cell_area_um2 / $row_area}]
verdict [expr {abs($sized - $utilization) <= 0.03}] \
  [format "outline holds the synthesized %.0f um2 at %.1f %% (target %.0f %%)" $cell_area_um2 [expr {100 * $sized}] [expr {100 * $utilization}]]
set counts $root/build/$level/1_synth.counts
if {[info exists ::env(SYNTH_COUNTS)]} { set counts $::env(SYNTH_COUNTS) }
# The outline is held for chip integration while the netlist may shrink, so
# the netlist may fill up to 10 points less than the target, never more than
# 3 points above it.
if {[file exists $counts] && [regexp {cell_area_um2 ([0-9.]+)} [read [open $counts]] -> synthesized]} {
  set filled [expr {$synthesized / $row_area}]
  verdict [expr {$filled <= $utilization + 0.03 && $filled >= $utilization - 0.10}] \
    [format "netlist's %.0f um2 fills %.1f %% of the outline (target %.0f %%, from %.0f to %.0f %%)" \
      $synthesized [expr {100 * $filled}] [expr {100 * $utilization}] \
      [expr {100 * $utilization - 10}] [expr {100 * $utilization + 3}]]
} else {
  verdict 0 "synthesized cell area readable from $counts"
}
set placed [expr {$cell_area / $row_area}]
verdict [expr {$placed <= $placed_limit}] \
  [format "placed cells fill %.1f %% of the rows (limit %.0f %%)" [expr {100 * $placed}] [expr {100 * $placed_limit}]]

# Scan chains
set scan_masters [lmap {plain scan} $scan_swap { set scan }]
proc is_scan {inst} { return [expr {[[$inst getMaster] getName] in $::scan_masters}] }
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return {}
}
proc passes_through {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
  if {[string match *lgcp* [[$inst getMaster] getName]]} { return CLK }
  if {$inputs eq {A}} { return A }
  return {}
}
proc clock_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set out [driver $net]
    if {$out eq {}} { return {} }
    set through [passes_through [$out getInst]]
    if {$through eq {}} { return {} }
    set iterm [[$out getInst] findITerm $through]
  }
  return {}
}
# Clocks that launch data into pin, "const" for a constant, nothing for ports
proc launching {pin} {
  set found {}
  set todo [list [$pin getNet]]
  set seen [dict create]
  while {[llength $todo] > 0 && [dict size $seen] < 20000} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set out [driver $net]
    if {$out eq {}} { continue }
    set inst [$out getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} { lappend found const; continue }
    if {[is_scan $inst]} { lappend found [clock_of [$inst findITerm CLK]]; continue }
    if {[$master isBlock]} {
      if {[$master getName] eq "plf_link"} {
        set pin_name [expr {[[$out getMTerm] getName] eq "gate_wake" ? "lnk_clk" : "core_clk"}]
      } else {
        set pin_name A_CLK
      }
      lappend found [clock_of [$inst findITerm $pin_name]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend todo [$input getNet] }
    }
  }
  return [lsort -unique $found]
}
# Loads behind net, looking through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![is_scan $inst] && [passes_through $inst] eq "A" && [llength [$inst getITerms]] <= 4} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads [$out getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}

set on_chain [dict create]
set chain_count 0
foreach {index clock} $scan_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "chain $index has a scan_in port"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set broken {}
  set end {}
  while {1} {
    set scan_loads {}
    set out {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} { set out $load }
      } elseif {[[$load getMTerm] getName] eq "SCD" && [is_scan [$load getInst]]} {
        lappend scan_loads [$load getInst]
      }
    }
    if {[llength $scan_loads] == 1 && $out eq {}} {
      set inst [lindex $scan_loads 0]
      if {[dict exists $on_chain [$inst getName]]} { set broken "loops at [$inst getName]"; break }
      dict set on_chain [$inst getName] $index
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} { set broken "stops at [$inst getName]"; break }
    } elseif {[llength $scan_loads] == 0 && $out ne {}} {
      set end $out
      break
    } else {
      set broken "forks or ends after [llength $flops] flops ([llength $scan_loads] scan inputs)"
      break
    }
  }
  if {$broken ne {}} {
    verdict 0 "chain $index from scan_in to scan_out: $broken"
    continue
  }
  incr chain_count
  set length [llength $flops]
  verdict [expr {$length > 0 && $length <= 1.1 * $chain_limit}] "chain $index holds $length flops (about $chain_limit at most)"
  set strays [lsearch -all -inline -not -exact [lmap inst $flops { clock_of [$inst findITerm CLK] }] $clock]
  verdict [expr {[llength $strays] == 0}] "chain $index runs on $clock alone [lrange [lsort -unique $strays] 0 2]"
  set last [lindex $flops end]
  set own [clock_of [$last findITerm CLK]]
  set sources [launching [$last findITerm D]]
  set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources $own] const]
  set first_stage [expr {[llength $foreign] > 0 || $sources eq {const}}]
  verdict [expr {!$first_stage}] "chain $index ends on [$last getName], no first synchronizer stage"
}
verdict [expr {$chain_count == [llength $scan_chains] / 2}] \
  "$chain_count chains traced, [expr {[llength $scan_chains] / 2}] set"
set loose 0
foreach inst $cells {
  if {[is_scan $inst] && ![dict exists $on_chain [$inst getName]]} { incr loose }
}
verdict [expr {$loose == 0}] "every scan flop on a chain ($loose off)"

# Reset synchronizers off the chains
set missing {}
set kept 0
foreach pattern $scan_keep_out {
  set found 0
  foreach inst $cells {
    if {![string match $pattern [$inst getName]]} { continue }
    incr found
    if {[is_scan $inst] || [dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
  }
  if {$found == 0} { lappend missing "$pattern (none)" }
  incr kept $found
}
verdict [expr {[llength $missing] == 0}] "$kept reset synchronizer flops are plain and off the chains [lrange $missing 0 2]"

# Walk back from every reset pin through logic to the flops that drive it
set reset_drivers [dict create]
set todo {}
foreach inst [$block getInsts] {
  set pins [expr {[[$inst getMaster] getName] eq "plf_link" ? {core_rst_n lnk_rst_n} : {RESET_B}}]
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend todo [list [$iterm getNet] 0] }
  }
}
set seen [dict create]
while {[llength $todo] > 0} {
  set todo [lassign $todo item]
  lassign $item net depth
  if {[dict exists $seen [$net getName]] || $depth > 8} { continue }
  dict set seen [$net getName] 1
  set out [driver $net]
  if {$out eq {}} { continue }
  set inst [$out getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set reset_drivers [$inst getName] 1
    continue
  }
  if {[[$inst getMaster] isBlock]} { continue }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [list [$input getNet] [expr {$depth + 1}]] }
  }
}
set chained [lmap name [dict keys $reset_drivers] { expr {[dict exists $on_chain $name] ? $name : [continue]} }]
verdict [expr {[llength $chained] == 0}] \
  "no chain holds one of the [dict size $reset_drivers] flops that drive a reset [lrange $chained 0 2]"

# Scan enable tree
set enable [$block findBTerm scan_en]
set widest 0
set reached 0
set todo [list [$enable getNet]]
while {[llength $todo] > 0} {
  set todo [lassign $todo net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr fanout
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan $inst]} { incr reached; continue }
    if {[passes_through $inst] eq "A"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set scan_flops [llength [lsearch -all [lmap inst $cells { is_scan $inst }] 1]]
verdict [expr {$reached == $scan_flops && $widest <= 8}] \
  "scan_en reaches $reached of $scan_flops scan flops through a tree of fanout $widest at most (8)"


# Spare groups
set groups [dict create]
foreach inst $cells {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set spares [concat {*}[dict values $groups]]
set mix [dict create]
set spare_flops {}
foreach inst $spares {
  dict incr mix [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops [$inst getName] }
}
puts "check: spare cells: [join [lmap {name count} [lsort -stride 2 $mix] { set _ "$count $name" }] {, }]"
set group_boxes [dict create]
foreach group [lsort -integer [dict keys $groups]] {
  set boxes [lmap inst [dict get $groups $group] { box $inst }]
  set group_box [list [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] \
    [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] \
    [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] \
    [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]]]
  dict set group_boxes $group $group_box
  puts [format "check: spare group %3d: %2d cells in %8.2f %7.2f %8.2f %7.2f" $group \
    [llength [dict get $groups $group]] {*}$group_box]
}
verdict [expr {[dict size $groups] > 0}] \
  "groups of spare gates: [dict size $groups], with [llength $spares] cells of [dict size $mix] kinds"
verdict [expr {[llength $spare_flops] == 0}] "no spare flip-flop [lrange $spare_flops 0 2]"

# Spares used and left
# A spare gate is used once an input leaves its group's tie nets or its
# output drives a net. An ECO may keep some inputs of a used gate tied, so
# only the tie nets of the unused gates must still come from their group's
# tie cells, and every input of a used gate must have a driver.
proc pin_centre {object} {
  lassign [box $object] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set used [dict create]
set left [dict create]
set untied {}
set undriven {}
set unloaded {}
set used_count 0
set gate_count 0
foreach inst $spares {
  if {![regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> group]} { continue }
  incr gate_count
  set kind [[$inst getMaster] getName]
  set inputs {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  set on_logic [lmap iterm $inputs {
    expr {[$iterm getNet] ne "NULL" && [string match "spare_${group}_low*" [[$iterm getNet] getName]] ? [continue] : $iterm}
  }]
  if {[llength $on_logic] == 0 && $output eq {}} {
    dict incr left $kind
    foreach iterm $inputs {
      set out [expr {[$iterm getNet] eq "NULL" ? {} : [driver [$iterm getNet]]}]
      if {$out eq {} || ![string match "spare_${group}_tie*" [[$out getInst] getName]]} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    continue
  }
  incr used_count
  dict incr used $kind
  set sources {}
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL" || ([driver $net] eq {} && [llength [$net getBTerms]] == 0)} {
      lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend sources "[[$iterm getMTerm] getName]=nothing"
    } else {
      lappend sources "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }

  # Distance from the output pin to each load, along x and y as a wire runs
  set loads {}
  if {$output ne {}} {
    lassign [pin_centre $output] x y
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [pin_centre $iterm] lx ly
      lappend loads [list [expr {abs($lx - $x) + abs($ly - $y)}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [[$output getNet] getBTerms] {
      lassign [pin_centre $bterm] lx ly
      lappend loads [list [expr {abs($lx - $x) + abs($ly - $y)}] [$bterm getName]]
    }
  }
  if {[llength $loads] == 0} {
    lappend unloaded [$inst getName]
    puts [format "check: spare used: %s %s, inputs %s, drives no load" [$inst getName] $kind [join $sources { }]]
    continue
  }
  set loads [lsort -real -index 0 $loads]
  puts [format "check: spare used: %s %s, inputs %s, drives %s with %d loads, nearest %.1f um, farthest %.1f um (%s)" \
    [$inst getName] $kind [join $sources { }] [[$output getNet] getName] [llength $loads] \
    [lindex $loads 0 0] {*}[lindex $loads end]]
}
foreach kind [lsort [dict keys [dict merge $used $left]]] {
  set taken [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  set free [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
  puts [format "check: spare %-15s %3d used, %3d left" $kind $taken $free]
}
puts [format "check: spares used: %d of %d gates, %d left" $used_count $gate_count [expr {$gate_count - $used_count}]]
verdict [expr {$gate_count > 0 && [llength $untied] == 0}] \
  "every input of an unused spare on its group's tie cells ([llength $untied] not) [lrange $untied 0 2]"
verdict [expr {[llength $undriven] == 0}] "every input of a used spare driven ([llength $undriven] not) [lrange $undriven 0 2]"
verdict [expr {[llength $unloaded] == 0}] "every used spare drives a load ([llength $unloaded] not) [lrange $unloaded 0 2]"

# Distance from a box to the nearest spare group, and that group
proc nearest_group {x0 y0 x1 y1} {
  set best {}
  dict for {group group_box} $::group_boxes {
    lassign $group_box gx0 gy0 gx1 gy1
    set distance [expr {hypot(max(0.0, $gx0 - $x1, $x0 - $gx1), max(0.0, $gy0 - $y1, $y0 - $gy1))}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  return $best
}

# Sample the logic rows every 10 um along their middle
# At the top these are the strip's rows, below the partitions.
set logic_rows {}
foreach row [$block getRows] {
  lassign [box $row] x0 y0 x1 y1
  if {$y0 < $rows_top - 0.01} { lappend logic_rows [list $x0 $y0 $x1 $y1] }
}
set samples 0
set beyond 0
set farthest {0.0 {}}
foreach row $logic_rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x < $x1 + 5.0} {set x [expr {$x + 10.0}]} {
    set x [expr {min($x, $x1)}]
    incr samples
    set distance [expr {[dict size $group_boxes] > 0 ? [lindex [nearest_group $x $y $x $y] 0] : 1e9}]
    if {$distance > $spare_reach} { incr beyond }
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance [format "%.1f %.1f" $x $y]] }
  }
}
set area_name [expr {$level eq "plf_top" ? "strip" : "spine"}]
verdict [expr {$samples > 0 && $beyond == 0}] \
  [format "reach of the spare groups: %d of %d points of the %s's rows within %.0f um (farthest %.1f um, at %s)" \
    [expr {$samples - $beyond}] $samples $area_name $spare_reach {*}$farthest]

# Register block's read registers, and the spares and free sites beside them
# The block's configuration registers stand by the partitions along the
# whole strip, so the registers that drive the register port mark the block.
if {$level eq "plf_top"} {
  set block_cells [lsearch -all -inline -glob [lmap inst $cells { $inst getName }] "${register_block}.*"]
  set readers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $register_port [$bterm getName]]} { continue }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set out [driver $net]
      if {$out eq {}} { break }
      set inst [$out getInst]
      if {[string match "${register_block}.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend readers $inst
        break
      }
      if {[passes_through $inst] ne "A"} { break }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $readers] == 0} {
    verdict 0 "a register of $register_block drives a $register_port port"
  } else {
    set boxes [lmap inst $readers { box $inst }]
    set bx0 [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]]
    set by0 [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]]
    set bx1 [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]]
    set by1 [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]]
    puts [format "check: %s has %d cells, %d of them read registers of %s in %.2f %.2f %.2f %.2f" \
      $register_block [llength $block_cells] [llength $readers] $register_port $bx0 $by0 $bx1 $by1]
    lassign [expr {[dict size $group_boxes] > 0 ? [nearest_group $bx0 $by0 $bx1 $by1] : {1e9 none}}] distance nearest
    verdict [expr {$distance <= $spare_reach}] \
      [format "distance from the read registers to spare group %s: %.1f um (at most %.0f um)" $nearest $distance $spare_reach]

    # Count the sites within reach of the read registers that hold no cell but fill
    set taken [dict create]
    foreach cell $cells {
      if {[[$cell getMaster] getType] eq "CORE_SPACER"} { continue }
      lassign [box $cell] cx0 cy0 cx1 cy1
      dict lappend taken [format %.2f $cy0] [list $cx0 $cx1]
    }
    set free 0
    foreach row $logic_rows {
      lassign $row x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      set dy [expr {max(0.0, $by0 - $middle, $middle - $by1)}]
      if {$dy > $spare_reach} { continue }
      set dx [expr {sqrt($spare_reach ** 2 - $dy ** 2)}]
      set first [expr {max(0, int(ceil(($bx0 - $dx - $x0) / $site_width - 0.5)))}]
      set last [expr {min(int(round(($x1 - $x0) / $site_width)) - 1, int(floor(($bx1 + $dx - $x0) / $site_width - 0.5)))}]
      if {$last < $first} { continue }
      set from [expr {$x0 + $first * $site_width}]
      set to [expr {$x0 + ($last + 1) * $site_width}]
      set used 0.0
      if {[dict exists $taken [format %.2f $y0]]} {
        foreach span [dict get $taken [format %.2f $y0]] {
          lassign $span cx0 cx1
          set used [expr {$used + max(0.0, min($cx1, $to) - max($cx0, $from))}]
        }
      }
      incr free [expr {$last - $first + 1 - int(round($used / $site_width))}]
    }
    verdict [expr {$free > 0}] [format "free sites within %.0f um of the read registers: %d (fill counts as free)" \
      $spare_reach $free]
  }
}

puts "check: $level $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
