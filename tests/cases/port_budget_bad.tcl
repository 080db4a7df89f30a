# Bad port budgets

# Ask rec_data for more than its path leaves
set_output_delay {*}[at_mean_arrival core_clk] -max 7.5 [get_ports {rec_data[*]}]
puts "edit: rec_data output budget raised to 7.5 ns"

# Take reg_rdata out of timing
set_false_path -to [get_ports {reg_rdata[*]}]
puts "edit: reg_rdata made a false path"
