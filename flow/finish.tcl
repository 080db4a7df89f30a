# Fill, extraction and final views

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir extraction.tcl]

# Time both modes as the sign-off does, scan_en held by case analysis
open_scene_stage 7_eco 0

# Give the room beside the register block to the fill
# An ECO takes the fill out first, and so finds the room's sites free.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Fill the rows
# Fill cells alone: IHP's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# Check the wiring
set opens [check_metal_wiring]
detailed_route -check_only -output_drc $stage_dir/8_final_drc.rpt
set markers 0
if {[file exists $stage_dir/8_final_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $stage_dir/8_final_drc.rpt]]]
}
set antennas [check_antennas -report_file $stage_dir/8_final_antennas.rpt]
puts "final: $opens wiring faults, $markers router markers, $antennas antenna faults"

# Save the layout
# The DEF is written ahead of extraction, which drops the router's patches.
save_stage 8_final
write_verilog -remove_cells $fill_cells $stage_dir/8_final.v
set_mode func
write_sdc $stage_dir/8_final.sdc

# Write the GDS
# The writer takes the standard cells and leaves each macro's cell empty; the
# macros' own GDS are merged after it, each shared cell once (a plain merge of
# both SRAMs' files, or of the partition's GDS, places every cell that they
# share twice, and doubles the instances at each level of the SRAMs' cells).
set gds_macros [list $sram_views/gds/$bank_master.gds]
if {$level eq "plf_top"} {
  set macro_cells [list $bank_master plf_link]
  lappend gds_macros $::env(LINK_GDS)
} else {
  set macro_cells [list $bank_master $filter_master]
  lappend gds_macros $sram_views/gds/$filter_master.gds
}
write_layout_gds $platform/sg13g2.lyt [list $platform/gds/sg13g2_stdcell.gds] \
  "$gds_empty_cells|[join $macro_cells |]" $stage_dir/8_cells.gds
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file join $flow_dir .. scripts merge_gds.py] --allow-empty $gds_empty_cells \
  $stage_dir/8_final.gds $stage_dir/8_cells.gds {*}$gds_macros 2>@1]

# Extract, and scale the capacitance for each corner
# The kit's rules are nominal, and the typical corner takes them as they are.
# Its min and max rule sets lie about 12 % either side, and the sign-off
# extracts with the same spread.
extract_routed
write_spef $stage_dir/8_final_typ.spef
set nominal [read [open $stage_dir/8_final_typ.spef]]
set at [string first "*C_UNIT 1 PF" $nominal]
if {$at < 0} { error "no capacitance unit in the extracted SPEF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $stage_dir/8_final_$corner.spef w]
  puts -nonewline $spef [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $scale PF"]
  close $spef
}
unset nominal

# Time each corner on its own parasitics
dict for {scene item} $scenes {
  read_spef -corner $scene $stage_dir/8_final_[lindex $item 1].spef
}
set summary [report_scenes final]
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > $stage_dir/8_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -scenes {func_fast shift_fast} \
  > $stage_dir/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/8_final_limits.rpt
file delete $stage_dir/8_final_latency.rpt
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 3 >> $stage_dir/8_final_latency.rpt
}

puts [format "stage: 8_final views of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
