set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
read_spef $::env(D1_PATH_PARASITICS)
report_parasitic_annotation
report_corners "D1 paths $::env(D1_PATH_STAGE)"

# WORST SETUP PATH OF THE CORE CLOCK
set report $::env(D1_PATH_REPORT)
report_checks -path_delay max -group_path_count 1 -path_group clk -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 > $report

# NETS OF THE PATHS NEAR IT
# Every net of a clk setup path within the margin of the worst one, whose wires the patch must leave alone
set paths [find_timing_paths -path_delay max -path_group clk -group_path_count 100 -endpoint_path_count 1]
set worst [expr {[[lindex $paths 0] slack] * 1e12}]
set nets [dict create]
set count 0
foreach end $paths {
  set slack [expr {[$end slack] * 1e12}]
  if {$slack > $worst + $::env(D1_CRITICAL_MARGIN)} break
  incr count
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "output"} { dict set nets [get_full_name $net] 1 }
  }
}
set file [open $::env(D1_CRITICAL_NETS) w]
foreach name [lsort [dict keys $nets]] { puts $file $name }
close $file
puts [format "D1 paths: worst clk setup slack %.1f ps, %d paths within %s ps, %d nets on them" \
  $worst $count $::env(D1_CRITICAL_MARGIN) [dict size $nets]]
