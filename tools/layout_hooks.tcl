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
