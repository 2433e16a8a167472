set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# GROUP
# The tie cell drives every input of its group and stands in the middle of it
set group {}
set tie_master ""
foreach name $::env(PLACE_SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no spare master $name" }
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} { set tie_master $master }
  if {![regexp {^([A-Z]+[0-9]*)x} $name -> kind]} { error "spare master $name does not name its function" }
  lappend group [list $master [string tolower $kind]]
}
if {$tie_master eq ""} { error "no tie cell among the spare cells $::env(PLACE_SPARE_CELLS)" }

# LOGIC BY BIN
# The groups follow the top's own cells, so that empty rows get none
set bin [expr {round($::env(PLACE_SPARE_BIN) * $micron)}]
set count 0
set area [dict create]
set weight_x [dict create]
set weight_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match spare_* [$inst getName]]} { error "the layout already holds spare cell [$inst getName]" }
  incr count
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {$cx / $bin}],[expr {$cy / $bin}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell_area}]
  dict set weight_x $key [expr {([dict exists $weight_x $key] ? [dict get $weight_x $key] : 0.0) + $cell_area * $cx}]
  dict set weight_y $key [expr {([dict exists $weight_y $key] ? [dict get $weight_y $key] : 0.0) + $cell_area * $cy}]
}
set wanted [expr {int(floor($::env(PLACE_SPARE_SHARE_PCT) * $count / 100.0 / [llength $group]))}]
if {$wanted < 1} { error "a share of $::env(PLACE_SPARE_SHARE_PCT)% of $count instances holds no group" }

# Largest remainder: each bin gets its share of the groups by cell area
set total 0.0
dict for {key value} $area { set total [expr {$total + $value}] }
set shares {}
set given 0
dict for {key value} $area {
  set exact [expr {$wanted * $value / $total}]
  set whole [expr {int(floor($exact))}]
  incr given $whole
  lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$given < $wanted} {incr i} {
  lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
  incr given
}

# GROUPS
# Each group starts at its bin's centre of cell area, a row apart from the bin's other groups; detailed
# placement legalizes them beside the logic
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-10s %10s %10s  %s" group x_um y_um cells]
set index 0
foreach share [lsort -index 0 $shares] {
  lassign $share key groups
  if {!$groups} continue
  set bin_area [dict get $area $key]
  set x [expr {round([dict get $weight_x $key] / $bin_area)}]
  set y [expr {round([dict get $weight_y $key] / $bin_area)}]
  for {set k 0} {$k < $groups} {incr k} {
    set prefix [format spare_g%02d $index]
    set net [odb::dbNet_create $block ${prefix}_low]
    $net setSigType SIGNAL
    set place $x
    set place_y [expr {$y + ($k - $groups / 2) * $row_height}]
    set names {}
    foreach cell $group {
      lassign $cell master kind
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $place $place_y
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
    puts $report [format "%-10s %10.3f %10.3f  %s" $prefix [expr {$x / $micron}] [expr {$place_y / $micron}] [join $names " "]]
    incr index
  }
}
close $report
global_connect

# CHECKS
set cells [expr {$index * [llength $group]}]
set share [expr {100.0 * $cells / ($count + $cells)}]
puts [format "Spares: %d groups, %d cells, %.2f%% of %d instances, in %d bins of %s um" \
  $index $cells $share [expr {$count + $cells}] [llength [lsearch -all -not -index 1 $shares 0]] $::env(PLACE_SPARE_BIN)]
if {$share > $::env(PLACE_SPARE_LIMIT_PCT)} {
  error [format "the spares are %.2f%% of the instances, over %s%%" $share $::env(PLACE_SPARE_LIMIT_PCT)]
}
if {$index != $wanted} { error "$index groups made, $wanted wanted" }

