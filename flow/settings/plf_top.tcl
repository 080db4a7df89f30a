# Top settings

# floorplan
# The strip's height is solved so that the synthesized cell area fills 60 %
# of the strip's rows, which stop a halo short of the partitions and of the
# output SRAM, or so that the nets that pass the SRAM fill 80 % of the
# tracks there, whichever needs more. The area is release 1.1's, whose
# outline chip integration holds.
set cell_area_um2 490932
set utilization 0.60
set halo 18.66
set channel 40.0
set logic_band 40.0
set passing_fill 0.8
set passing_layers {Metal3 Metal5}
# The window's nets between u_link0 and u_link1 overflowed the routing
# stage's global route at 317.52 um with the partition of the DR-33 fix, and
# routed at one row more.
set strip_minimum 321.30
# u_link1 to u_link3 are mirrored, so that u_link3's pin row lies at the
# west end of its spine. The output SRAM stands at the strip's east end,
# beside the rec_ pins (end), where only the formatter's and the output
# path's nets reach it, or is centred on the widest stretch between two pin
# rows (stretch).
set link_orients {R0 MY MY MY}
set sram_place end
set north_gap 7.56
set core_space {7.56 7.56 7.68 7.68}
set pin_layers {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# power grid
# The strip draws about 38 mA, so TopMetal1 straps every 182.4 um and two
# Metal5 pairs over the output SRAM keep its static drop well within the
# top's 1.5 % share, and leave the rest of both layers to routing.
set rail_width 0.44
set straps {
  TopMetal1 {width 2.2 pitch 182.4 offset 11.4}
  TopMetal2 {width 5.0 pitch 60.0 offset 20.0}
}
set connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set supply_pin_layer TopMetal2
# One pair crosses the SRAM's periphery supply pins next to its pin edge and
# one its array supply pins.
set sram_straps {Metal5 {width 2.2 pitch 100.0 offset 10.0}}
set macro_connects {{Metal4 Metal5} {Metal5 TopMetal1}}
set link_connects {{TopMetal1 TopMetal2}}

# scan
set scan_chains {
  16 core_clk
  17 core_clk
  18 core_clk
  19 core_clk
  20 core_clk
}
set chain_limit 1200
# reset synchronizers, kept off the chains
set scan_keep_out {u_gates.u_reset_sync.* u_gates.reset_stage_n*}

# placement
set place_density 0.85
set placed_limit 0.85
set setup_margin 0.05
set place_effort high
# A group of spare gates lies within this reach of every point of the strip.
# A room of free sites, 24 um wide and six rows tall, is kept beside the
# registers of the register block that drive the register port.
set spare_reach 100.0
set spare_room {24.0 6}
set register_block u_regs
set register_port reg_*
# reset trees, from the core reset synchronizer and each region's stage
set reset_sources {u_gates.u_reset_sync u_gates.reset_stage_n*}
set reset_fanout 8
set reset_span 800.0

# Link inputs
# Their budget counts from the mean arrival of the link clock at the port
# registers, which lie inside the partitions, so the top's own constraints
# launch them at the clock pin. The layout adds that arrival, 0.83 ns in the
# partition at the slow corner, to the budget of 4.5 ns, as flat timing
# counts it.
set link_input_budget 4.5
set link_port_arrival 0.83

# clock tree
set cluster_size 8
set clock_skew 0.2
set hold_margin 0.1

# routing
set route_effort normal
# The strip is crowded just above the output SRAM, so Metal2 to Metal4 keep
# about half the partition's reserves. Over the SRAM only Metal5 and
# TopMetal1 are free. They are held back as much as elsewhere, because two
# Metal5 pairs now cross it in place of eight.
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5-TopMetal1 0.2}
set over_sram_adjustments {Metal5 0.2 TopMetal1 0.2}
set antenna_margin 10
# The routed repair extracts at nominal capacitance. The slow corner's 12 %
# more costs the strip's 2 to 3 mm paths up to 0.75 ns.
set routed_setup_margin 0.8
