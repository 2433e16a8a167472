source $::env(SCRIPTS_DIR)/scan_swap.tcl

# OUTPUT SIDE
# The update queues, arbiter, output stage and counters with their event register are held to the south part of
# the output slot, beside the update pins, since the placer otherwise pulls the queues into the strip toward the
# lanes' update pins and the strip goes past its cell budget. Spread over the whole slot, the output stage's
# select took a chain of twenty buffers. The register interface is left free to sit under its pins, north of it. The placer keeps other cells out of a region, so the
# unnamed gates between the named cells join them: a gate whose named neighbours are mostly output side joins,
# until no more do. Nets of more than 24 pins, such as resets and enables, are not counted.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach row [$block getRows] {
  if {![string match *_output [$row getName]]} continue
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

set dbu [expr {double([$block getDefUnits])}]
set y1 [expr {min($y1, $y0 + round($::env(OUTPUT_SIDE_HEIGHT) * $dbu))}]
if {$x1 > $x0} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $::env(OUTPUT_SIDE_CELLS) {
      if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] 1; break }
    }
  }
  set named [dict size $members]

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $members $name] || [[$inst getMaster] isBlock] || ![string match _* $name]} continue
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $members [$neighbour getName]]} { incr inside } elseif {![string match _* [$neighbour getName]]} { incr outside }
        }
        if {[llength [$net getBTerms]]} { incr outside }
      }
      if {$inside > $outside} {
        dict set members $name 1
        set changed 1
      }
    }
  }

  set region [odb::dbRegion_create $block output_side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region output_side]
  set area 0.0
  dict for {name flag} $members {
    set inst [$block findInst $name]
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  puts [format "Output side: %d named cells and %d gates, %.1f um2, held to %.2f..%.2f x %.2f..%.2f um" \
    $named [expr {[dict size $members] - $named}] $area [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}]]
}

save_checkpoint 4_scan
