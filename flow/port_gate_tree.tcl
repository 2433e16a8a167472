source $::env(SCRIPTS_DIR)/clock_tree.tcl

# PORT REGISTERS BEHIND GATES
# The top holds every partition's port registers within 30 ps of the block's mean clock arrival. The tree
# builder balances a clock gate's pin as if it were a register, so the port registers behind a gate land the
# gate's delay and its own subtree later than the registers' mean. Each gate whose port registers' mean lies
# more than CTS_PORT_GATE_MARGIN ps from the registers' mean is hung on the net of the ungated tree, among the
# nearest buffers, that brings that mean nearest.
set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]

set port_flops {}
foreach port [all_inputs] {
  if {[get_property $port is_clock]} continue
  foreach end [get_fanout -from $port -endpoints_only] {
    if {![get_property $end is_port] && ![get_property $end is_register_clock]} {
      dict set port_flops [get_full_name [get_cells -of_objects $end]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      dict set port_flops [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

# The gate of each port register, found up its clock net through buffers
set gated {}
foreach name [dict keys $port_flops] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { dict lappend gated [$driver getName] $name/CLK; break }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}

proc group_mean {pins} {
  set values [lmap pin $pins { midpoint_latency $pin }]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc hang_clock_pin {iterm source} {
  $iterm disconnect
  foreach out [$source getITerms] { if {[$out isOutputSignal]} { $iterm connect [$out getNet] } }
  estimate_parasitics -placement
}

dict for {gate_name pins} $gated {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set before [group_mean $pins]
  if {abs($before - $register_mean) <= $::env(CTS_PORT_GATE_MARGIN)} continue
  lassign [$gate getLocation] gate_x gate_y
  set ranked [lsort -integer -index 0 [lmap buffer $tree {
    lassign [$buffer getLocation] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $buffer
  }]]
  set best [list [expr {abs($before - $register_mean)}] ""]
  foreach candidate [lrange $ranked 0 [expr {$::env(CTS_PORT_GATE_CANDIDATES) - 1}]] {
    set source [lindex $candidate 1]
    trial_begin
    hang_clock_pin $clock_pin $source
    set gap [expr {abs([group_mean $pins] - $register_mean)}]
    trial_undo
    estimate_parasitics -placement
    if {$gap < [lindex $best 0]} { set best [list $gap $source] }
  }
  set source [lindex $best 1]
  if {$source ne ""} { hang_clock_pin $clock_pin $source }
  puts [format "Clock tree: %s with %d port registers, %.1f ps before and %.1f ps after%s, registers' mean %.1f" \
    $gate_name [llength $pins] $before [group_mean $pins] \
    [expr {$source eq "" ? " (kept)" : " under [$source getName]"}] $register_mean]
}

save_checkpoint 7_clock_tree
