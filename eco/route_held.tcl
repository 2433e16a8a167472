# SCRATCH SESSION
# Read from the patched DEF. Only the DEF that it writes is kept.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(HELD_LEFS)] { read_lef $lef }
read_def $::env(HELD_DEF)
set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# HELD NETS
# The router moves wires of nets that it was not asked to route, clock nets too, whatever their wire type or
# dont_touch. Every net that has wires therefore becomes special, with its segments and vias as special wires
# of the same extents on the same layers, which the router keeps away from.
set held 0
set shapes 0
set open {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $net }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set names [lsort [lmap net $open { $net getName }]]
puts "Held route: $held nets held with $shapes shapes, [llength $open] nets without wires to route\
  ([lrange $names 0 7][expr {[llength $names] > 8 ? " ..." : ""}])"
set file [open $::env(REPORTS_DIR)/held_route.txt w]
puts $file "[llength $names] nets routed"
foreach name $names { puts $file $name }
close $file
if {![llength $open]} { error "no net lacks its wires in $::env(HELD_DEF)" }

# ROUTE
# The flow's layers, adjustments and iterations
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layers $share }
global_route -congestion_report_file $::env(REPORTS_DIR)/held_congestion.rpt -verbose
set violations $::env(REPORTS_DIR)/held_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS
# Cured with metal bridges, as in the timing ECO rounds
set antennas [check_antennas]
puts "Held route: $antennas antenna violations after routing"
if {$antennas} {
  repair_antennas -jumper_only
  detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas]
  puts "Held route: $antennas antenna violations after repair"
}

# CHECKS
set unrouted [lmap net $open { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
set markers [route_violations $violations]
puts "Held route: [llength $unrouted] nets left without wires, $markers routing violations"
write_def $::env(RESULTS_DIR)/2_held_route.def
if {[llength $unrouted] || $markers || $antennas} {
  error "the held route left [llength $unrouted] nets unrouted ([lrange $unrouted 0 4]),\
    $markers violations and $antennas antenna violations"
}
