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

# Repair setup, hold and limits on extracted wires, routing each round
proc repair_on_extraction {setup_margin hold_margin limit_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -extract_args [list -ext_model_file $rules]
}

# Count opens, dead ends and loops in the wiring
proc check_metal_wiring {} {
  return [check_wiring]
}

# Write the layout with its cells' own layouts as one GDS
proc write_layout_gds {tech cells empty file} {
  write_gds -tech $tech -cells $cells -allow_empty $empty $file
}
