set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
read_spef $::env(E0_PARASITICS)
report_parasitic_annotation

# Setup at the slow corner, hold at the fast one
set check [expr {$::env(E0_PATH_CORNER) eq "SS" ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
proc worst {pins} {
  global check
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# MACROS AND THEIR GATES
set table [open $::env(E0_PATH_TABLE) w]
puts $table [join {macro item check slack_ps clock_arrival_ps clock_slew_ps} \t]
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_full_name $cell }]]
if {![llength $macros]} { error "no SRAM in the design" }
set summary [dict create]
foreach macro $macros {
  set clock_pin [get_pins $macro/clk]
  set arrival [format %.1f [get_property $clock_pin arrival_${check}_rise]]
  set slew [format %.1f [get_property $clock_pin slew_${check}_rise]]
  set items [list ce_in [get_pins $macro/ce_in] we_in [get_pins $macro/we_in] addr_in [get_pins $macro/addr_in*] \
    wd_in [get_pins $macro/wd_in*] rd_out [get_pins $macro/rd_out*]]

  # The gate whose output reaches the macro's clock pin, through at most one buffer
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $cell ref_name]]} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    set gate [get_full_name $cell]
    set gate_arrival [get_property [get_pins $gate/CLK] arrival_${check}_rise]
    lappend items gate_enable [get_pins $gate/ENA]
    puts $table [join [list $macro gate_delay $check_name [format %.1f [expr {$arrival - $gate_arrival}]] \
      [format %.1f $gate_arrival] [format %.1f [get_property [get_pins $gate/CLK] slew_${check}_rise]]] \t]
  }
  foreach {item pins} $items {
    set slack [worst $pins]
    puts $table [join [list $macro $item $check_name $slack $arrival $slew] \t]
    if {$slack ne "-" && (![dict exists $summary $item] || $slack < [dict get $summary $item])} {
      dict set summary $item $slack
    }
  }
}
close $table

set level [format %.1f [worst_slack -$check]]
puts "E0 paths $::env(E0_PATH_CORNER) $::env(SDC_MODE): $check_name WNS $level ps;[join [lmap {item slack} $summary {
  string cat " $item " $slack
}] ,]"
