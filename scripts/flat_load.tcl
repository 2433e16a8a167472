set corner $::env(OWN_CORNER)
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} { puts "PASS  $text" } else { puts "FAIL  $text"; incr failures }
}
proc finish {name} {
  global failures
  if {$failures} { error "$name: $failures failed" }
  puts "$name: all passed"
}

# LIBRARIES
set libraries $::env(OWN_LIBS)
foreach lib $libraries { read_liberty $lib }

# NETLISTS AND PARASITICS
# A whole sign-off run of a level gives its final netlist and extracted parasitics. Without one, the netlist
# and parasitics exported from the level's latest checkpoint stand in: extracted once it is routed, else
# estimated.
set sources {}
set estimated {}
foreach {level instances} $::env(OWN_HIERARCHY) {
  set run [expr {[dict exists $::env(OWN_SIGNOFF_RUNS) $level] ? [dict get $::env(OWN_SIGNOFF_RUNS) $level] : ""}]
  if {$run ne "" && [file exists $run/parasitics/$corner.spef] && [file exists $run/layout/final.v]} {
    set netlist $run/layout/final.v
    set spef $run/parasitics/$corner.spef
    set origin "the sign-off run $run"
  } else {
    set netlist $::env(OWN_EXPORT_DIR)/$level.v
    set spef $::env(OWN_EXPORT_DIR)/$level.spef
    set record $::env(OWN_EXPORT_DIR)/$level.checkpoint
    if {![file exists $record]} { error "no record of the checkpoint behind $netlist" }
    set file [open $record]
    lassign [string trim [read $file]] checkpoint origin
    close $file
    if {[string match estimate* $origin]} { lappend estimated $level }
    append origin " of $checkpoint"
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} { error "no file $file for $level" }
  }
  puts "Level $level: netlist $netlist, parasitics by $origin"
  read_verilog $netlist
  dict set sources $level [list $instances $spef]
}
link_design srm_top
set_thread_count $::env(OWN_THREADS)

# SCENES
# Every scene is made before the parasitics are read, since parasitics read earlier stay with the default scene,
# which the first define_scene replaces, and the later modes would be timed with pin loads alone
set scenes {}
foreach {mode sdc} $::env(OWN_MODES) {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  lappend scenes $mode ${mode}_$corner
}

dict for {level source} $sources {
  lassign $source instances spef
  if {![llength $instances]} {
    read_spef $spef
    continue
  }
  foreach instance $instances { read_spef -path $instance $spef }
}
if {[llength $estimated]} {
  puts "NOTE  parasitics of [join $estimated {, }] are estimates, not extraction"
}

# CLOCK TREES
# A level has a tree when no clock net of its own reaches more than a leaf's share of its registers. Clocks are
# propagated only when every level has one; else they stay ideal and latencies mean nothing.
set max_leaf 64
set per_net {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict incr per_net [get_full_name $net]
}
set untreed {}
foreach {level instances} $::env(OWN_HIERARCHY) {
  set widest 0
  dict for {net count} $per_net {
    set inside [expr {[llength $instances] ? [lsearch -glob $instances [lindex [split $net /] 0]] >= 0 : [string first / $net] < 0}]
    if {$inside && $count > $widest} { set widest $count }
  }
  puts "Level $level: widest clock net reaches $widest register clock pins"
  if {$widest > $max_leaf} { lappend untreed $level }
}
set ::clock_tree_built [expr {[llength $untreed] == 0}]
if {!$::clock_tree_built} { puts "NOTE  clocks ideal: no clock tree at [join $untreed {, }]" }

# MODES
# The constraints come after the parasitics, so that the port budgets count from the extracted tree's mean arrival
foreach {mode sdc} $::env(OWN_MODES) {
  read_sdc -mode $mode $sdc
}
if {$::clock_tree_built} {
  foreach {mode scene} $scenes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# PARASITICS IN EVERY SCENE
# Every net that drives a load has parasitics, tie-offs aside
foreach {mode scene} $scenes {
  set_scene $scene
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    } else {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} { lappend bare $name; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
  }
  verdict [expr {![llength $bare]}] "parasitics on every loaded net in $scene[expr {[llength $bare] ? ", none on [llength $bare]: [lrange $bare 0 4]" : ""}]"
}
