set lane_mode views
source [file join [file dirname [info script]] lsa_lane.sdc]

# In shift, test_mode shuts the HR clock gate and scan_clk reaches the lane clock through the
# OR gate's HS input alone, as the lane's shift mode has it. The views mode leaves test_mode
# free, so scan_clk is stopped at the HR input to keep the view's scan_clk arcs to that branch.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins u_clock.u_join.u_cell/B]
