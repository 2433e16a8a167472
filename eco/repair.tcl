# The SDC is read once, behind the tree, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SIGN-OFF PARASITICS
# The A0 layout as the sign-off extracted it, one file a corner. The sign-off writes no parasitics for a net
# without loads, so the drivers of such nets are listed as unannotated.
foreach {corner spef} $::env(ECO_PARASITICS) { read_spef -corner $corner $spef }
report_parasitic_annotation -report_unannotated
report_corners start

# STARTING POINT
# Fillers come out first, to leave room for new and resized cells
remove_fillers
set block [ord::get_db_block]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# CLOCK TREE
# Every clock net and every cell on one, drivers and sinks alike, is held, so that no repair sizes, moves or
# buffers the tree.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend held $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "ECO: clock tree held, [llength $held] nets and cells"

# REPAIR
# Only sizes, buffers and copies of gates: no logic is rebuilt, no clock latency is moved and no placed cell
# outside the repair is pushed aside. Hold repair pads ends that already meet its margin unless told not to.
# The incremental global route strips the wires of every net that the repair touches, so a round of threshold
# voltage swaps alone runs without it and keeps every wire.
set moves [expr {[info exists ::env(SETUP_ECO_MOVES)] ? $::env(SETUP_ECO_MOVES) : ""}]
set swaps_only [expr {$moves eq "vt_swap"}]
if {!$swaps_only} { global_route -start_incremental }
if {[info exists ::env(SETUP_ECO_EDITS)]} {
  source $::env(SETUP_ECO_EDITS)
  report_corners edits
}
if {$moves ne "none"} {
  repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -skip_remap -skip_last_gasp -skip_cell_moves \
    -skip_placing_again {*}[expr {$moves eq "" ? {} : [list -sequence $moves]}]
}
report_corners setup_repair
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -hold_missed_only -skip_placing_again
set_dont_use $::env(HOLD_CELLS)
report_corners hold_repair

# CHANGED CELLS
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    dict set changed $name added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name resized
  }
}
set removed {}
foreach name [dict keys $start_masters] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}

# THRESHOLD VOLTAGE SWAPS
# A cell swapped to another threshold voltage keeps its outline and pin shapes, so it stays where it is and
# its wires stay too
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}
set db [ord::get_db]
dict for {name kind} $changed {
  if {$kind ne "resized"} continue
  set inst [$block findInst $name]
  if {[pin_shapes [$inst getMaster]] eq [pin_shapes [$db findMaster [dict get $start_masters $name]]]} {
    dict set changed $name swapped
  }
}

# INCREMENTAL PLACEMENT
# Cells that the repair left alone or only swapped are locked, so that only new and resized cells find sites
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $changed $name] || [dict get $changed $name] eq "swapped")} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    dict set changed $name moved
  }
}

# WIRES OF CHANGED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its wires and is routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst_name [[$iterm getInst] getName]
    set touched [expr {[dict exists $changed $inst_name] && [dict get $changed $inst_name] ne "swapped"}]
  }
  if {!$touched} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {!$swaps_only} {
  global_route -end_incremental
} elseif {[llength $rerouted] || [llength $removed]} {
  error "a round of threshold voltage swaps changed [llength $rerouted] nets and removed [llength $removed] cells"
}

foreach item $held { $item setDoNotTouch 0 }

# RECORD
set counts [dict create added 0 resized 0 swapped 0 moved 0]
foreach kind [dict values $changed] { dict incr counts $kind }
puts [format "ECO: %d added, %d resized, %d swapped to another threshold voltage, %d removed, %d moved, %d nets routed again" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts swapped] [llength $removed] \
  [dict get $counts moved] [llength $rerouted]]
set file [open $::env(REPORTS_DIR)/eco_changes.txt w]
dict for {name kind} $changed { puts $file "$kind $name [[[$block findInst $name] getMaster] getName]" }
foreach name $removed { puts $file "removed $name [dict get $start_masters $name]" }
foreach name $rerouted { puts $file "net $name" }
close $file
report_corners repaired

save_checkpoint 1_repair
