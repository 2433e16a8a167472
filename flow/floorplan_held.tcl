source $::env(SCRIPTS_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
set margin $::env(CORE_MARGIN)

# HELD OUTLINE AND PINS
# A level laid out again inside a layout that the levels above it already hold keeps that layout's die and
# every signal pin's shape, to the database unit. The power pins come from the grid.
set handle [open $::env(FLOORPLAN_DEF)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != $dbu} {
  error "$::env(FLOORPLAN_DEF) is not in $dbu database units a micron"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
  error "no rectangular DIEAREA in $::env(FLOORPLAN_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} { error "no PINS in $::env(FLOORPLAN_DEF)" }

set pins {}
foreach entry [regexp -all -inline -- {- \S+ \+ NET [^;]*;} $pins_text] {
  if {[string match {*+ SPECIAL*} $entry]} continue
  set number {(-?\d+)}
  if {![regexp -- {^- (\S+) } $entry -> name] ||
      ![regexp -- "LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)" $entry -> layer rx0 ry0 rx1 ry1] ||
      ![regexp -- "PLACED \\( $number $number \\) N ;" $entry -> px py]} {
    error "pin entry not read: $entry"
  }
  lappend pins [list $name $layer [expr {$px + $rx0}] [expr {$py + $ry0}] [expr {$px + $rx1}] [expr {$py + $ry1}]]
}

set to_um [expr {1.0 / $dbu}]
set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value * $to_um} }]
lassign $die die_x0 die_y0 die_x1 die_y1
puts [format "Floorplan: die %.3f x %.3f um and %d pins from %s" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength $pins] $::env(FLOORPLAN_DEF)]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die \
  -core_area [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
source $::env(MAKE_TRACKS)

# MACROS
source $::env(MACRO_PLACEMENT_TCL)
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# PINS
foreach pin $pins {
  lassign $pin name layer_name px0 py0 px1 py1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the held layout has pin $name, which this netlist lacks" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "no layer $layer_name for pin $name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $px0 $py0 $px1 $py1
  $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin in the held layout" }
}

save_checkpoint 1_floorplan
