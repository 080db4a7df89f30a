# Synthesis of one level

lassign $argv level out threads
set sources [lrange $argv 3 end]
file mkdir $out

# Libraries
# The first Liberty sets the units, so the standard cells come before the SRAMs.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology rather than the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells
# The integrated gates are left to the clock_gate wrapper, which instantiates
# sg13g2_slgcp_1 itself. sg13g2_dfrbp_2 and sg13g2_sighold stay out as in the
# layout flow.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_thread_count $threads

# Sources
# The top is built around the partition, which stays a black box with its ports
# until the back end supplies its views.
if {$level eq "plf_top"} {
  read_rtl -top plf_top -blackbox plf_link {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Resets
if {$level eq "plf_top"} {
  set_reset_inputs {core_rst_n lnk_rst_n0 lnk_rst_n1 lnk_rst_n2 lnk_rst_n3}
} elseif {$level eq "plf_link"} {
  set_reset_inputs {core_rst_n lnk_rst_n}
}

# Registers
# Keep every register of the source under its own name and polarity, so that
# the sign-off check against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Keep the clock gates, also those that are always open
set gates [get_cells -hierarchical -quiet *.u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out/1_synth_stages

# Reports
report_results > $out/1_synth.results.rpt
report_estimate > $out/1_synth.estimate.rpt
report_checks -path_count 20 > $out/1_synth.paths.rpt
report_cell_usage > $out/1_synth.cells.rpt
report_memories > $out/1_synth.memories.rpt

# Count logic cells, flip-flops and standard-cell area
set logic 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master] || $master eq "plf_link"} {
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} {
    continue
  }
  incr logic
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
  }
}
set counts [open $out/1_synth.counts w]
puts $counts "logic_cells $logic"
puts $counts "flip_flops $flops"
puts $counts "cell_area_um2 [format %.0f $area]"
puts $counts "wns_ns [format %.3f [worst_slack -max]]"
close $counts
puts "counts: logic cells $logic, flip-flops $flops, cell area [format %.0f $area] um2"

# Netlist, and the reference for the equivalence check
write_netlist $out/1_synth.v
write_reference -findings $out/1_synth.reference.findings $out/1_synth.reference.v
