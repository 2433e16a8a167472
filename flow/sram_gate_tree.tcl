source $::env(SCRIPTS_DIR)/clock_tree.tcl

# SRAM GATES
# Each SRAM is clocked through a gate of its own, which the tree builder balances as if it were a register. A
# gate can drive the macro's clock pin within the slew limit only through a leaf buffer, so each macro gets a
# buffer at its pin, and its gate is hung on the net of the ungated tree that, with the buffer's size, brings
# the macro nearest the registers' mean latency at the slow corner, as A0's macros are.
set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver ""
  foreach load [$net getITerms] { if {[$load isOutputSignal]} { set driver [$load getInst] } }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "[$inst getName] is not clocked by a gate of its own"
  }
  lappend gates [list $iterm $driver]
}

proc hang_gate {iterm gate source cell} {
  set dbu [[ord::get_db_block] getDefUnits]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  foreach out [$source getITerms] { if {[$out isOutputSignal]} { $clock_pin connect [$out getNet] } }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock
  detailed_placement
  estimate_parasitics -placement
}

foreach pair $gates {
  lassign $pair iterm gate
  set name [[$iterm getInst] getName]
  set pin_name $name/[[$iterm getMTerm] getName]
  lassign [$gate getLocation] gate_x gate_y
  set ranked [lsort -integer -index 0 [lmap buffer $tree {
    lassign [$buffer getLocation] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $buffer
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 [expr {$::env(CTS_SRAM_CANDIDATES) - 1}]] {
    set source [lindex $candidate 1]
    foreach cell $::env(CTS_SRAM_BUFFERS) {
      trial_begin
      hang_gate $iterm $gate $source $cell
      set gap [expr {abs([midpoint_latency $pin_name] - $register_mean)}]
      trial_undo
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $source $cell] }
    }
  }
  lassign $best gap source cell
  hang_gate $iterm $gate $source $cell
  puts [format "Clock tree: %s through %s and %s under %s, %.1f ps at the slow corner against the registers' mean %.1f" \
    $name [$gate getName] $cell [$source getName] [midpoint_latency $pin_name] $register_mean]
}

save_checkpoint 7_clock_tree

# REPORTS
set file [open $::env(REPORTS_DIR)/clock_tree.rpt a]
foreach pair $gates {
  set pin [[[lindex $pair 0] getInst] getName]/clk
  foreach corner $::env(CORNERS) {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    puts $file "$corner $pin\n$text"
  }
}
close $file
