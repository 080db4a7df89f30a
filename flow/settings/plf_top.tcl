# Top settings

# floorplan
# The strip's height is solved so that the synthesized cell area fills 60 %
# of the strip left after the output SRAM and its halo.
set cell_area_um2 405672
set utilization 0.60
set halo 18.66
set channel 40.0
set logic_band 40.0
set north_gap 7.56
set core_space {7.56 7.56 7.68 7.68}
set pin_layers {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# power grid
set rail_width 0.44
set straps {
  TopMetal1 {width 2.2 pitch 45.6 offset 11.4}
  TopMetal2 {width 5.0 pitch 60.0 offset 20.0}
}
set connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set supply_pin_layer TopMetal2
set sram_straps {Metal5 {width 2.2 pitch 22.68 offset 5.0}}
set macro_connects {{Metal4 Metal5} {Metal5 TopMetal1}}
set link_connects {{TopMetal1 TopMetal2}}

# scan
set scan_chains {
  16 core_clk
  17 core_clk
  18 core_clk
  19 core_clk
}
set chain_limit 1200

# placement
set place_density 0.66
set placed_limit 0.85
set setup_margin 0.0
set place_effort high
