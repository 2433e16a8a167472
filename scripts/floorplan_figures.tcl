# TARGETS
# The specification's figures, with the tolerances held here: utilization within 1 point, the outline
# within 0.2 of 2 to 1 and the strip within 3 um of the plan's 23.7 um; channels are held to 12 um exactly.
# T0's top is held to the second chip's slot instead, with its two rows of partitions and the channels within
# each row; the strip between the rows is measured and reported.
set design $::env(DESIGN_NAME)
set level [expr {[info exists ::env(FLOORPLAN_TARGET)] ? $::env(FLOORPLAN_TARGET) : $design}]
set utilization_margin 1.0
set targets {
  srm_lane  {utilization 52}
  srm_lane_queue {utilization 52}
  srm_lane_e0 {utilization 52}
  srm_xlate {utilization 54}
  srm_top   {max_channel 12.0 aspect 2.0 aspect_margin 0.2 strip 23.7 strip_margin 3.0}
  srm_top_t0 {max_channel 12.0 outline {200.0 372.0} rows {south R0 north MX}}
}
if {![dict exists $targets $level]} { error "no floorplan targets for $level" }
set target [dict get $targets $level]
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} { puts "PASS  $text" } else { puts "FAIL  $text"; incr failures }
}

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
if {![file exists $::env(FIGURES_DEF)]} { error "no layout $::env(FIGURES_DEF)" }
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$::env(FIGURES_DEF) holds [$block getName], not $design" }
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
# A DEF keeps no core box, and its rows are cut around the macros: take the die less the core margin
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]
puts [format "Layout %s: die %.2f x %.2f um, core margin %.2f um" $::env(FIGURES_DEF) \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $::env(CORE_MARGIN)]

set macros {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst; continue }
  if {[regexp {^(FILL|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}

# UTILIZATION
# Standard cells and taps over the core area that the macros leave free
if {[dict exists $target utilization]} {
  set free [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {min([$box xMax], $core_x1) - max([$box xMin], $core_x0)}]
    set dy [expr {min([$box yMax], $core_y1) - max([$box yMin], $core_y0)}]
    if {$dx > 0 && $dy > 0} { set free [expr {$free - double($dx) * $dy}] }
  }
  if {$cells == 0 || $free <= 0} {
    verdict 0 "utilization: $cells cells, [format %.1f [expr {$free / $dbu / $dbu}]] um2 free"
  } else {
    set utilization [expr {100.0 * $cell_area / $free}]
    verdict [expr {abs($utilization - [dict get $target utilization]) <= $utilization_margin}] \
      [format "utilization %.1f%% (%.1f um2 of cells and taps over %.1f um2 free), target %s%% within %.0f point%s" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [dict get $target utilization] $utilization_margin \
        [expr {$utilization_margin == 1 ? "" : "s"}]]
  }
}

# TOP OUTLINE
if {[dict exists $target aspect]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - [dict get $target aspect]) <= [dict get $target aspect_margin]}] \
    [format "aspect ratio %.2f to 1, target %.1f within %.1f" $ratio [dict get $target aspect] [dict get $target aspect_margin]]
}
if {[dict exists $target outline]} {
  lassign [dict get $target outline] max_width max_height
  verdict [expr {[$die dx] <= round($max_width * $dbu) && [$die dy] <= round($max_height * $dbu)}] \
    [format "outline %.2f x %.2f um, within %.0f x %.0f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $max_width $max_height]
}

# CHANNELS AND STRIP
# The partitions stand in one row; a channel is the gap between neighbours, the strip what lies above the row
if {[dict exists $target max_channel] && ![dict exists $target rows]} {
  set row [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] xMin] $macro }]]
  if {[llength $row] < 2} {
    verdict 0 "channels: [llength $row] partitions placed"
  }
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}] 1]
    set east [lindex $row $i 1]
    set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    verdict [expr {$width > 0 && $width <= [dict get $target max_channel]}] \
      [format "channel %s to %s %.2f um, at most %.1f" [$west getName] [$east getName] $width [dict get $target max_channel]]
  }
  if {[llength $macros]} {
    set row_top [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] yMax }]]
    set strip [expr {($core_y1 - $row_top) / $dbu}]
    verdict [expr {abs($strip - [dict get $target strip]) <= [dict get $target strip_margin]}] \
      [format "north strip %.2f um high above the partitions, target %.1f within %.0f" $strip [dict get $target strip] [dict get $target strip_margin]]
  }
}

# ROWS, CHANNELS AND STRIP
# Partitions whose heights overlap stand in one row, rows counted from the south. A channel is the gap between
# neighbours of a row, and the strip lies between the rows.
if {[dict exists $target rows]} {
  set rows {}
  set row_top {}
  foreach macro [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] yMin] $macro }]] {
    set box [[lindex $macro 1] getBBox]
    if {![llength $rows] || [$box yMin] >= [lindex $row_top end]} {
      lappend rows [list [lindex $macro 1]]
      lappend row_top [$box yMax]
    } else {
      lset rows end [concat [lindex $rows end] [list [lindex $macro 1]]]
      lset row_top end [expr {max([lindex $row_top end], [$box yMax])}]
    }
  }
  set names [dict keys [dict get $target rows]]
  set strips {}
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set bottom [tcl::mathfunc::min {*}[lmap macro [lindex $rows $i] { [$macro getBBox] yMin }]]
    lappend strips [format %.2f [expr {($bottom - [lindex $row_top [expr {$i - 1}]]) / $dbu}]]
  }
  verdict [expr {[llength $rows] == [llength $names]}] \
    "partition rows [llength $rows], target [llength $names][expr {[llength $strips] ? ", strip between them [join $strips {, }] um high" : ""}]"

  foreach name $names members $rows {
    if {$name eq "" || ![llength $members]} continue
    set orient [dict get $target rows $name]
    set placed [lmap macro $members { list [[$macro getBBox] xMin] $macro }]
    set placed [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
    set wrong {}
    foreach macro $placed {
      if {[$macro getOrient] ne $orient} { lappend wrong "[$macro getName] [$macro getOrient]" }
    }
    verdict [expr {![llength $wrong]}] \
      "$name row [lmap macro $placed { $macro getName }], each $orient[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"
    for {set i 1} {$i < [llength $placed]} {incr i} {
      set west [lindex $placed [expr {$i - 1}]]
      set east [lindex $placed $i]
      set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
      verdict [expr {$width > 0 && $width <= [dict get $target max_channel]}] \
        [format "channel %s to %s %.2f um in the %s row, at most %.1f" [$west getName] [$east getName] $width $name [dict get $target max_channel]]
    }
  }
}

if {$failures} { error "floorplan_figures: $failures failed" }
puts "floorplan_figures: all passed"
