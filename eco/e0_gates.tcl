source $::env(SCRIPTS_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach {tap cell} [list buffer $::env(E0_GATE_CELL) pin $::env(E0_GATE_PIN_CELL)] {
  set gate_masters($tap) [$db findMaster $cell]
  if {$gate_masters($tap) eq "NULL"} { error "no gate master $cell" }
}

# MACROS, THEIR CLOCK LEAVES AND ENABLES
# A macro's clock pin is driven by a buffer that serves it alone. The gate goes at the macro's pin (pin) or
# ahead of that buffer (buffer), and takes its enable from the net on the macro's ce_in.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driving instance pin"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {$::env(E0_GATE_MACROS) ne "" && [string map {\\ ""} [$inst getName]] ni [split $::env(E0_GATE_MACROS)]} continue
  lappend macros $inst
}
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
if {![llength $macros]} { error "no macro to gate" }

# SCAN ENABLE NETS
# The test enable joins the net of the scan enable's buffer tree, of the port's polarity, with a pin nearest the
# gate. Repair built that tree of buffers and inverters.
set scan_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {!$inverted} { lappend scan_nets $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
}
proc nearest_scan_net {x y} {
  global scan_nets
  set best ""
  foreach net $scan_nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set reach [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $reach < [lindex $best 1]} { set best [list $net $reach] }
    }
  }
  if {$best eq ""} { error "no net of the scan enable's polarity" }
  return [lindex $best 0]
}

# SHAPES NEAR THE ROWS
# A window with a signal shape on the pin layer or the cut above it is left out, as for the spare gates. Every
# track of the lowest routing layer over it must be free too: a gate has four pins to reach, and with a held
# wire over it the router shorted one of them.
set pin_layer [$tech findLayer M1]
set cut_layer [$pin_layer getUpperLayer]
set route_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set low_shapes {}
set route_shapes {}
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
      if {[$via getBottomLayer] eq $pin_layer} { lappend low_shapes $coords }
      if {[$via getBottomLayer] eq $route_layer || [$via getTopLayer] eq $route_layer} { lappend route_shapes $coords }
    } elseif {[$shape getTechLayer] eq $route_layer} {
      lappend route_shapes $coords
    } elseif {[$shape getTechLayer] in [list $pin_layer $cut_layer]} {
      lappend low_shapes $coords
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $route_layer} {
        lappend route_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $route_layer} { set tracks [lsort -integer -unique [$grid getGridY]] }
}
set spacing [$route_layer getSpacing]
set half_width [expr {[$route_layer getWidth] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc overlaps {shapes x0 y0 x1 y1} {
  foreach box $shapes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
  }
  return 0
}
proc taken_tracks {x0 y x1} {
  global tracks route_shapes spacing half_width row_height
  set taken 0
  foreach track $tracks {
    if {$track <= $y || $track >= $y + $row_height} continue
    if {[overlaps $route_shapes [expr {$x0 - $spacing}] [expr {$track - $half_width - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$track + $half_width + $spacing}]]} { incr taken }
  }
  return $taken
}

# FREE RUNS
# Every free site holds a filler, so a run of abutting fillers wide enough for the smaller gate is a place for one
set width [expr {min([$gate_masters(buffer) getWidth], [$gate_masters(pin) getWidth])}]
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
    if {$start ne "" && $end - $start >= $width} { lappend runs [list $y $start $end $members] }
    set start $x0
    set end $x1
    set members [list $inst]
  }
  if {$start ne "" && $end - $start >= $width} { lappend runs [list $y $start $end $members] }
}
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The free window nearest a point: runs in order of distance, the first without a conflict
proc nearest_window {px py taken} {
  global runs width site_width low_shapes row_height
  set candidates {}
  foreach run $runs {
    lassign $run y start end members
    set x [expr {max($start, min($end - $width, $px - $width / 2))}]
    set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
    if {$x + $width > $end} continue
    set distance [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
    lappend candidates [list $distance $x $y $members]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y members
    set x1 [expr {$x + $width}]
    if {[overlaps $taken $x $y $x1 [expr {$y + $row_height}]]} continue
    if {[overlaps $low_shapes $x $y $x1 [expr {$y + $row_height}]]} continue
    if {[taken_tracks $x $y $x1]} continue
    return $candidate
  }
  error "no free window for a gate near ([expr {$px / 1000.0}], [expr {$py / 1000.0}])"
}

# GATES
set changed_nets {}
set clock_nets {}
set new_clock_nets {}
set taken {}
set report [open $::env(REPORTS_DIR)/e0_gates.txt w]
puts $report [join {gate cell tap clock_in gated enable scan_enable x_um y_um distance_um} \t]
set index 0
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  set enable_pin [$macro findITerm ce_in]
  set pin_net [$clock_pin getNet]
  set enable_net [$enable_pin getNet]
  if {$pin_net eq "NULL" || $enable_net eq "NULL"} { error "[$macro getName] has no clock or chip-enable net" }
  set leaf [driver_of $pin_net]
  set leaf_inst [$leaf getInst]
  if {[llength [$pin_net getITerms]] != 2} { error "[$pin_net getName] serves more than [$macro getName]" }
  if {![regexp {^(BUF|CKBUF)} [[$leaf_inst getMaster] getName]]} {
    error "[$macro getName] is clocked by [[$leaf_inst getMaster] getName], not by a leaf buffer of its own"
  }

  # Where the gate goes and which pin it takes over. A macro named in E0_GATE_BUFFER_TAPS takes its gate ahead
  # of its leaf buffer, the others at their pin, behind the leaf buffer.
  set tap [expr {[string map {\\ ""} [$macro getName]] in [split $::env(E0_GATE_BUFFER_TAPS)] ? "buffer" : "pin"}]
  set gate_master $gate_masters($tap)
  set width [$gate_master getWidth]
  switch $tap {
    pin {
      set load $clock_pin
      set source_net $pin_net
      set target [$clock_pin getBBox]
    }
    buffer {
      set load [lindex [lmap iterm [$leaf_inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set source_net [$load getNet]
      set target [$leaf_inst getBBox]
    }
  }
  set px [expr {([$target xMin] + [$target xMax]) / 2}]
  set py [expr {([$target yMin] + [$target yMax]) / 2}]
  lassign [nearest_window $px $py $taken] distance x y members
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x} { odb::dbInst_destroy $filler }
  }

  # Named as the wrapper's gate and its output net, so that the layout's names follow the RTL's
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  if {"${prefix}u_macro" ne [$macro getName]} { error "macro [$macro getName] is not a wrapper's u_macro" }
  if {[$block findInst ${prefix}u_gate.u_icg] ne "NULL"} { error "the start layout already holds ${prefix}u_gate.u_icg" }
  set gate [odb::dbInst_create $block $gate_master ${prefix}u_gate.u_icg]
  $gate setOrient [dict get $row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block ${prefix}gated_clk]
  $gated setSigType CLOCK

  set scan_net [nearest_scan_net $x $y]

  $load disconnect
  $load connect $gated
  [$gate findITerm CLK] connect $source_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_net
  [$gate findITerm GCLK] connect $gated
  foreach net [list $source_net $enable_net $scan_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed_nets [$net getName]
  }
  lappend changed_nets [$gated getName]
  lappend clock_nets [$source_net getName] [$pin_net getName]
  lappend new_clock_nets [$gated getName]
  puts $report [join [list [$gate getName] [$gate_master getName] $tap [$source_net getName] \
    [$gated getName] [$enable_net getName] [$scan_net getName] [format %.3f [expr {$x / $micron}]] \
    [format %.3f [expr {$y / $micron}]] [format %.2f [expr {$distance / $micron}]]] \t]
  incr index
}
close $report

# HOLD PADS
# A register input whose hold margin the gates took is padded by a buffer in its own free window, with the pin
# moved to the buffer's output. A register is named as in the RTL, without the cell's suffix.
set pad_master [$db findMaster $::env(E0_HOLD_CELL)]
if {$pad_master eq "NULL"} { error "no hold pad master $::env(E0_HOLD_CELL)" }
set pads 0
foreach name $::env(E0_HOLD_PADS) {
  if {![regexp {^(.*):([^:]+)$} $name -> register pin_name]} { error "hold pad $name is not REGISTER:PIN" }
  set inst ""
  foreach candidate [$block getInsts] {
    set plain [string map {\\ ""} [$candidate getName]]
    if {$plain eq $register || [string first "$register\$" $plain] == 0} { lappend inst $candidate }
  }
  if {[llength $inst] != 1} { error "hold pad $name matches [llength $inst] instances" }
  set load [$inst findITerm $pin_name]
  if {$load eq "NULL" || ![$load isInputSignal]} { error "$name is not an input pin" }
  set net [$load getNet]
  set width [$pad_master getWidth]
  set box [$inst getBBox]
  lassign [nearest_window [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $taken] \
    distance x y members
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  foreach filler $members {
    set filler_box [$filler getBBox]
    if {[$filler_box xMin] < $x + $width && [$filler_box xMax] > $x} { odb::dbInst_destroy $filler }
  }
  set pad [odb::dbInst_create $block $pad_master e0_hold_pad_$pads]
  $pad setOrient [dict get $row_orient $y]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $block e0_hold_net_$pads]
  $load disconnect
  $load connect $padded
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net } elseif {[$iterm isOutputSignal]} { $iterm connect $padded }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed_nets [$net getName] [$padded getName]
  puts [format "E0 hold pad: %s before %s, %.2f um away" [$pad getName] $name [expr {$distance / $micron}]]
  incr pads
}

# THRESHOLD SWAPS
# A cell on a setup path that the new wires' coupling moved below D0's slack takes the same cell of a faster
# threshold, which has the same footprint and pins, so no wire changes
set swaps 0
foreach item $::env(E0_VT_SWAPS) {
  if {![regexp {^(.*):([^:]+)$} $item -> name master_name]} { error "threshold swap $item is not INSTANCE:MASTER" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name to swap" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]} {
    error "$name is $old, and $master_name is another cell, not another threshold"
  }
  if {![$inst swapMaster $master]} { error "$name could not take $master_name" }
  puts "E0 threshold swap: $name from $old to $master_name"
  incr swaps
}

global_connect
check_placement -verbose

set file [open $::env(REPORTS_DIR)/e0_nets.txt w]
foreach name [lsort -unique $changed_nets] { puts $file $name }
close $file
set file [open $::env(REPORTS_DIR)/e0_clock_allowed.txt w]
foreach name [lsort -unique $clock_nets] { puts $file $name }
close $file
set file [open $::env(REPORTS_DIR)/e0_clock_new.txt w]
foreach name [lsort -unique $new_clock_nets] { puts $file $name }
close $file
puts "E0 gates: $index gates, $pads hold pads, $swaps threshold swaps, [llength [lsort -unique $changed_nets]] nets to route"

# SUPPLY RULES AND DONT_TOUCH MARKS, which the DEF does not carry
set file [open $::env(RESULTS_DIR)/1_gates_attributes.tcl w]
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

save_checkpoint 1_gates
