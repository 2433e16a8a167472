set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# Sound wires stay; the nets that the repair opened are routed from their global routes. The router reroutes
# nets around it and clock nets too, so it runs only where a net lacks its wires.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open_nets }
}
puts "ECO: $open_nets nets without wires"
set violations $::env(REPORTS_DIR)/route_drc.rpt
if {$open_nets} {
  detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# ANTENNAS
# The kit has no diode cell, so antennas are cured with metal bridges alone, which add no instance. Bridges
# need another detailed route.
set antennas [check_antennas]
puts "ECO: $antennas antenna violations after routing"
if {$antennas} {
  repair_antennas -jumper_only
  detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas]
  puts "ECO: $antennas antenna violations after repair"
}

set markers [route_violations $violations]
set faults [check_wiring]
puts "ECO: $markers routing violations, $faults wiring faults"

save_checkpoint 2_route
if {$markers || $antennas} { error "the round's routing left $markers violations and $antennas antenna violations" }
