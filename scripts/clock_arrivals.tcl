# Clock arrivals of the top's own registers under one wire model
# (layout tool with LEVEL, NETLIST, SDC, FLOW_BUILD, STAGE, MODEL, OUT, and
# SPEF for the spef model)

source flow/common/setup.tcl
set stage_corners {slow}
read_stage $::env(STAGE)

switch $::env(MODEL) {
  placement {
    estimate_parasitics -placement
  }
  global {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(SPEF)
    read_constraints
  }
  default {
    error "clock_arrivals: unknown model $::env(MODEL)"
  }
}

# Midpoint of early and late arrival
proc midpoint {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "clock_arrivals: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || $master in $partitions} {
    continue
  }
  set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
  puts $out [format "%s %.3f %.3f %.3f" [get_full_name $pin] [microns [$box xMin]] [microns [$box yMin]] [midpoint $pin]]
  incr count
}
close $out
if {$count == 0} {
  error "clock_arrivals: no register on clk"
}
puts "clock_arrivals: $count registers under $::env(MODEL)"
