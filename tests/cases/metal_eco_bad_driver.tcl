# Patch that gives a net a second driver

eco_pin spare_17_4 X {u_control.held\[7\]}
