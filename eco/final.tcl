set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# FINAL CHECKS
set markers [route_violations $::env(REPORTS_DIR)/final_drc.rpt]
set faults [check_wiring]
puts "ECO final: $markers routing violations, $faults wiring faults"
check_placement -verbose
report_design_area

# FINAL LAYOUT
# The DEF is written before extraction, as in the A0 flow
save_checkpoint 4_final
write_verilog $::env(RESULTS_DIR)/4_final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach name {SS TT FF} { write_spef $::env(RESULTS_DIR)/4_final_$name.spef }
foreach {corner name} {slow SS fast FF} { read_spef -corner $corner $::env(RESULTS_DIR)/4_final_$name.spef }
report_parasitic_annotation
report_corners final

set report $::env(REPORTS_DIR)/final.rpt
report_check_types -max_delay -min_delay -clock_gating_setup -clock_gating_hold -max_slew -max_capacitance -max_fanout -digits 1 > $report
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format end -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format end -digits 1 >> $report
}
if {$markers || $faults} { error "the final layout has $markers routing violations and $faults wiring faults" }
