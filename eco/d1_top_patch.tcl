# D1's change at the top, in metal alone: spare gates of the routed D0 top are joined to existing nets, and
# existing cells are only rewired. No cell is added, removed, resized or moved. Every net that gains or loses a
# pin loses its wires, to be routed again with the new nets while every other wire is held.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/d1_patch.txt w]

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

# TAPS
# Existing nets named by the pin that drives them. The read decode is synthesis's own: read_word[9:2] == 0
# (the first four words) and read_word[1:0] == 2. The read-data terms are the next states in front of the
# read-data registers: bit 2's from D0's join, bit 0's from C0's load logic, ahead of D0's join.
set taps [dict create \
  word_upper  {_10600_ Y AND4x1_ASAP7_75t_R} \
  word_status {_10616_ Y AND2x2_ASAP7_75t_R} \
  read_full_n {{u_axi.read_full$_SDFF_PP0_} QN SDFHx1_ASAP7_75t_R} \
  valid       {d0__149_ Y INVx1_ASAP7_75t_R} \
  rdata_2     {d0__128_ Y AO21x1_ASAP7_75t_SL} \
  rdata_0     {_10803_ Y AO21x1_ASAP7_75t_R}]
set changed [dict create]
dict for {tap binding} $taps {
  lassign $binding name pin master
  set iterm [find_iterm $name $pin]
  if {[[[$iterm getInst] getMaster] getName] ne $master} { error "tap $tap: $name is not a $master" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "tap $tap: $name/$pin is on no net" }
  dict set tap_nets $tap $net
}

# SPARES
# The group nearest the register of bit 2, where the new term ends
set register [find_inst {u_axi.s_axi_rdata[2]$_DFFE_PP_}]
lassign [location $register] rx ry
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_nand2$} [$inst getName] -> group]} continue
  lassign [location $inst] x y
  lappend groups [list [expr {abs($x - $rx) + abs($y - $ry)}] $group]
}
if {![llength $groups]} { error "the layout holds no spare group" }
set group [lindex [lsort -integer -index 0 $groups] 0 1]
set tie [$block findNet ${group}_low]
if {$tie eq "NULL"} { error "no tie net ${group}_low" }
dict set changed [$tie getName] $tie
puts $report [format "group %s, %.2f um from u_axi.s_axi_rdata\[2\]" $group [expr {[lindex [lsort -integer -index 0 $groups] 0 0] / 1000.0}]]

# STATUS[2]
# valid joins bit 2 for a read of STATUS: the NAND gives the decode of word 2 inverted, the NOR qualifies it
# with read_full, the load of the read-data registers, and the AO22 adds it to D0's next state, its second
# product being that next state alone. With read_full low the register keeps its value as in D0.
set nets [dict create]
proc spare_net {name} {
  global nets block
  if {![dict exists $nets $name]} { dict set nets $name [odb::dbNet_create $block $name] }
  return [dict get $nets $name]
}
set gates [list \
  nand2 [list A word_upper B word_status Y new:d1_status_word_n] \
  nor2  [list A new:d1_status_word_n B read_full_n Y new:d1_status_read] \
  ao22  [list A1 new:d1_status_read A2 valid B1 rdata_2 B2 rdata_2 Y new:d1_rdata_d_2]]
# The spares and their tie net are dont_touch, so that no repair takes them: the marks are lifted for the
# rewiring and set again after it
set used {}
$tie setDoNotTouch 0
foreach {kind pins} $gates {
  set inst [find_inst ${group}_$kind]
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$pin ne "Y" && $old ne $tie} { error "[$inst getName]/$pin is not on the tie net" }
    if {$pin eq "Y" && $old ne "NULL"} { error "[$inst getName]/Y already drives [$old getName]" }
    set net [expr {[string match new:* $source] ? [spare_net [string range $source 4 end]] : [dict get $tap_nets $source]}]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {![string match new:* $source]} { dict set changed [$net getName] $net }
    puts $report "spare [$inst getName] [[$inst getMaster] getName] $pin: [$net getName]"
  }
  lappend used $inst
  $inst setDoNotTouch 1
}
$tie setDoNotTouch 1
set iterm [$register findITerm D]
if {[$iterm getNet] ne [dict get $tap_nets rdata_2]} { error "u_axi.s_axi_rdata\[2\]/D is not on D0's bit 2 next state" }
$iterm disconnect
$iterm connect [spare_net d1_rdata_d_2]
puts $report "rewired u_axi.s_axi_rdata\[2\]\$_DFFE_PP_/D: [[dict get $tap_nets rdata_2] getName] -> d1_rdata_d_2"

# ID[0]
# D0's join clears bit 0 for a read of ID through its second product (B1 and B2). D1's ID has bit 0 set, as
# C0's read mux gives it, so B2 is joined to B1 and that product passes C0's next state. The NAND that drove
# B2 stays in place with no load.
set join [find_inst d0__123_]
set b1 [$join findITerm B1]
set b2 [$join findITerm B2]
if {[$b1 getNet] ne [dict get $tap_nets rdata_0]} { error "d0__123_/B1 is not on C0's bit 0 next state" }
set superseded [$b2 getNet]
if {[$superseded getName] ne "d0_035"} { error "d0__123_/B2 is on [$superseded getName], not on d0_035" }
$b2 disconnect
$b2 connect [dict get $tap_nets rdata_0]
dict set changed [$superseded getName] $superseded
dict set changed [[dict get $tap_nets rdata_0] getName] [dict get $tap_nets rdata_0]
puts $report "rewired d0__123_/B2: d0_035 -> [[dict get $tap_nets rdata_0] getName] (d0__122_ left in place with no load)"

# CHECKS
# Not one cell more or less, and every used spare input on a net with a driver
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is on no net" }
  }
}
dict for {name net} $nets {
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers != 1} { error "new net $name has $drivers drivers" }
}

# WIRES OF CHANGED NETS
# A net that gained or lost a pin is routed again in full. None may be a net of the clk setup paths nearest
# failing, whose wires must stay as they are.
set file [open $::env(D1_CRITICAL_NETS)]
set critical [split [string trim [read $file]] "\n"]
close $file
foreach name $critical {
  if {[$block findNet $name] eq "NULL"} { error "net $name of the paths nearest failing is not in the layout" }
  if {[dict exists $changed $name]} { error "the patch changes net $name of the paths nearest failing" }
}
set names [open $::env(REPORTS_DIR)/d1_patch_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $names $name
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $report "changed net [$net getSigType] $name"
}
close $names
foreach name [lsort [dict keys $nets]] { puts $report "new net $name" }
close $report
puts "D1 patch: [llength $used] spares of $group used, [dict size $nets] new nets, [dict size $changed] existing nets\
  changed, see $::env(REPORTS_DIR)/d1_patch.txt"
save_checkpoint 1_patch
