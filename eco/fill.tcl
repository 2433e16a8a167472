source $::env(SCRIPTS_DIR)/load.tcl

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

save_checkpoint 3_fill
