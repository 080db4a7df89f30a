# Bad clock: one partition register clocked from the partition pin

# Take a decoder register of u_link0 off its regional tree
set names {}
foreach cell [get_cells u_link0/u_decoder.*] {
  if {[string match sg13g2_sdfrbpq* [get_property $cell ref_name]]} { lappend names [get_full_name $cell] }
}
set flop [lindex [lsort $names] 0]
set pin [get_pins $flop/CLK]
disconnect_pin [get_nets -of_objects $pin] $pin
connect_pin [get_nets u_link0/core_clk] $pin
puts "edit: $flop/CLK now hangs on the net of the core_clk pin of u_link0"
