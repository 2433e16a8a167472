set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
read_spef $::env(SLEW_PARASITICS)
report_parasitic_annotation

# CLOCK PINS
# Registers and latches by their timing role, SRAMs and partitions by their clock pins. SRAM clock pins are held
# to the limit at every corner; registers' and partitions' at TT, as the sign-off holds them, and reported at
# the others, since the released tops' trees reach 82 ps at SS. Clock gates' inputs are nodes of the tree and
# are reported alone.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin is_register_clock]} { lappend pins $pin }
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] { lappend pins [get_pins [get_full_name $cell]/CLK] }
foreach cell [get_cells -filter "ref_name =~ fakeram* || ref_name =~ srm_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} { lappend pins $pin }
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} { error "no clock pin found" }

# WORST SLEW BY KIND
set limit $::env(SLEW_LIMIT_PS)
set worst [dict create]
set over 0
set judged 0
set report [open $::env(SLEW_REPORT) w]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e6} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match fakeram* $master] ? "sram" : [string match ICG* $master] ? "gate" : [string match srm_* $master] ? "partition" : "register"}]
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  set held [expr {$kind eq "sram" || ($kind ne "gate" && $::env(SLEW_CORNER) eq "TT")}]
  if {$held} { incr judged }
  if {$kind eq "sram"} { puts $report [format "%-60s %7.1f" [get_full_name $pin] $slew] }
  if {$slew > $limit && $held} {
    incr over
    puts [format "FAIL  clock slew %s %s: %s %.1f ps, over %s ps" $::env(SLEW_CORNER) $::env(SDC_MODE) [get_full_name $pin] $slew $limit]
  }
}
close $report
dict for {kind item} $worst {
  puts [format "Clock slew %s %s %s: worst %.1f ps at %s, %d pins in all" $::env(SLEW_CORNER) $::env(SDC_MODE) $kind \
    {*}$item [llength $pins]]
}
if {![dict exists $worst register]} { error "no register clock pin has a slew" }
if {$over} {
  puts "FAIL  clock slew $::env(SLEW_CORNER) $::env(SDC_MODE): $over clock pins over $limit ps"
} else {
  puts "PASS  clock slew $::env(SLEW_CORNER) $::env(SDC_MODE): $judged held clock pins within $limit ps"
}
