source $::env(SCRIPTS_DIR)/scan_swap.tcl

# OUTPUT SIDE
# The update queues, arbiter and counters are held to the south part of the output slot, and the output stage
# with the counters' event register to its south-east corner beside the update pins. Left free, the placer pulls
# the queues into the strip toward the lanes' update pins and the strip goes past its cell budget; spread over the
# whole slot, the output stage's select took a chain of twenty buffers, and with the counters the event register
# sat 80 um from upd_ready. The register interface is left free to sit under its pins, north of them.
# The placer keeps other cells out of a region, so the unnamed gates between the named cells join them: a gate
# joins the group that holds most of its named neighbours, if they outnumber the rest, until no more join. Nets
# of more than 24 pins, such as resets and enables, are not counted.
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
set corner [expr {round($::env(OUTPUT_STAGE_SIZE) * $dbu)}]

if {$x1 > $x0} {
  # Named members; the output stage's patterns are tried first
  set group_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {group patterns} [list output_stage $::env(OUTPUT_STAGE_CELLS) output_side $::env(OUTPUT_SIDE_CELLS)] {
      if {[dict exists $group_of $name]} break
      foreach pattern $patterns {
        if {[string match $pattern $name]} { dict set group_of $name $group; break }
      }
    }
  }
  set named [dict size $group_of]

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $group_of $name] || [[$inst getMaster] isBlock] || ![string match _* $name]} continue
      set votes [dict create output_stage 0 output_side 0]
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set other_name [$neighbour getName]
          if {[dict exists $group_of $other_name]} {
            dict incr votes [dict get $group_of $other_name]
          } elseif {![string match _* $other_name]} {
            incr outside
          }
        }
        if {[llength [$net getBTerms]]} { incr outside }
      }
      set best [expr {[dict get $votes output_stage] >= [dict get $votes output_side] ? "output_stage" : "output_side"}]
      if {[dict get $votes $best] > $outside} {
        dict set group_of $name $best
        set changed 1
      }
    }
  }

  # The output stage takes the square at the slot's south-east corner, the rest of the output side the L around it
  set boxes [dict create \
    output_stage [list [list [expr {$x1 - $corner}] $y0 $x1 [expr {$y0 + $corner}]]] \
    output_side [list [list $x0 [expr {$y0 + $corner}] $x1 $y1] [list $x0 $y0 [expr {$x1 - $corner}] [expr {$y0 + $corner}]]]]
  foreach name {output_stage output_side} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [dict get $boxes $name] { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    dict for {member kind} $group_of {
      if {$kind ne $name} continue
      set inst [$block findInst $member]
      $group addInst $inst
      incr count
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    puts [format "Output side: %s holds %d cells, %.1f um2" $name $count $area]
  }
  puts [format "Output side: %d named cells and %d gates held to %.2f..%.2f x %.2f..%.2f um" \
    $named [expr {[dict size $group_of] - $named}] [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}]]
}

save_checkpoint 4_scan
