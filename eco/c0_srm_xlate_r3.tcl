# BUFFER TREE OF capture_psn_begin[1]
# The adder that starts the worst path (capture_psn_begin to compare_low) sits behind two buffers of this
# register. It moves to the first buffer's net, next to it, which keeps the second buffer for the other loads.
set first [get_nets -of_objects [get_pins rebuffer1969/A]]
set second [get_nets -of_objects [get_pins rebuffer1969/Y]]
disconnect_pin $second _18495_/B
connect_pin $first _18495_/B
