source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TREES
# The partitions' views give their own trees as max_clock_tree_path at the clock pin, so the builder clocks
# each partition pin that much ahead of the top's registers. Only the roots get double spacing: the lower
# levels of the register and gated trees crowd the strip's M4 and M6 tracks, which the buses need.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# AXI CLOCK DELAY
# axi_clk has a fortieth of the registers and a shallow tree. Buffers go between its port and its root until
# its registers' mean latency at the slow corner is within half a buffer of clk's, so that the crossings see
# no skew between the trees.
set reference [mean_clock_arrival clk slow]
set axi_net [[$block findBTerm axi_clk] getNet]
set latency [mean_clock_arrival axi_clk slow]
set step 0.0
set added 0
while {$latency + $step / 2 < $reference} {
  set buffer [insert_buffer -buffer_cell $::env(CTS_AXI_DELAY_BUFFER) -net [$axi_net getName] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay]
  set_dont_touch $buffer
  detailed_placement
  estimate_parasitics -placement
  set next [mean_clock_arrival axi_clk slow]
  set step [expr {$next - $latency}]
  if {$step <= 0} { error "a delay buffer on axi_clk added no latency" }
  set latency $next
  incr added
}
puts [format "Clock tree: %d delay buffers ahead of axi_clk, %.1f ps against clk's %.1f ps at the slow corner" \
  $added $latency $reference]

# PARTITION CLOCK DELAY
# The builder clocks each partition pin by the longest path of the view's tree, so a partition with a wide
# spread inside is clocked early. Each pin is delayed until its arrival plus the partition's mean register latency
# comes within half a buffer of the top registers' mean at the slow corner, so that every level's port registers
# stay close to the mean arrival of the whole design.
proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock at $pin" }
  expr {($early + $late) / 2}
}

# A level may balance a partition a lead earlier (CTS_PARTITION_LEAD, master and ps), where that partition's
# port registers arrive well after its mean
set reference [mean_clock_arrival clk slow]
set leads [expr {[info exists ::env(CTS_PARTITION_LEAD)] ? $::env(CTS_PARTITION_LEAD) : {}}]
foreach inst [get_cells -filter "is_macro"] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set target [expr {$reference - ([dict exists $leads $master] ? [dict get $leads $master] : 0.0)}]
  set file [open [file join $::env(PARTITION_BUILD) $master views ${master}_SS.latency]]
  set inside [string trim [read $file]]
  close $file
  set latency [expr {[pin_arrival $name/clk] + $inside}]
  set step 0.0
  set added 0
  while {$latency + $step / 2 < $target} {
    set pin_net [get_full_name [get_nets -of_objects [get_pins $name/clk]]]
    set buffer_name [string map {/ _ . _ [ _ ] _} ${name}_clock_delay]
    set buffer [insert_buffer -buffer_cell $::env(CTS_AXI_DELAY_BUFFER) -net $pin_net -load_pins [list $name/clk] \
      -buffer_name $buffer_name -net_name $buffer_name]
    set_dont_touch $buffer
    detailed_placement
    estimate_parasitics -placement
    set next [expr {[pin_arrival $name/clk] + $inside}]
    set step [expr {$next - $latency}]
    if {$step <= 0} { error "a delay buffer at $name/clk added no latency" }
    set latency $next
    incr added
  }
  puts [format "Clock tree: %d delay buffers ahead of %s/clk, %.1f ps with its %.1f ps inside, against %.1f ps at the slow corner" \
    $added $name $latency $inside $target]
}

save_checkpoint 7_clock_tree

# REPORTS
source $::env(SCRIPTS_DIR)/top_clock_report.tcl
report_corners 7_clock_tree
