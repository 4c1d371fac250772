# Clock trim on the global routes

# The tree is balanced on placement estimates of its wires. On the global
# routes the clock nets of the east and north, which reach around the
# partitions and through the crowded north channel, came 20 to 50 ps later
# than the tree builder planned, while the west column kept its delay, and
# the partitions' registers came 26 to 50 ps before the mean of the top's
# own. The trim measures each clock leaf on the global routes and puts delay
# buffers ahead of the leaves that come early: a leaf's arrival is the mean
# over its registers, and a partition's is its clock pin's arrival plus the
# mean latency of its own registers from its views. It only adds delay, so
# the latest registers, which set the insertion delay, stay where they are.
set trim_buffer BUFx4_ASAP7_75t_SL
set trim_step 28.0
set trim_window 30.0
set trim_passes 3
set trim_leaves [expr {[info exists clock_trim_leaves] ? $clock_trim_leaves : "all"}]

# Arrivals at the slow corner, which the partitions' mean latency is taken at
proc midpoint_arrival {pin} {
  set scene [expr {[llength $::stage_corners] > 1 ? [list -scene slow] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "trim: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Each leaf by the input pin that moves it: the leaf buffer's input, a clock
# gate's clock pin, or a partition's clock pin
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {$master in $::partitions} {
      set latency_file $::env(FLOW_BUILD)/$master/views/$master.latency
      set file [open $latency_file]
      if {[scan [gets $file] "%f %d" latency registers] != 2} {
        error "trim: no latency in $latency_file"
      }
      close $file
      dict set leaves [get_full_name $pin] [list $pin [expr {$registers * ([midpoint_arrival $pin] + $latency)}] $registers partition]
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set driver_master [get_property $driver_cell ref_name]
    if {[string match BUF* $driver_master]} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
    } elseif {[string match ICG* $driver_master]} {
      set input [get_pins -of_objects $driver_cell -filter "lib_pin_name == CLK"]
    } else {
      continue
    }
    set key [get_full_name $input]
    set arrival [midpoint_arrival $pin]
    if {[dict exists $leaves $key]} {
      lassign [dict get $leaves $key] input_pin sum count kind
      dict set leaves $key [list $input_pin [expr {$sum + $arrival}] [expr {$count + 1}] leaf]
    } else {
      dict set leaves $key [list $input [expr {$arrival}] 1 leaf]
    }
  }
  return $leaves
}

# One pass. With trim_leaves = all, the aim is the window below the latest
# leaf (its 99th percentile by registers); with partitions, it is the mean of
# the top's own registers, which the port budgets count from, and only the
# partitions move. Each leaf under the aim by over half a buffer gets as many
# buffers as the gap holds.
proc trim_pass {pass} {
  set leaves [clock_leaves]
  set arrivals {}
  set top_sum 0.0
  set top_count 0
  dict for {key entry} $leaves {
    lassign $entry pin sum count kind
    set mean [expr {$sum / $count}]
    dict set leaves $key [list $pin $mean $count $kind]
    for {set index 0} {$index < $count} {incr index} {
      lappend arrivals $mean
    }
    if {$kind eq "leaf"} {
      set top_sum [expr {$top_sum + $sum}]
      incr top_count $count
    }
  }
  set arrivals [lsort -real $arrivals]
  set late [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
  if {$::trim_leaves eq "all"} {
    set aim [expr {$late - $::trim_window}]
  } else {
    set aim [expr {$top_sum / $top_count}]
  }
  set inserted 0
  set moved 0
  dict for {key entry} $leaves {
    lassign $entry pin mean count kind
    if {$::trim_leaves ne "all" && $kind ne "partition"} {
      continue
    }
    set stages [expr {int(round(($aim - $mean) / $::trim_step))}]
    if {$stages <= 0} {
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $::trim_buffer -load_pins $pin -buffer_name clock_trim -net_name clock_trim
      incr inserted
    }
    incr moved $count
  }
  puts [format "trim pass %d: latest leaf %.1f ps, aim %.1f ps, earliest %.1f ps; %d buffers move %d registers" \
    $pass $late $aim [lindex $arrivals 0] $inserted $moved]
  return $inserted
}

for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  global_route -start_incremental
  set inserted [trim_pass $pass]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$inserted == 0} {
    break
  }
}
