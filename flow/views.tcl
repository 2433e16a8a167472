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

# PARTITION VIEWS
# Each hardened block must be timed by its own view of this corner. A view written on another corner's, or on
# none, keeps that corner's arcs at the block's pins, or none at all.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {![llength $lib_cell]} { error "[$inst getName] ($master) has no Liberty view" }
  set library [lindex [split [get_full_name $lib_cell] /] 0]
  if {[string match ${master}_* $library] && $library ne "${master}_$::env(VIEW_CORNER)"} {
    error "[$inst getName] is timed by $library in the $::env(VIEW_CORNER) session"
  }
}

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
