set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
read_spef $::env(ECO_PARASITICS)
report_corners "paths $::env(CLOCK_PERIOD)"

# ENDPOINTS NEAR FAILING
# Every endpoint whose worst setup path at the slow corner lies within the margin, with its worst path
set margin $::env(SETUP_ECO_MARGIN)
set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
set file [open $::env(ECO_REPORT) w]
puts $file [format "# period %s ps, margin %s ps, %d endpoints" $::env(CLOCK_PERIOD) $margin [llength $ends]]
puts $file "# slack_ps depth start end cells_on_path (worst stages by delay)"

# CELLS THAT THE MARGIN BRINGS INTO THE REPAIR
# Every cell on those paths but the launching register, which the frozen tree holds
set cells [dict create]
set failing 0
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  if {$slack < 0} { incr failing }
  set stages {}
  set pins [lreverse [[$end path] pins]]
  set launch 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} { set launch [lsearch -exact $pins $pin] }
  }
  set pins [lrange $pins $launch end]
  set previous_arrival ""
  set previous_inst ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max]
    set inst [get_full_name $pin]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    if {[get_property $pin direction] eq "output" && $previous_inst eq $inst && $previous_arrival ne ""} {
      lappend stages [list [expr {$arrival - $previous_arrival}] $inst [get_full_name [get_lib_cells -of_objects [get_cells $inst]]]]
    }
    set previous_arrival $arrival
    set previous_inst $inst
  }
  set depth [expr {[llength $stages] - 1}]
  foreach stage [lrange $stages 1 end] { dict incr cells [lindex $stage 1] }
  set worst [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  puts $file [format "%.1f %d %s %s %s" $slack $depth [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins end]] [join [lmap stage $worst { format "%s(%s,%.1f)" [lindex $stage 1] \
      [lindex [split [lindex $stage 2] /] end] [lindex $stage 0] }] " "]]
}
close $file
puts [format "Paths: %d endpoints within %s ps (%d failing), %d cells on their paths" [llength $ends] $margin \
  $failing [dict size $cells]]
