# Partition views for the top

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place
estimate_parasitics -placement

# Block every used layer over the partition; pins and supply straps stay open.
write_abstract_lef -bloat_occupied_layers $stage_dir/plf_link.lef
write_timing_model -library_name plf_link_slow $stage_dir/plf_link_slow.lib
puts [format "stage: views of %s took %.1f s" $level [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
