# Trial patch of the partition's metal-only ECO

# Buffer a register output with the buffer of spare group 17
eco_net eco_trial_buffered
eco_pin spare_17_4 A {u_control.held\[7\]}
eco_pin spare_17_4 X eco_trial_buffered

# Load the new net with an inverter of the same group
eco_pin spare_17_0 A eco_trial_buffered
