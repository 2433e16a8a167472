source [file join [file dirname [info script]] srm_top.func.sdc]

# PARTITION RESET SHARE
# The partitions take rst_n at their pins by 60% of the period, which leaves the top 10% from its port, driver
# included. Their views ask much less, so nothing else makes the layout buffer that net for speed. The layout
# holds these paths to the share, with the latest input delay counted from the clock edge and no latency; the
# pins' setup arcs still count, so it errs early. The earliest input delay stays as it is for hold. Sign-off
# reads the top's own constraints. Translation's pin, 49 um from the port, is left out: its view's setup arc
# at rst_n is 83 ps, which this check would take from the share.
set reset_pins [get_pins -of_objects [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}] -filter "name == rst_n"]
set_input_delay -clock clk -max [expr {0.50 * $period}] [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins [expr {0.60 * $period}]
