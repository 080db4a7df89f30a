# Trial patch of the top's metal-only ECO

# Buffer a logic net of the strip with the buffer of spare group 30
eco_net eco_trial_buffered
eco_pin spare_30_4 A _02651_
eco_pin spare_30_4 X eco_trial_buffered

# Load the new net with an inverter of the same group
eco_pin spare_30_0 A eco_trial_buffered
