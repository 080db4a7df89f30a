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
# Clock gates are sg13g2_slgcp_1, which has a test enable: the clock_gate
# wrapper instantiates it, and synthesis infers it below. The gate without a
# test enable, sg13g2_dfrbp_2 and sg13g2_sighold stay out as in the layout
# flow.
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

# Fine-grain clock gating
# Each group of at least four registers that share a load enable gets an
# inferred gate in place of its hold multiplexers (the width is derived in
# the plan). The regional gates' enable logic, which is the ungated branch,
# and the synchronizer stages stay ungated. At the top nothing is inferred,
# since scan_en reaches every register's reset through the synchronizers'
# scan bypass; the top's wide groups have gates in the RTL instead.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 \
  -except {u_gates.* *_sync.stage* *_reset.stage*}

# Build
synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_hints
write_register_record $out/1_synth.registers.tsv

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
# Fine-grain gates, inferred or in the RTL, and the register bits behind
# them, from the register record; the five regional gates are not counted.
set fine 0
set inferred 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
    continue
  }
  set name [get_name $cell]
  if {[string match u_gates.u_gate?.u_cell $name]} {
    continue
  }
  incr fine
  if {![string match *.u_cell $name]} {
    incr inferred
  }
}
set gated 0
set record [open $out/1_synth.registers.tsv]
foreach line [split [read $record] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 1] eq "kept" && [regexp {^behind the clock gate (\S+)} [lindex $fields 5] -> gate]
      && ![string match u_gates.u_gate?.u_cell $gate]} {
    incr gated
  }
}
close $record
puts $counts "clock_gates $fine"
puts $counts "inferred_clock_gates $inferred"
puts $counts "gated_register_bits $gated"
close $counts
puts "counts: logic cells $logic, flip-flops $flops, cell area [format %.0f $area] um2, clock gates $fine ($inferred inferred) for $gated register bits"

# Netlist, and the reference for the equivalence check
write_netlist $out/1_synth.v
write_reference -findings $out/1_synth.reference.findings $out/1_synth.reference.v
