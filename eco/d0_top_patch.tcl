# D0's functional ECO at the top: the cells of the synthesized patch (eco/d0/srm_top_patch.sv) are placed into
# free sites of the routed layout and joined to existing nets. No existing cell is moved or removed. Every net
# that gains or loses a pin loses its wires, to be routed again with the new nets while all other wires are held.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(D0_PATCH_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/d0_patch.txt w]

# The database keeps a bracket of a register's name escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}
proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $name/$pin" }
  return $iterm
}
proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# PORTS OF THE PATCH
# An input takes the net on an existing pin. An output drives an existing register's D pin, whose present net
# the matching d_old input takes. The core reset comes from the buffer of u_reset.core_reset_n that serves the
# north strip's resets east of it, of the same polarity as the register's QN: the register's own net feeds the
# clock gates' enables of the counters, which hold the least setup slack of the top, and extra load there cost
# them 43 ps.
set inputs [dict create \
  core_reset {rebuffer214 Y} \
  poisoned_n {{u_counters.event_seen[13]$_SDFF_PP0_} QN} \
  read_full_n {{u_axi.read_full$_SDFF_PP0_} QN} \
  address_full_n {{u_axi.address_full$_SDFF_PP0_} QN} \
  data_full_n {{u_axi.data_full$_SDFF_PP0_} QN} \
  write_strobe0_n {{u_axi.write_strobe[0]$_DFFE_PP_} QN} \
  write_data1_n {{u_axi.write_data[1]$_DFFE_PP_} QN} \
  read_error_d_old {{u_axi.read_slave_error$_DFFE_PP_} D} \
  write_error_d_old {{u_axi.write_slave_error$_DFFE_PP_} D}]
for {set i 0} {$i < 11} {incr i} {
  dict set inputs upd_conn_n\[$i\] [list "u_output.upd_data\[[expr {85 + $i}]\]\$_DFFE_PP_" QN]
}
for {set i 0} {$i < 10} {incr i} {
  dict set inputs read_word_n\[$i\] [list "u_axi.read_word\[$i\]\$_DFFE_PP_" QN]
  dict set inputs write_word_n\[$i\] [list "u_axi.write_word\[$i\]\$_DFFE_PP_" QN]
}
set outputs [dict create \
  read_error_d_new [list {u_axi.read_slave_error$_DFFE_PP_} D read_error_d_old] \
  write_error_d_new [list {u_axi.write_slave_error$_DFFE_PP_} D write_error_d_old]]
set rdata_bits {0 1 2 3 4 5 6 7 8 9 10 30 31}
for {set i 0} {$i < 13} {incr i} {
  set register "u_axi.s_axi_rdata\[[lindex $rdata_bits $i]\]\$_DFFE_PP_"
  dict set inputs rdata_d_old\[$i\] [list $register D]
  dict set outputs rdata_d_new\[$i\] [list $register D rdata_d_old\[$i\]]
}

# Every port of the synthesized patch is bound, and nothing else
foreach port $patch_ports {
  lassign $port bit direction
  if {$bit eq "clk"} continue
  if {![dict exists [expr {$direction eq "input" ? $inputs : $outputs}] $bit]} { error "patch port $bit is not bound" }
}
if {[dict size $inputs] + [dict size $outputs] + 1 != [llength $patch_ports]} { error "a binding names no port of the patch" }

# CLOCK
# The new registers take an ungated clk leaf of their own: a buffer of the leaves' size on the net that drives
# the leaf of the counters' event registers, where u_counters.event_seen[13] sits.
set leaf [find_inst clkbuf_leaf_38_clk]
set parent [[$leaf findITerm A] getNet]
set clock_buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_leaf_d0_clk]
set clock_net [odb::dbNet_create $block clknet_leaf_d0_clk]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $parent
[$clock_buffer findITerm Y] connect $clock_net
lassign [$leaf getLocation] x y
$clock_buffer setLocation $x $y
$clock_buffer setPlacementStatus PLACED

# NETS
set changed [dict create [$parent getName] $parent]
set port_nets [dict create clk $clock_net]
dict for {bit binding} $inputs {
  set net [[find_iterm {*}$binding] getNet]
  if {$net eq "NULL"} { error "[join $binding /] is on no net" }
  dict set port_nets $bit $net
  dict set changed [$net getName] $net
}
set anchors [dict create]
dict for {bit binding} $outputs {
  lassign $binding register pin old
  set iterm [find_iterm $register $pin]
  if {[$iterm getNet] ne [dict get $port_nets $old]} { error "$bit and $old do not meet the same pin" }
  $iterm disconnect
  set net [odb::dbNet_create $block d0_[string map {[ _ ] ""} $bit]]
  $iterm connect $net
  dict set port_nets $bit $net
  puts $report "rewired $register/$pin: [[dict get $port_nets $old] getName] -> [$net getName]"
}

# CELLS
# Registers keep the synthesized names, which the D0 synthesis gives them too; other cells and nets take d0_.
# Flops become the scan flops of their threshold voltage, as in the flow.
set new_insts {}
set flops {}
set internal [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  set scan [regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master -> size vt]
  set lib_master [$db findMaster [expr {$scan ? "SDFHx${size}_ASAP7_75t_$vt" : $master}]]
  if {$lib_master eq "NULL"} { error "no master for $name ($master)" }
  set inst_name [expr {[string match u_ecc_error.* $name] ? [string map {[ \\[ ] \\]} $name] : "d0_$name"}]
  set inst [odb::dbInst_create $block $lib_master $inst_name]
  lappend new_insts $inst
  if {$scan} { lappend flops $inst }
  foreach {pin net} $pins {
    if {[string match port:* $net]} {
      set net [dict get $port_nets [string range $net 5 end]]
    } else {
      set key [string range $net 4 end]
      if {![dict exists $internal $key]} {
        dict set internal $key [odb::dbNet_create $block d0_[string trim $key _]]
      }
      set net [dict get $internal $key]
    }
    [$inst findITerm $pin] connect $net
  }
}
lappend new_insts $clock_buffer
puts "D0 patch: [llength $new_insts] cells ([llength $flops] registers, one clock buffer), [dict size $internal] nets inside"

# SCAN
# The new registers join the chain of u_counters.event_seen[13], between it and the flop after it
set scan_enable [[find_iterm {u_counters.event_seen[13]$_SDFF_PP0_} SE] getNet]
dict set changed [$scan_enable getName] $scan_enable
set head [find_iterm {u_counters.event_seen[13]$_SDFF_PP0_} QN]
set chain_in [$head getNet]
dict set changed [$chain_in getName] $chain_in
set next {}
foreach iterm [$chain_in getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
}
if {[llength $next] != 1} { error "the chain after u_counters.event_seen[13] has [llength $next] scan inputs" }

# PLACEMENT
# Each new cell starts at the mean of the pins that its nets reach, the registers near the new clock leaf, and
# is then legalized into free sites with every other cell locked.
set placed [dict create]
foreach inst [$block getInsts] { dict set placed $inst 1 }
foreach inst $new_insts { dict unset placed $inst }
dict set placed $clock_buffer 1
set place [dict create]
foreach inst $new_insts { dict set place $inst [location $clock_buffer] }
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    if {$inst eq $clock_buffer} continue
    set sx 0; set sy 0; set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$net eq $clock_net} {
        lassign [location $clock_buffer] x y
        set sx [expr {$sx + 4 * $x}]; set sy [expr {$sy + 4 * $y}]; incr n 4
        continue
      }
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst} continue
        lassign [expr {[dict exists $placed $o] ? [location $o] : [dict get $place $o]}] x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
      }
    }
    if {$n} { dict set place $inst [list [expr {$sx / $n}] [expr {$sy / $n}]] }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# LEGAL SITES WITH FREE PIN ACCESS
# Every wire outside the patch stays where it is. A new cell therefore takes only a free site where no existing
# wire covers its pin layer or the cut above it and at least four tracks of the lowest routing layer are free
# over it, and a cell with shapes of its own on that layer (the scan flops) one that no wire crosses.
set tech [$db getTech]
set route_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set cut_layer [$route_layer getLowerLayer]
set pin_layer [$cut_layer getLowerLayer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {[$route_layer getSpacing] + [$route_layer getWidth]}]
set pin_shapes [dict create]
set route_shapes [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    for {set band [expr {[$box yMin] / $row_height}]} {$band <= [$box yMax] / $row_height} {incr band} {
      if {[lsearch -exact $layers $pin_layer] >= 0 || [lsearch -exact $layers $cut_layer] >= 0} {
        dict lappend pin_shapes $band $item
      }
      if {[lsearch -exact $layers $route_layer] >= 0} { dict lappend route_shapes $band $item }
    }
  }
}
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $route_layer} { set tracks [lsort -integer -unique [$grid getGridY]] }
}
set route_masters [dict create]
foreach inst $new_insts {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $route_layer} { dict set route_masters [$master getName] 1 }
      }
    }
  }
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $route_layer} { dict set route_masters [$master getName] 1 }
  }
}
proc touches {shapes band x0 y0 x1 y1} {
  foreach b [list $band [expr {$band - 1}] [expr {$band + 1}]] {
    if {![dict exists $shapes $b]} continue
    foreach item [dict get $shapes $b] {
      lassign $item sx0 sy0 sx1 sy1
      if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { return 1 }
    }
  }
  return 0
}
proc shut_in {master x y} {
  global pin_shapes route_shapes route_masters row_height reach tracks
  set x0 [expr {$x - $reach}]; set x1 [expr {$x + [$master getWidth] + $reach}]
  set y0 $y; set y1 [expr {$y + [$master getHeight]}]
  set band [expr {$y0 / $row_height}]
  if {[touches $pin_shapes $band $x0 $y0 $x1 $y1]} { return 1 }
  if {[dict exists $route_masters [$master getName]] && \
      [touches $route_shapes $band $x0 [expr {$y0 - $reach}] $x1 [expr {$y1 + $reach}]]} { return 1 }
  set free 0
  foreach track $tracks {
    if {$track <= $y0 || $track >= $y1} continue
    if {![touches $route_shapes $band $x0 [expr {$track - $reach}] $x1 [expr {$track + $reach}]]} { incr free }
  }
  return [expr {$free < 4}]
}

# Free runs of each row, from its fillers
set free [dict create]
set orients [dict create]
foreach row [$block getRows] { dict set orients [lindex [$row getOrigin] 1] [$row getOrient] }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y items} $free {
  set runs {}
  foreach item [lsort -integer -index 0 $items] {
    if {[llength $runs] && [lindex $runs end 1] == [lindex $item 0]} {
      lset runs end 1 [lindex $item 1]
    } else {
      lappend runs $item
    }
  }
  dict set free $y $runs
}
remove_fillers

# Each cell takes the nearest such site to its start, the clock buffer first, then in the order of the patch
dict set place $clock_buffer [location $leaf]
set search [expr {40 * $row_height}]
set shut 0
foreach inst [concat [list $clock_buffer] [lrange $new_insts 0 end-1]] {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [dict get $place $inst] tx ty
  set lx [expr {$tx - $width / 2}]
  set ly [expr {$ty - [$master getHeight] / 2}]
  set best ""
  set rows [lsort -integer -index 1 [lmap y [dict keys $free] { expr {abs($y - $ly) <= $search ? [list $y [expr {abs($y - $ly)}]] : [continue]} }]]
  foreach item $rows {
    lassign $item y dy
    if {$best ne "" && $dy >= $bestd} break
    foreach run [dict get $free $y] {
      lassign $run a b
      if {$b - $a < $width} continue
      set x [expr {min(max($lx, $a), $b - $width)}]
      set x [expr {$a + ($x - $a) / $site_width * $site_width}]
      for {set step 0} {1} {incr step} {
        set tried 0
        foreach cx [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
          if {$cx < $a || $cx + $width > $b} continue
          incr tried
          set d [expr {abs($cx - $lx) + $dy}]
          if {$best ne "" && $d >= $bestd} continue
          if {![shut_in $master $cx $y]} { set best [list $cx $y $run]; set bestd $d }
        }
        if {!$tried || ($best ne "" && $step * $site_width + $dy >= $bestd)} break
      }
    }
  }
  if {$best eq ""} { incr shut; puts "D0 patch: no site with free pin access for [$inst getName]"; continue }
  lassign $best x y run
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign $run a b
  set runs [lsearch -all -inline -not -exact [dict get $free $y] $run]
  if {$x > $a} { lappend runs [list $a $x] }
  if {$x + $width < $b} { lappend runs [list [expr {$x + $width}] $b] }
  dict set free $y $runs
}
if {$shut} { error "$shut new cells found no free site with free pin access" }
check_placement -verbose
set moved 0
foreach inst $new_insts {
  lassign [location $inst] x y
  lassign [dict get $place $inst] tx ty
  set moved [expr {max($moved, abs($x - $tx) + abs($y - $ty))}]
}
puts [format "D0 patch: legalized, farthest cell %.2f um from its start" [expr {$moved / 1000.0}]]

# Scan order: nearest neighbour from the head of the chain
set previous $head
set left $flops
while {[llength $left]} {
  lassign [location [$previous getInst]] px py
  set best ""
  foreach flop $left {
    lassign [location $flop] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $bestd} { set best $flop; set bestd $d }
  }
  set left [lsearch -all -inline -not -exact $left $best]
  [$best findITerm SI] connect [$previous getNet]
  [$best findITerm SE] connect $scan_enable
  set previous [$best findITerm QN]
}
[lindex $next 0] disconnect
[lindex $next 0] connect [$previous getNet]
puts $report "scan: [llength $flops] registers between u_counters.event_seen\[13\] and [[[lindex $next 0] getInst] getName]"

# WIRES OF CHANGED NETS
# A net that gained or lost a pin is routed again in full
set names [open $::env(REPORTS_DIR)/d0_patch_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $names $name
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $report "changed net [$net getSigType] $name"
}
foreach inst $new_insts {
  puts $report "new cell [$inst getName] [[$inst getMaster] getName] [location $inst]"
}
close $report
close $names
set clocks [open $::env(REPORTS_DIR)/d0_patch_clocks.txt w]
puts $clocks [$parent getName]
close $clocks
puts "D0 patch: [dict size $changed] existing nets changed, see $::env(REPORTS_DIR)/d0_patch.txt"

# Fillers go back into the sites that the patch left free, so that the next stage finds the layout as the
# flow leaves it
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_checkpoint 1_patch
