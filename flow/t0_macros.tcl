# The partitions stand in two rows of three slots around a strip at mid-height. The north row is mirrored about
# the x axis, so every partition's signal pins face the strip and its scan pins the nearer edge. One slot of the
# north row is left free: in output_northeast it is the north-east slot and holds the top's output side, and in
# the first draft (output_northwest) it is the north-west slot, left empty, with the output side in the strip.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SLOTS
# Columns west to east; each slot names its instance or "output"
switch $::env(MACRO_ARRANGEMENT) {
  output_northeast { set slots {south {u_xlate u_lane2 u_lane3} north {u_lane0 u_lane1 output}} }
  output_northwest { set slots {south {u_xlate u_lane2 u_lane3} north {empty u_lane0 u_lane1}} }
  default { error "unknown MACRO_ARRANGEMENT $::env(MACRO_ARRANGEMENT)" }
}
proc width_of {name} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition instance $name" }
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc height_of {name} {
  global block dbu
  return [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
}

set column_widths {}
foreach column {0 1 2} {
  set width 0.0
  foreach {row names} $slots {
    set name [lindex $names $column]
    if {$name ni {output empty}} { set width [expr {max($width, [width_of $name])}] }
  }
  lappend column_widths $width
}
set height [height_of u_xlate]
set channel $::env(PARTITION_CHANNEL)
set margin [expr {($core_x1 - $core_x0 - [tcl::mathop::+ {*}$column_widths] - 2 * $channel) / 2.0}]
if {$margin < $::env(MACRO_ROWS_HALO_X)} {
  error [format "the columns and channels leave west and east margins of %.2f um" $margin]
}
set column_x {}
set x [expr {$core_x0 + $margin}]
foreach width $column_widths {
  lappend column_x $x
  set x [expr {$x + $width + $channel}]
}

set south_y [expr {$core_y0 + $::env(PARTITION_SOUTH_CLEARANCE)}]
set north_y [expr {$core_y1 - $::env(PARTITION_NORTH_CLEARANCE) - $height}]
set strip_y0 [expr {$south_y + $height}]
set strip_y1 $north_y
if {$strip_y1 - $strip_y0 < 2 * $::env(MACRO_ROWS_HALO_Y) + 2.0} {
  error [format "the rows leave a strip of %.2f um" [expr {$strip_y1 - $strip_y0}]]
}

# PLACEMENT
set output_column ""
foreach {row names} $slots {
  foreach name $names x $column_x {
    if {$name in {output empty}} {
      set output_column [lsearch $names $name]
      set output_used [expr {$name eq "output"}]
      continue
    }
    if {$row eq "north"} {
      place_macro -macro_name $name -location [list $x $north_y] -orientation MX
    } else {
      place_macro -macro_name $name -location [list $x $south_y] -orientation R0
    }
  }
}
set output_x0 [expr {$output_column == 0 ? $core_x0 : [lindex $column_x $output_column] - $channel + $::env(MACRO_ROWS_HALO_X)}]
set output_x1 [expr {$output_column == 2 ? $core_x1 : [lindex $column_x $output_column] + [lindex $column_widths $output_column] + $channel - $::env(MACRO_ROWS_HALO_X)}]
puts [format "Top: margins %.2f um, channels %.2f um, strip %.2f um high from %.2f um, output slot %.2f to %.2f um" \
  $margin $channel [expr {$strip_y1 - $strip_y0}] $strip_y0 $output_x0 $output_x1]

# ROWS
# Rows stay in the strip, in the bands north and south of the rows of partitions, where the scan nets get their
# buffers, and in the output slot. Channels and margins beside the partitions carry wires alone.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set in_south [expr {$row_y1 > $south_y && $row_y0 < $strip_y0}]
  set in_north [expr {$row_y1 > $north_y && $row_y0 < $north_y + $height}]
  if {!$in_south && !$in_north} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  if {$in_south || !$output_used} continue
  set start [expr {int(ceil(($output_x0 * $dbu - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
  set sites [expr {int(floor(($output_x1 * $dbu - $start) / double($site_width)))}]
  odb::dbRow_create $block ${name}_output $site $start $origin_y $orient HORIZONTAL $sites $site_width
}

# PINS
# The data interfaces keep their edges. Ingress, clk, rst_n and the scan enable enter on the west edge at the
# strip's height, the update port on the east edge beside the output stage, and the register interface with
# axi_clk over the output slot. Each partition's chains come out on the edge nearest its scan pins, over the
# partition; the top's own clk chains leave on the east edge, the axi_clk chain with the register interface.
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[$bterm getName] eq $pattern || [string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
set constrained {}
proc pin_group {names region} {
  global constrained
  if {![llength $names]} { error "no port for the pin region $region" }
  lappend constrained {*}$names
  set_io_pin_constraint -pin_names $names -region $region
}
proc span {a b} { format "%.2f-%.2f" $a $b }

set strip_mid [expr {($strip_y0 + $strip_y1) / 2.0}]
pin_group [port_names {sack_* seg_* clk rst_n scan_en}] left:[span $strip_y0 $strip_y1]
if {$output_column == 2} {
  set update_y1 [expr {$strip_y1 + $::env(PINS_UPDATE_SPAN)}]
  pin_group [port_names {upd_*}] right:[span $strip_y0 $update_y1]
} else {
  set update_y1 $strip_y1
  pin_group [port_names {upd_*}] right:[span $strip_y0 $strip_y1]
}
set register_ports [port_names {s_axi_* axi_clk axi_rst_n scan_in[36] scan_out[36]}]
pin_group $register_ports top:[span $output_x0 $output_x1]

set partition_chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set edge [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
  pin_group $ports $edge:[span [expr {$x0 + 10.0}] [expr {$x0 + 45.0}]]
}

set top_chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[(3[0-5])\]$} $name]} { lappend top_chains $name }
}
if {$output_column == 2} {
  pin_group $top_chains right:[span [expr {$update_y1 + 5.0}] [expr {$core_y1 - 5.0}]]
} else {
  pin_group $top_chains right:[span [expr {$strip_y1 + 2.0}] [expr {$strip_y1 + 60.0}]]
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $constrained} { error "port [$bterm getName] has no pin region" }
}
puts "Top: [llength $constrained] ports given pin regions"
