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
# the matching d_old input takes.
set inputs [dict create \
  core_reset {{u_reset.core_reset_n$_DFF_P_} QN} \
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
foreach inst $new_insts {
  if {$inst eq $clock_buffer} continue
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2) / $site_width * $site_width}] \
    [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $report "changed net [$net getSigType] $name"
}
foreach inst $new_insts {
  puts $report "new cell [$inst getName] [[$inst getMaster] getName] [location $inst]"
}
close $report
puts "D0 patch: [dict size $changed] existing nets changed, see $::env(REPORTS_DIR)/d0_patch.txt"

# Fillers go back into the sites that the patch left free, so that the next stage finds the layout as the
# flow leaves it
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_checkpoint 1_patch
