set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# PARASITICS
foreach {corner spef} $::env(ECO_PARASITICS) { read_spef -corner $corner $spef }
report_parasitic_annotation

# SLACK
report_corners "$::env(ECO_STEPPING) $::env(SDC_MODE)"
set report $::env(ECO_REPORT)
report_check_types -max_delay -min_delay -clock_gating_setup -clock_gating_hold -digits 1 > $report
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $report
}
