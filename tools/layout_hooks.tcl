# Layout commands of the router's own

# Set the effort of placement and repair
proc stage_effort {level} {
  set_effort $level
}

# Write the failing paths with their causes
proc report_path_causes {file} {
  report_failing_paths -format tsv -file $file
}

# Route a copy globally and write its crowded places
proc report_crowding {file} {
  check_routability -report_file $file
}

# Mend the markers that detailed routing left and return their count
proc finish_markers {} {
  return [finish_route]
}

# Repair setup by sizing cells alone
# Pins, logic, placement and the clock tree stay as they are.
proc repair_setup_by_sizing {margin} {
  repair_timing -setup -setup_margin $margin -sequence size -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves
}

# Repair setup with buffers as well, every placed cell kept where it stands
proc repair_setup_by_buffering {margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves
}

# Rewire a routed design to a new netlist and return the count of changed nets
# Cells that still serve keep their places and wires; new ones stand near
# their loads, unlegalized.
proc take_netlist {file top} {
  return [update_netlist -top $top $file]
}

# Route in detail with metal alone and return the markers left
# Antenna faults are cured by bridges of metal only: the router would cure
# them with a repeater otherwise, which a metal-only change cannot take.
proc route_metal_only {drc_file} {
  detailed_route -bridge_antennas -output_drc $drc_file -verbose 1
  return [finish_markers]
}

# Count opens, dead ends and loops in the wiring
proc check_metal_wiring {} {
  return [check_wiring]
}

# Write the layout with its cells' own layouts as one GDS
proc write_layout_gds {tech cells empty file} {
  write_gds -tech $tech -cells $cells -allow_empty $empty $file
}
