# Link partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lnk_clk -period 40.0 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lnk_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Scan enable is held high through the shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Link interface, north edge
# The link pins lie over the spine next to the die's own link pins, so the
# partition takes 0.5 ns of wire beyond the top's 4.5 ns input budget.
set link [at_mean_arrival lnk_clk]
set link_inputs [get_ports {lnk_data[*] lnk_valid lnk_sop lnk_eop}]
set_input_delay {*}$link -max 5.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs

# Wake flag to the top's synchronizer
set_output_delay {*}$link -max 5.0 [get_ports gate_wake]
set_output_delay {*}$link -min 0.0 [get_ports gate_wake]

# Top interface, south edge
# Every port to the top is registered on both sides, so the channel wire and
# the top's register take 5 ns of the period and the partition keeps 3 ns.
# core_rst_n is left out: in this mode the top passes its reset pin straight
# through, so it is bounded below as the reset pins are.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {time_base[*] desc_ready drain_* cfg_* gate_stamp*}]
set core_outputs [get_ports -filter "direction == output" {desc_* drain_* order_* cfg_* gate_busy gate_stamp_taken}]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan ports
# Chains 0 to 2 run on core_clk and chain 3 on lnk_clk. The tester drives and
# samples them with a quarter of the 40 ns shift period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$link -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$link -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[3]}]

# Resets
# In this mode both reset synchronizers pass their pin straight through, so
# each reset pin reaches the asynchronous reset of every flop behind it. The
# tester moves a reset pin only with the 40 ns scan clock, so one shift
# period would do; each path is bounded by one core period (8 ns), the most
# that an exception may allow, and hold is not timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n}]

# Crossings between lnk_clk and core_clk
# Gray pointers, the flush handshake and the core reset cross through two-stage
# synchronizers, and FIFO words are read only after their pointer has been
# synchronized, so each crossing is bounded by one core period with hold untimed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]
