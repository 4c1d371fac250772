# Flat timing of the top with its partitions, from each level's routed netlist and parasitics

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set build $::env(FLOW_BUILD)
set report_path $::env(REPORT)
set top lst_top
set partitions {lst_bank lst_port}

# One partition alone (FLAT_LEVEL), for comparison with its own sign-off,
# optionally on other parasitics (FLAT_SPEF)
if {[info exists ::env(FLAT_LEVEL)] && $::env(FLAT_LEVEL) ne $top} {
  set top $::env(FLAT_LEVEL)
  set partitions {}
}
set top_spef $build/$top/final.spef
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  set top_spef $::env(FLAT_SPEF)
}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Cell and macro views of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Netlists and parasitics, each partition under its instances
foreach level [concat $partitions [list $top]] {
  read_verilog $build/$level/$stage.v
}
link_design $top
read_spef $top_spef
set instances 0
foreach partition $partitions {
  foreach cell [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $cell] $build/$partition/final.spef
    incr instances
  }
}
if {$instances == 0 && [llength $partitions] > 0} {
  fail "no partition instances in $top"
}

# Port budgets from the mean arrival over the top's own registers, as the
# specification counts them and the top's sign-off sees them
source scripts/top_reference.tcl
set top_reference_skip {}
foreach partition $partitions {
  foreach cell [get_cells -filter "ref_name == $partition"] {
    dict set top_reference_skip [get_full_name $cell] $partition
  }
}
set ::clock_tree_built 1
# FLAT_SDC replaces the mode's constraints, for the check's own bad cases
set sdc_path constraints/$top.$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_path $::env(FLAT_SDC)
}
top_reference_sdc $sdc_path [file rootname $report_path].sdc
read_sdc [file rootname $report_path].sdc

# The partitions' own constraints give their macros, which have a typical
# view only, twice the cell derate. The top's constraints have no macros.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]

set report [open $report_path w]
proc summary {text} {
  puts $::report $text
  puts $text
}

# Setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
summary [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  $setup $setup_total $hold $hold_total]
if {$setup < 0} {
  fail [format "%s %s: setup WNS %.1f ps" $mode $corner $setup]
}
if {$hold < 0} {
  fail [format "%s %s: hold WNS %.1f ps" $mode $corner $hold]
}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -digits 1}
puts $report $paths
with_output_to_variable paths {report_checks -path_delay min -group_path_count 5 -digits 1}
puts $report $paths

# Macro clock pins
# Every macro clock pin sits behind its own clock gate, and counts as a sink
# of the tree beside the flops. The gates themselves are no sinks.
set expected_macros [dict get {lst_top 48 lst_bank 10 lst_port 8} $top]
set macro_pins {}
set macro_count 0
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    incr macro_count
    foreach name {clk rclk wclk} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {$pin ne ""} {
        lappend macro_pins $pin
      }
    }
  }
}
if {$macro_count != $expected_macros} {
  fail "$mode $corner: $macro_count macros found in $top, $expected_macros expected"
}

# Scan enable. Func holds it at 0, so no path from it may be timed there.
# Shift holds no port constant, so every endpoint that it reaches (the scan
# flops' and the clock gates' scan enables) must be timed, for setup and hold.
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable eq ""} {
  fail "$mode $corner: no scan_en port in $top"
} else {
  set ends [get_fanout -from $scan_enable -endpoints_only -flat -trace_arcs all]
  foreach delay {max min} {
    set paths [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count [expr {[llength $ends] + 1}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set timed [llength $paths]
    if {$mode eq "func"} {
      summary [format "%s %s: scan_en %s paths timed to %d of %d endpoints" $mode $corner \
        [dict get {max setup min hold} $delay] $timed [llength $ends]]
      if {$timed > 0} {
        fail [format "%s %s: scan_en %s is timed to %d endpoints, although func holds it at 0" $mode $corner \
          [dict get {max setup min hold} $delay] $timed]
      }
      continue
    }
    if {$timed == 0} {
      fail [format "%s %s: scan_en %s timed to none of its %d endpoints" $mode $corner \
        [dict get {max setup min hold} $delay] [llength $ends]]
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    with_output_to_variable text {report_checks -from $scan_enable -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1}
    puts $report $text
    set endpoint [get_full_name [get_property $worst endpoint]]
    summary [format "%s %s: scan_en %s slack %.1f ps at %s, timed to %d of %d endpoints" $mode $corner \
      [dict get {max setup min hold} $delay] $slack $endpoint $timed [llength $ends]]
    if {$timed != [llength $ends]} {
      fail [format "%s %s: scan_en %s timed to %d of its %d endpoints" $mode $corner \
        [dict get {max setup min hold} $delay] $timed [llength $ends]]
    }
    if {$slack < 0} {
      fail [format "%s %s: scan_en %s slack %.1f ps" $mode $corner [dict get {max setup min hold} $delay] $slack]
    }
  }
}

# Insertion delay and skew over the flops and macro pins of each clock
# Insertion is the late arrival at a sink's clock pin. Skew is taken between
# the midpoints of early and late, so that the derates do not count as skew.
set insertion_limit 600.0
set skew_limit 100.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set late_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set count 0
  set macro_sinks 0
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master ni $macro_masters && ![string match ICG* $master]} {
      lappend sinks $pin
    }
  }
  if {$name eq "clk"} {
    set sinks [concat $sinks $macro_pins]
  }
  foreach pin $sinks {
    set macro_pin [expr {[get_property [$pin instance] ref_name] in $macro_masters}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "no arrival of $name at [get_full_name $pin]"
      continue
    }
    if {$macro_pin} {
      incr macro_sinks
      set macro_late_max [expr {$macro_sinks == 1 ? $late : max($macro_late_max, $late)}]
      set macro_middle_min [expr {$macro_sinks == 1 ? ($early + $late) / 2.0 : min($macro_middle_min, ($early + $late) / 2.0)}]
      set macro_middle_max [expr {$macro_sinks == 1 ? ($early + $late) / 2.0 : max($macro_middle_max, ($early + $late) / 2.0)}]
    }
    set middle [expr {($early + $late) / 2.0}]
    if {$late > $late_max} {
      set late_max $late
      set late_pin [get_full_name $pin]
    }
    if {$middle < $middle_min} {
      set middle_min $middle
      set early_pin [get_full_name $pin]
    }
    if {$middle > $middle_max} {
      set middle_max $middle
    }
    incr count
  }
  if {$count == 0} {
    fail "$mode $corner: no flops on $name"
    continue
  }
  set skew [expr {$middle_max - $middle_min}]
  set flop_count [expr {$count - $macro_sinks}]
  summary [format "%s %s: %s on %d flops and %d macro pins, insertion %.1f ps (%s), skew %.1f ps (earliest %s)" $mode $corner \
    $name $flop_count $macro_sinks $late_max $late_pin $skew $early_pin]
  if {$macro_sinks > 0} {
    summary [format "%s %s: %s macro pins late %.1f ps, midpoints %.1f to %.1f ps" $mode $corner \
      $name $macro_late_max $macro_middle_min $macro_middle_max]
  }
  if {$name eq "clk" && $macro_sinks != [llength $macro_pins]} {
    fail [format "%s %s: %d of %d macro clock pins timed" $mode $corner $macro_sinks [llength $macro_pins]]
  }
  if {$name eq "clk" && $late_max > $insertion_limit} {
    fail [format "%s %s: clk insertion %.1f ps, above %.0f ps" $mode $corner $late_max $insertion_limit]
  }
  if {$name eq "clk" && $skew > $skew_limit} {
    fail [format "%s %s: clk skew %.1f ps, above %.0f ps" $mode $corner $skew $skew_limit]
  }
}

foreach text $failures {
  puts $report "FAIL $text"
}
close $report
exit [expr {[llength $failures] > 0}]
