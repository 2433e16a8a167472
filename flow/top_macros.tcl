# The partitions stand in one row along the south edge, translation at the west and the lanes eastward by
# name, with equal channels of at most PARTITION_CHANNEL um. The top's own logic keeps to the strip above them.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set partitions {}
foreach master $::env(PARTITION_ORDER) {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  if {![llength $names]} { error "no instance of $master" }
  lappend partitions {*}[lsort -dictionary $names]
}

set widths 0.0
set height 0.0
foreach name $partitions {
  set master [[$block findInst $name] getMaster]
  set widths [expr {$widths + [$master getWidth] / double($dbu)}]
  set height [expr {max($height, [$master getHeight] / double($dbu))}]
}
# The row ends one channel short of the east edge, where the update buses turn to their pins, and the width left
# over stands at the west, where the ingress logic enters
set channel [expr {min($::env(PARTITION_CHANNEL), ($core_x1 - $core_x0 - $widths) / [llength $partitions])}]
if {$channel < 2 * $::env(MACRO_ROWS_HALO_X)} { error "the partitions leave channels of [format %.2f $channel] um" }
set row_x0 [expr {$core_x1 - $channel - $widths - ([llength $partitions] - 1) * $channel}]

set x $row_x0
set y [expr {$core_y0 + $::env(PARTITION_SOUTH_CLEARANCE)}]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + [[[$block findInst $name] getMaster] getWidth] / double($dbu) + $channel}]
}
set row_x1 [expr {$x - $channel}]
set strip_y0 [expr {$y + $height + $::env(MACRO_ROWS_HALO_Y)}]
puts [format "Top: channels %.2f um, north strip %.2f um high" $channel [expr {$core_y1 - $strip_y0}]]

# Rows in the north strip, in the band south of the partitions and in the columns beside the row of partitions;
# channels carry wires alone. The band holds the buffers of the scan nets, whose partition pins face south, since
# their hold and slew repair has nowhere else to go within 170 um.
set columns [list $core_x0 [expr {$row_x0 - $::env(MACRO_ROWS_HALO_X)}] [expr {$row_x1 + $::env(MACRO_ROWS_HALO_X)}] $core_x1]
foreach {left right} $columns {
  if {$right - $left < 2.0} { error [format "a column of rows from %.2f to %.2f um is too narrow" $left $right] }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($strip_y0 * $dbu) || [$box yMax] <= round($y * $dbu)} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  foreach {left right} $columns {
    set start [expr {int(ceil(($left * $dbu - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
    set sites [expr {int(floor(($right * $dbu - $start) / double($site_width)))}]
    odb::dbRow_create $block ${name}_[expr {$left == $core_x0 ? "west" : "east"}] $site $start $origin_y \
      $orient HORIZONTAL $sites $site_width
  }
}
puts [format "Top: row of partitions from %.2f to %.2f um, side columns of rows %s" $row_x0 $row_x1 \
  [join [lmap {a b} $columns {format "%.2f to %.2f um" $a $b}] " and "]]

# West and east pins within the strip's height
set pin_span(west) [list $strip_y0 $core_y1]
set pin_span(east) [list $strip_y0 $core_y1]
