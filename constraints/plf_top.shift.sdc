# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach n {0 1 2 3} {
  create_clock -name lnk_clk$n -period 40.0 [get_ports lnk_clk$n]
}
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lnk_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Scan enable is held high through the shift, so every regional gate is open,
# every flop takes its scan input and every reset synchronizer passes its reset
# pin through.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Link inputs, north edge
foreach n {0 1 2 3} {
  set link [at_mean_arrival lnk_clk$n]
  set link_inputs [get_ports "lnk${n}_data[*] lnk${n}_valid lnk${n}_sop lnk${n}_eop"]
  set_input_delay {*}$link -max 4.5 $link_inputs
  set_input_delay {*}$link -min 0.0 $link_inputs
}

# Time base, south edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4.4 [get_ports {time_base[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {time_base[*]}]

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core -max 4.0 $register_inputs
set_input_delay {*}$core -min 0.0 $register_inputs
set_output_delay {*}$core -max 3.6 $register_outputs
set_output_delay {*}$core -min 0.0 $register_outputs

# Recorder, east edge
set_input_delay {*}$core -max 4.0 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_data[*] rec_valid rec_first rec_last}]
set_output_delay {*}$core -max 3.6 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# Scan ports
# Partition N takes scan_in[4N+3:4N], whose last chain runs on its link clock.
# Chains 16 to 19 are the top's own, on core_clk. The tester drives and samples
# every chain with a quarter of the 40 ns shift period.
foreach n {0 1 2 3} {
  set link [at_mean_arrival lnk_clk$n]
  set core_chains {}
  foreach k {0 1 2} {
    lappend core_chains [expr {4 * $n + $k}]
  }
  set link_chain [expr {4 * $n + 3}]
  foreach chain $core_chains {
    set_input_delay {*}$core -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$link -max 10.0 [get_ports "scan_in\[$link_chain\]"]
  set_input_delay {*}$link -min 0.0 [get_ports "scan_in\[$link_chain\]"]
  set_output_delay {*}$link -max 10.0 [get_ports "scan_out\[$link_chain\]"]
  set_output_delay {*}$link -min 0.0 [get_ports "scan_out\[$link_chain\]"]
}
set top_scan_in [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set top_scan_out [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core -max 10.0 $top_scan_in
set_input_delay {*}$core -min 0.0 $top_scan_in
set_output_delay {*}$core -max 10.0 $top_scan_out
set_output_delay {*}$core -min 0.0 $top_scan_out

# Resets
# The core reset and the link resets are asynchronous. In this mode every reset
# synchronizer passes its pin straight through, so each reaches the
# asynchronous reset of every flop behind it. The tester moves a reset pin
# only with the 40 ns scan clock, so one shift period would do; each path is
# bounded by one core period (8 ns), the most that an exception may allow,
# and hold is not timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n0 lnk_rst_n1 lnk_rst_n2 lnk_rst_n3}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n0 lnk_rst_n1 lnk_rst_n2 lnk_rst_n3}]

# Crossings from each link clock to core_clk
# The wake flag leaves each partition on its link clock into a two-stage
# synchronizer in the gate control, so that crossing is bounded by one core
# period with hold untimed. In this mode no path runs from core_clk to a link
# clock: the core reset reaches each partition's link reset synchronizer from
# the pin through the bypass, bounded above, and not from the distribution
# register.
foreach n {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lnk_clk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lnk_clk$n] -to [get_clocks core_clk]
}
