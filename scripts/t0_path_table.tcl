# LAYOUT AND PARASITICS
# A routed database is timed on its own extraction, never on estimates
source $::env(SCRIPTS_DIR)/load.tcl
set block [ord::get_db_block]
set spef $::env(T0_PATH_PARASITICS)
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
  # The port delays are set again against the mean clock arrival of the built tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set parasitics "extracted ([file tail $spef]), propagated clocks"
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { error "$::env(CHECKPOINT_IN) is routed and has no SPEF beside it" }
  }
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}
set dbu [expr {double([$block getDefUnits])}]
set period $::env(CLOCK_PERIOD)

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
set partitions [lsort $partitions]
if {![llength $partitions]} { error "no partition in $::env(CHECKPOINT_IN)" }

proc partition_pins {patterns direction} {
  set pins {}
  foreach inst $::partitions {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        if {[get_property $pin direction] eq $direction} { lappend pins $pin }
      }
    }
  }
  return $pins
}

proc register_inputs {pattern} {
  lmap pin [all_registers -data_pins] {
    if {![string match $pattern [get_full_name [get_property $pin instance]]]} continue
    set pin
  }
}

# PIN PLACES
proc pin_center {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc distance {from to} {
  lassign [pin_center $from] x0 y0
  lassign [pin_center $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# START TIMES
# A port's data starts at its external delay, so the port's driving cell counts as the top's delay. The
# delay is read from the timer's report, since the path's first point already holds the driver.
proc input_time {port} {
  if {![info exists ::input_times($port)]} {
    with_output_to_variable text { report_checks -path_delay max -from [get_ports $port] -digits 3 }
    if {![regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+[v^]\s+input external delay\s*$} $text -> time]} {
      error "no input external delay in the timer's path from $port"
    }
    set ::input_times($port) $time
  }
  return $::input_times($port)
}

# One path as a dict: the top's delay runs from the start's input delay or clock-to-output to the end pin
proc measure {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  if {[get_property $first is_port]} {
    set start $first
    set time [input_time [get_full_name $first]]
    set from "input delay"
  } else {
    set start ""
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set start $pin
        set time [get_property $point arrival]
        break
      }
    }
    if {$start eq ""} { error "no output pin on the path from [get_full_name $first]" }
    set from "clock-to-output"
  }
  set last [lindex $points end]
  set end [get_property $last pin]
  set delay [expr {[get_property $last arrival] - $time}]
  dict create start [get_full_name $start] end [get_full_name $end] distance [distance $start $end] \
    delay $delay slack [get_property $path slack] from $from
}

proc find_paths {args} {
  find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 {*}$args
}

# CATEGORIES
# Each part is a label and the timer's -from and -to; every part must find a path. Reset and scan have the
# plan's share of the period, the others the room that the views' arcs and the clock leave.
set reset_parts {}
foreach inst $partitions {
  lappend reset_parts $inst [list -from [get_ports rst_n] -to [get_pins $inst/rst_n]]
}
set scan_parts [list \
  "scan_in ports" [list -from [get_ports scan_in*] -to [partition_pins scan_in* input]] \
  "scan_out ports" [list -from [partition_pins scan_out* output] -to [get_ports scan_out*]]]
set register_parts [list "register inputs" [list -to [partition_pins {inj_* lanes_ready} input]]]
set range_parts [list \
  "range out" [list -from [partition_pins rng_* output]] \
  "range in" [list -to [lmap pin [partition_pins rng_* input] {
    if {[get_property $pin lib_pin_name] eq "rng_credit"} continue
    set pin
  }]] \
  "credit" [list -to [partition_pins rng_credit input]]]
set update_parts [list "update out" [list -from [partition_pins lupd_* output]]]
set ready_parts [list \
  "output stage" [list -from [get_ports upd_ready] -to [register_inputs u_output.*]] \
  "event register" [list -from [get_ports upd_ready] -to [register_inputs u_counters.event_seen*]]]

set categories [list \
  reset $reset_parts 0.10 \
  scan $scan_parts 0.05 \
  registers $register_parts {} \
  range $range_parts {} \
  update $update_parts {} \
  upd_ready $ready_parts {}]

# LONGEST PATH OF EACH PART AND CATEGORY
# Up to four paths an endpoint, since the timer ranks them by slack and not by the top's delay
proc longer {first second} {
  expr {$first eq "" || [dict get $second delay] > [dict get $first delay] ? $second : $first}
}

set missing {}
foreach {category parts share} $categories {
  set longest($category) {}
  set ends($category) {}
  foreach {label arguments} $parts {
    set longest($category,$label) {}
    set found($category,$label) {}
    set ends($category,$label) {}
    # An empty pin list would leave the timer's search open, so the part fails instead
    if {[lsearch -exact $arguments {}] >= 0} {
      lappend missing "$category/$label (no pins)"
      continue
    }
    foreach path [find_paths {*}$arguments] {
      set measured [measure $path]
      lappend found($category,$label) $measured
      dict set ends($category,$label) [dict get $measured end] 1
      dict set ends($category) [dict get $measured end] 1
      set longest($category,$label) [longer $longest($category,$label) $measured]
    }
    if {$longest($category,$label) eq ""} {
      lappend missing "$category/$label"
      continue
    }
    set longest($category) [longer $longest($category) $longest($category,$label)]
  }
}

# TABLES
proc emit {line} {
  puts $::table $line
  puts $line
}

proc print_table {rows} {
  set widths [lmap cell [lindex $rows 0] { string length $cell }]
  foreach row $rows {
    set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
  }
  foreach row $rows {
    emit [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
  }
  emit ""
}

proc budget_of {measured share} {
  if {$share ne ""} {
    set budget [expr {$share * $::period}]
    list $budget [format "%.0f%% of period" [expr {100 * $share}]] [expr {$budget - [dict get $measured delay]}]
  } else {
    list [expr {[dict get $measured delay] + [dict get $measured slack]}] "required time" [dict get $measured slack]
  }
}

proc path_row {measured share} {
  lassign [budget_of $measured $share] budget basis margin
  list [dict get $measured start] [dict get $measured end] [format %.1f [dict get $measured distance]] \
    [format %.1f [dict get $measured delay]] [string map {" " _} [dict get $measured from]] [format %.1f $budget] \
    [string map {" " _} $basis] [format %.1f $margin] [format %.1f [dict get $measured slack]]
}

set table [open $::env(T0_PATH_TABLE) w]
emit "T0 top paths at SS: $::env(CHECKPOINT_IN), $parasitics, clk $period ps, longest top delay per category"
emit ""
set columns {start end distance_um top_delay_ps measured_from budget_ps budget_from margin_ps slack_ps}
set rows [list [concat category $columns ends]]
foreach {category parts share} $categories {
  if {$longest($category) eq ""} {
    lappend rows [list $category none - - - - - - - - 0]
    continue
  }
  lappend rows [concat $category [path_row $longest($category) $share] [dict size $ends($category)]]
}
print_table $rows

# Every part: each partition's reset pin, both scan directions, the range bus each way and its credit
set rows [list [concat category part $columns ends]]
foreach {category parts share} $categories {
  foreach {label arguments} $parts {
    set part [string map {" " _} $label]
    if {$longest($category,$label) eq ""} {
      lappend rows [list $category $part none - - - - - - - - 0]
      continue
    }
    lappend rows [concat $category $part [path_row $longest($category,$label) $share] [dict size $ends($category,$label)]]
  }
}
print_table $rows

# upd_ready loads: how far each flop lies from the pin, against the plan's 40 um
set near 40.0
set rows [list [list load flops nearest_um farthest_um beyond_[format %.0f $near]_um farthest]]
foreach label {"output stage" "event register"} {
  set part [string map {" " _} $label]
  set flops {}
  foreach path $found(upd_ready,$label) {
    set flop [get_full_name [get_property [get_pins [dict get $path end]] instance]]
    if {![dict exists $flops $flop]} { dict set flops $flop [dict get $path distance] }
  }
  if {![dict size $flops]} {
    lappend rows [list $part 0 - - - -]
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 $flops]
  set beyond 0
  foreach {flop distance} $ranked {
    puts [format "upd_ready load %s %s %.1f um" $part $flop $distance]
    if {$distance > $near} { incr beyond }
  }
  lappend rows [list $part [dict size $flops] [format %.1f [lindex $ranked 1]] [format %.1f [lindex $ranked end]] \
    $beyond [lindex $ranked end-1]]
}
print_table $rows
close $table

if {[llength $missing]} { error "no path for [join $missing {, }]" }
puts "T0 path table: [expr {[llength $categories] / 3}] categories, table in $::env(T0_PATH_TABLE)"
