read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(HELD_LEFS)] { read_lef $lef }
read_def $::env(SPLICED_DEF)
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# WHAT THE DEF DOES NOT CARRY
# The supply connection rules and dont_touch marks of the patched database
proc dont_touch_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the spliced DEF" }
  $inst setDoNotTouch 1
}
proc dont_touch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the spliced DEF" }
  $net setDoNotTouch 1
}
source $::env(HELD_ATTRIBUTES)

# CHECKS
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}
set antennas [check_antennas]
puts "Routed: $open nets without wires, $antennas antenna violations"
if {$open || $antennas} { error "the spliced layout has $open nets without wires and $antennas antenna violations" }

write_db $::env(RESULTS_DIR)/2_route.odb
write_def $::env(RESULTS_DIR)/2_route.def
