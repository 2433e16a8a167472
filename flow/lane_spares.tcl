source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/spares_placed.tcl
save_checkpoint 5_spares
