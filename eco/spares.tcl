source $::env(SCRIPTS_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# GROUP
# The cells of one group in their order along the row. The tie cell drives every input of the group, so it
# stands in the middle, where the tie net is shortest.
set group {}
set tie_master ""
foreach name $::env(PLACE_SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no spare master $name" }
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    if {$tie_master ne ""} { error "a spare group takes one tie cell, $::env(PLACE_SPARE_CELLS) names two" }
    set tie_master $master
  }
  if {![regexp {^([A-Z]+[0-9]*)x} $name -> kind]} { error "spare master $name does not name its function" }
  lappend group [list $master [string tolower $kind]]
}
if {$tie_master eq ""} { error "no tie cell among the spare cells $::env(PLACE_SPARE_CELLS)" }
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_width 0
foreach cell $group { incr group_width [[lindex $cell 0] getWidth] }

# INSTANCES OF THE LEVEL
# Fillers and taps aside, as the share of instances is counted
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr count }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "the start layout already holds spare cell [$inst getName]" }
}
set wanted [expr {int(floor($::env(PLACE_SPARE_SHARE_PCT) * $count / 100.0 / [llength $group]))}]
if {$wanted < 1} { error "a share of $::env(PLACE_SPARE_SHARE_PCT)% of $count instances holds no group" }

# FREE RUNS OF THE ROWS
# Every free site holds a filler, so a run of abutting fillers is where a group can stand
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs {}
dict for {y items} $fillers {
  set start ""
  foreach item [lsort -integer -index 0 $items] {
    lassign $item x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
      continue
    }
    if {$start ne "" && $end - $start >= $group_width} { lappend runs [list $y $start $end $members] }
    set start $x0
    set end $x1
    set members [list $inst]
  }
  if {$start ne "" && $end - $start >= $group_width} { lappend runs [list $y $start $end $members] }
}
set run_rows [dict create]
foreach run $runs { dict set run_rows [lindex $run 0] 1 }
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }

# WIRING OVER THE RUNS
# The group's pins are on the pin layer, reached through the cut layer above it from the lowest routing layer.
# A window with any signal shape on the pin or cut layer is left out, since a spare pin could touch it. On the
# routing layer each track inside the row counts as free over the window when no shape, signal or supply, lies
# within a spacing of a wire on it.
set route_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {[$route_layer getDirection] ne "HORIZONTAL"} {
  error "the spare sites are sought under a horizontal lowest routing layer, and $::env(MIN_ROUTING_LAYER) is not"
}
set cut_layer [$route_layer getLowerLayer]
set pin_layer [$cut_layer getLowerLayer]
set reach_y [expr {[$route_layer getSpacing] + [$route_layer getWidth] / 2}]
set reach_x [expr {[$route_layer getSpacing] + [$route_layer getPitch]}]
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $route_layer} { set tracks [lsort -integer -unique [$grid getGridY]] }
}
if {![llength $tracks]} { error "no tracks of $::env(MIN_ROUTING_LAYER)" }
set row_tracks [dict create]
foreach y [dict keys $run_rows] {
  dict set row_tracks $y [lmap track $tracks { expr {$track > $y && $track < $y + $row_height ? $track : [continue]} }]
}

# Rows are found by the band of the die that they start or end in, so that a shape needs no search
set band [dict create]
foreach y [dict keys $run_rows] {
  foreach index [lsort -unique [list [expr {$y / $row_height}] [expr {($y + $row_height - 1) / $row_height}]]] {
    dict lappend band $index $y
  }
}
proc bands {y0 y1} {
  global band row_height
  set found {}
  for {set index [expr {$y0 / $row_height}]} {$index <= $y1 / $row_height} {incr index} {
    if {![dict exists $band $index]} continue
    foreach y [dict get $band $index] {
      if {$y < $y1 && $y + $row_height > $y0} { lappend found $y }
    }
  }
  return [lsort -unique $found]
}

set blocked [dict create]
set covered [dict create]
proc add_route_shape {x0 y0 x1 y1} {
  global blocked row_tracks reach_x reach_y
  foreach y [bands [expr {$y0 - $reach_y}] [expr {$y1 + $reach_y}]] {
    foreach track [dict get $row_tracks $y] {
      if {$y0 - $reach_y < $track && $track < $y1 + $reach_y} {
        dict lappend blocked $y,$track [list [expr {$x0 - $reach_x}] [expr {$x1 + $reach_x}]]
      }
    }
  }
}
proc add_pin_shape {x0 y0 x1 y1} {
  global covered
  foreach y [bands $y0 $y1] { dict lappend covered $y [list $x0 $x1] }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[$via getBottomLayer] eq $pin_layer} { add_pin_shape {*}$coords }
      if {[$via getBottomLayer] eq $route_layer || [$via getTopLayer] eq $route_layer} { add_route_shape {*}$coords }
    } elseif {[$shape getTechLayer] eq $route_layer} {
      add_route_shape {*}$coords
    } elseif {[$shape getTechLayer] in [list $pin_layer $cut_layer]} {
      add_pin_shape {*}$coords
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $route_layer} { add_route_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
  }
}

# Macros and their halos, which no window may reach into
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc on_macro {x0 y0 x1 y1} {
  global macros
  foreach box $macros {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
  }
  return 0
}

# CANDIDATE WINDOWS
# Each site of a run where the whole group fits, with the count of free tracks over it
proc overlaps {intervals x0 x1} {
  foreach interval $intervals {
    if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} { return 1 }
  }
  return 0
}
set candidates {}
foreach run $runs {
  lassign $run y start end members
  set pins [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]
  set near {}
  foreach interval $pins {
    if {[lindex $interval 0] < $end && [lindex $interval 1] > $start} { lappend near $interval }
  }
  set lanes {}
  foreach track [dict get $row_tracks $y] {
    set lane {}
    if {[dict exists $blocked $y,$track]} {
      foreach interval [dict get $blocked $y,$track] {
        if {[lindex $interval 0] < $end && [lindex $interval 1] > $start} { lappend lane $interval }
      }
    }
    lappend lanes $lane
  }
  for {set x $start} {$x + $group_width <= $end} {incr x $site_width} {
    set x1 [expr {$x + $group_width}]
    if {[overlaps $near $x $x1] || [on_macro $x $y $x1 [expr {$y + $row_height}]]} continue
    set free 0
    foreach lane $lanes { if {![overlaps $lane $x $x1]} { incr free } }
    if {$free < $::env(PLACE_SPARE_FREE_TRACKS)} continue
    lappend candidates [list [expr {$x + $group_width / 2}] [expr {$y + $row_height / 2}] $y $x $free $members]
  }
}
puts "Spares: [llength $runs] free runs of [expr {$group_width / $site_width}] sites or more,\
  [llength $candidates] windows with $::env(PLACE_SPARE_FREE_TRACKS) or more free tracks"

# GRID OF GROUP SITES
# One group in each cell of a grid over the rows, at the window with the most free tracks, nearest the cell's
# centre on a tie. A grid cell over a macro has no window: the grid is refined until enough cells have one, and
# the cells are then thinned evenly. Groups in neighbouring rows stand at least a group's width apart.
set area_x0 1e12
set area_y0 1e12
set area_x1 -1e12
set area_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set area_x0 [expr {min($area_x0, [$box xMin])}]
  set area_y0 [expr {min($area_y0, [$box yMin])}]
  set area_x1 [expr {max($area_x1, [$box xMax])}]
  set area_y1 [expr {max($area_y1, [$box yMax])}]
}
set area_width [expr {double($area_x1 - $area_x0)}]
set area_height [expr {double($area_y1 - $area_y0)}]
set columns [expr {max(1, round(sqrt($wanted * $area_width / $area_height)))}]
set rows [expr {int(ceil(double($wanted) / $columns))}]

proc conflicts {chosen candidate} {
  global group_width row_height
  lassign $candidate cx cy y x
  foreach other $chosen {
    if {abs([lindex $other 2] - $y) <= $row_height && abs([lindex $other 3] - $x) < 2 * $group_width} { return 1 }
  }
  return 0
}
while 1 {
  set cells [dict create]
  foreach candidate $candidates {
    lassign $candidate cx cy
    set column [expr {min($columns - 1, int(($cx - $area_x0) * $columns / $area_width))}]
    set row [expr {min($rows - 1, int(($cy - $area_y0) * $rows / $area_height))}]
    set centre_x [expr {$area_x0 + ($column + 0.5) * $area_width / $columns}]
    set centre_y [expr {$area_y0 + ($row + 0.5) * $area_height / $rows}]
    set distance [expr {hypot($cx - $centre_x, $cy - $centre_y)}]
    dict lappend cells [expr {$row * $columns + $column}] [list [lindex $candidate 4] $distance $candidate]
  }
  if {[dict size $cells] >= $wanted || $rows * $columns > 8 * $wanted} break
  if {$columns * $area_height < $rows * $area_width} { incr columns } else { incr rows }
}
set keys [lsort -integer [dict keys $cells]]
if {[llength $keys] < $wanted} {
  puts "Spares: only [llength $keys] grid cells of $rows by $columns hold a window, for $wanted groups"
  set wanted [llength $keys]
}
set picked {}
for {set index 0} {$index < $wanted} {incr index} {
  lappend picked [lindex $keys [expr {int(floor(($index + 0.5) * [llength $keys] / $wanted))}]]
}
set chosen {}
foreach key $picked {
  foreach entry [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $b 0] - [lindex $a 0]}] }
      return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
    }}} [dict get $cells $key]] {
    set candidate [lindex $entry 2]
    if {![conflicts $chosen $candidate]} {
      lappend chosen $candidate
      break
    }
  }
}
puts "Spares: grid of $rows by $columns cells over the rows, [llength $keys] with a window, [llength $chosen] groups placed"

# PLACEMENT AND TIES
# The fillers under a group come out; a filler cut by the group's edge goes too, and fill takes its other part
# back. Inputs are tied low through the group's own tie cell and outputs stay open.
set removed 0
set index 0
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-10s %10s %10s %6s %12s  %s" group x_um y_um orient free_tracks cells]
foreach candidate [lsort -real -index 1 [lsort -real -index 0 $chosen]] {
  lassign $candidate cx cy y x free members
  set x1 [expr {$x + $group_width}]
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x} {
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  set prefix [format spare_g%02d $index]
  set orient [dict get $row_orient $y]
  set net [odb::dbNet_create $block ${prefix}_low]
  $net setSigType SIGNAL
  set names {}
  set place $x
  foreach cell $group {
    lassign $cell master kind
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $place $y
    $inst setPlacementStatus PLACED
    incr place [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {$master eq $tie_master ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
    }
    $inst setDoNotTouch 1
    lappend names [$inst getName]
  }
  $net setDoNotTouch 1
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  puts $report [format "%-10s %10.3f %10.3f %6s %12d  %s" $prefix [expr {$x / $micron}] [expr {$y / $micron}] \
    $orient $free [join $names " "]]
  incr index
}
close $report
global_connect

# CHECKS
set spares 0
set ties 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[$inst getMaster] eq $tie_master} { incr ties } else { incr spares }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set share [expr {100.0 * ($spares + $ties) / $count}]
puts [format "Spares: %d groups, %d spare gates and %d tie cells, %.2f%% of %d instances, %d fillers removed" \
  $index $spares $ties $share $count $removed]
if {$share > $::env(PLACE_SPARE_LIMIT_PCT)} {
  error [format "the spares are %.2f%% of the instances, over %s%%" $share $::env(PLACE_SPARE_LIMIT_PCT)]
}
if {$index < $wanted} { error "$index groups placed, $wanted wanted" }
check_placement -verbose

# WHAT THE DEF DOES NOT CARRY
# The routed layout is read back from the DEF, so the supply connection rules and the dont_touch marks are
# written out as commands for that session
set file [open $::env(RESULTS_DIR)/1_spares_attributes.tcl w]
foreach rule [$block getGlobalConnects] {
  set net [$rule getNet]
  puts $file [list add_global_connection -net [$net getName] -inst_pattern [$rule getInstPattern] \
    -pin_pattern [$rule getPinPattern] [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]]
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $file [list dont_touch_instance [$inst getName]] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $file [list dont_touch_net [$net getName]] }
}
close $file

save_checkpoint 1_spares
