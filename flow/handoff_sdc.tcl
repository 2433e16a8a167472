# The mode's constraints as the routed layout resolves them: the port budgets name the register whose clock
# arrival is nearest the mean, so the written file needs none of our procedures
source $::env(SCRIPTS_DIR)/load.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
