# Cell area and density of the T0 top by region (strip, output slot, north and south bands), from the placed
# partitions' outlines, and the layout's wire length where it is routed
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# REGIONS
set south_top -1e12
set north_bottom 1e12
set north_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    lappend north_boxes [list [$box xMin] [$box xMax]]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
if {$south_top < 0 || $north_bottom > 1e11} { error "no north (MX) and south (R0) rows of partitions" }

proc region_of {x y} {
  global south_top north_bottom north_boxes
  if {$y >= $south_top && $y < $north_bottom} { return strip }
  if {$y < $south_top} { return south_band }
  foreach span $north_boxes {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return north_band }
  }
  return output_slot
}

# CELLS AND ROWS
foreach region {strip output_slot south_band north_band} {
  set cells($region) 0.0
  set rows($region) 0.0
  set count($region) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cells($region) [expr {$cells($region) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr count($region)
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set rows($region) [expr {$rows($region) + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
foreach region {strip output_slot south_band north_band} {
  set density [expr {$rows($region) > 0 ? 100.0 * $cells($region) / $rows($region) : 0.0}]
  puts [format "Region %-12s %6d cells %8.1f um2 over %8.1f um2 of rows, density %5.1f%%" \
    $region $count($region) $cells($region) $rows($region) $density]
}

# WIRES
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
}
if {$length} { puts [format "Wire length %.0f um (signal and clock nets, routed)" [expr {$length / $dbu}]] }
