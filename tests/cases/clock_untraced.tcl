# Bad clock: a gated partition register clocked from a data net

# Find the first register behind a fine-grain gate of u_link0
set gate [lindex [lsort [lmap cell [get_cells u_link0/clockgate*] { get_full_name $cell }]] 0]
set net [get_nets -of_objects [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
while {1} {
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  set cell [get_cells -of_objects $load]
  set master [get_lib_cells -of_objects $cell]
  if {![get_property $master is_buffer] && ![get_property $master is_inverter]} { break }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Hang its clock pin on the gate's enable net
set enable [get_nets -of_objects [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == GATE"]]
disconnect_pin $net $load
connect_pin $enable $load
puts "edit: [get_full_name $load] behind $gate now hangs on the enable net [get_full_name $enable]"
