# IHP SG13G2 views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

# Liberty by corner
# Placement is judged at the slow corner alone (1.08 V, 125 C). The typical
# and fast ones serve the partition's timing views and the later stages.
# Both SRAMs take the PDK's Liberty: the platform's copy of the 512x64 gives
# the read data's capacitance limit in farads on a pF scale, which every
# repair then tries to meet.
proc corner_libs {cells srams} {
  return [list $::platform/lib/sg13g2_stdcell_$cells.lib \
    $::sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib \
    $::sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib]
}
set libs [dict create \
  slow [corner_libs slow_1p08V_125C slow_1p08V_125C] \
  typ  [corner_libs typ_1p20V_25C typ_1p20V_25C] \
  fast [corner_libs fast_1p32V_m40C fast_1p32V_m55C]]
set slow_libs [dict get $libs slow]

set rc_script $platform/setRC.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78

# Tracks on the site and row pitch, so that every cell pin lies on a track.
set tracks {
  Metal1    {0.48 0.42 0.0 0.0}
  Metal2    {0.48 0.42 0.0 0.0}
  Metal3    {0.48 0.42 0.0 0.0}
  Metal4    {0.48 0.42 0.0 0.0}
  Metal5    {0.48 0.42 0.0 0.0}
  TopMetal1 {2.28 2.28 1.64 1.64}
  TopMetal2 {4.0 4.0 2.0 2.0}
}

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set filter_master RM_IHPSG13_1P_256x32_c2_bm_bist

# cells that repair and placement leave alone
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# flop to scan flop
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# clock gate whose test enable opens it in shift
set test_gate_cell sg13g2_slgcp_1

set rcx_rules $platform/rcx_patterns.rules
# Repairs see nominal capacitance, and the slow corner has 12 % more, so the
# slew and capacitance limits keep 15 % in hand.
set limit_margin 15
# Wires are cut at this length, also where a moved load stretches a net that
# no check times, such as scan_en behind its case analysis.
set max_wire_length 800
set diode_cell sg13g2_antennanp
# Buffers of the reset trees, each with the most load in pF that it drives
set reset_buffers {sg13g2_buf_2 0.02 sg13g2_buf_4 0.045 sg13g2_buf_8 0.09 sg13g2_buf_16 1e9}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# SRAM layouts hold empty placeholder cells
set gds_empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
# Spare gates of a group: the kinds and sizes that ECO 1 added or sized up,
# with an and-or-invert, an or-and-invert and a multiplexer. Their inputs
# are tied low, at most tie_fanout to a tie cell, the Liberty's fanout limit.
set spare_cells {sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
set spare_tie {sg13g2_tielo L_LO}
set tie_fanout 8
