# One session for each corner, so that each Liberty view holds that corner's delays alone.
# The ports get no driving cell here, since the view's arcs must not carry the slow corner's driver.
set ::views_without_drivers 1
source $::env(SCRIPTS_DIR)/load.tcl

# PARASITICS
# The routed layout, extracted; port budgets follow the tree
extract_routed $::env(RESULTS_DIR)/views_$::env(VIEW_CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set latency [mean_clock_arrival $::env(CLOCK_PORT)]
puts [format "Views %s: mean clock latency %.1f ps" $::env(VIEW_CORNER) $latency]

# VIEWS
set views $::env(RESULTS_DIR)/views
file mkdir $views

# The registers' mean latency, which the top balances against its own registers. The Liberty view holds only
# the longest and shortest paths of the tree.
set file [open $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).latency w]
puts $file [format %.1f $latency]
close $file
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
