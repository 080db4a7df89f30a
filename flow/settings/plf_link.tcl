# Link partition settings

# floorplan
# The outline holds two columns of two rotated banks and a spine between them.
# Its spine width is solved so that the synthesized cell area fills 63 % of
# the core left after macros and halos. The area is release 1.1's, whose
# outline chip integration holds.
set cell_area_um2 347579
set utilization 0.63
set halo 18.66
# No side margin: the banks stand at the die's side edges.
set core_space {7.56 7.56 0.0 0.0}
set bank_columns {west {u_bank0 u_bank1} east {u_bank2 u_bank3}}
set filter_centre 0.72
set north_pins {lnk_*}
set north_pin_span 200.0
set south_pin_spread 1.05
set pin_layers {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set signal_layers Metal2-Metal5
set top_routing_layer Metal5

# power grid
set rail_width 0.44
# Metal5 straps lie halfway between two rails. Over a rail they block the
# stacked vias from that rail to TopMetal1. They run in pairs, three rows
# apart, and the power grid script aligns one pair to the gap between the
# stacked banks.
set straps {
  Metal5    {width 2.2 pitch 75.6 pair 11.34}
  TopMetal1 {width 2.2 pitch 45.6 offset 11.4}
}
set connects {{Metal1 TopMetal1} {Metal5 TopMetal1}}
set macro_connects {{Metal4 TopMetal1}}
set supply_pin_layer TopMetal1

# scan
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 lnk_clk
}
set chain_limit 1200
# reset synchronizers, kept off the chains
set scan_keep_out {u_capture.u_link_reset.* u_capture.u_core_reset.*}

# placement
set place_density 0.68
set placed_limit 0.85
set setup_margin 0.1
set place_effort normal
# A group of spare gates lies within this reach of every point of the spine.
set spare_reach 100.0
# reset trees, from the core reset pin and from each synchronizer
set reset_sources {core_rst_n u_capture.u_core_reset u_capture.u_link_reset}
set reset_fanout 8
set reset_span 800.0

# clock tree
# IHP's Liberty allows a fanout of 8, clock nets included.
set cluster_size 8
set clock_skew 0.2
set hold_margin 0.1

# routing
# Crowding Metal2 slows detailed routing most, so global routing leaves it
# the largest reserve.
set route_effort normal
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set antenna_margin 10
# The routed repair extracts at nominal capacitance, and the slow corner
# has 12 % more.
set routed_setup_margin 0.1
