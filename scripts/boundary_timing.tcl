# Timing at the partitions' boundaries, measured two ways on the same top.
#
# The top is timed with its partitions as timing views (VIEW=views) or as
# their routed netlists and parasitics (VIEW=netlists). Both runs read the
# same parasitics (each level's router extraction), the same derates and the
# same constraints, and count the port budgets from one fixed reference
# register: the top register that the constraints' mean-arrival rule picks
# among the top's own registers in the views run, which the netlists run then
# reads back (REFERENCE). One session a mode and corner.
#
# Written per run, in OUT:
#   top.tsv      worst slack of every top endpoint over paths that start at
#                a top register or input and touch no partition
#   ports.tsv    worst slack of the paths through every partition pin, with
#                its class and the path's far end
#   clocks.tsv   clock arrival at every partition clock pin, early and late
#   paths/       full path reports of the pins named in REPORT_PINS

set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set build $::env(FLOW_BUILD)
set out $::env(OUT)
set reference_file $::env(REFERENCE)
set sdc_dir [file normalize constraints]
set top lst_top
set partitions {lst_bank lst_port}
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64}

if {$view ni {views netlists}} {
  error "VIEW must be views or netlists, not $view"
}
file mkdir $out $out/paths

# Cell views of the corner, and the partitions' views or their macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
if {$view eq "views"} {
  foreach partition $partitions {
    read_liberty $build/$partition/views/$partition.$corner.lib
  }
} else {
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  foreach partition $partitions {
    read_verilog $build/$partition/final.v
  }
}
read_verilog $build/$top/final.v
link_design $top
read_spef $build/$top/final.spef

set instances {}
foreach partition $partitions {
  foreach cell [get_cells -filter "ref_name == $partition"] {
    dict set instances [get_full_name $cell] $partition
    if {$view eq "netlists"} {
      read_spef -path [get_full_name $cell] $build/$partition/final.spef
    }
  }
}
if {[dict size $instances] == 0} {
  error "no partition instances in $top"
}

# The fixed reference: the views run takes the register that the mean-arrival
# rule picks among the top's registers and writes it; the netlists run reads
# it, since there the rule would also count the partitions' registers.
proc boundary_reference {clock} {
  global view reference_file
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  if {$view eq "views"} {
    set found [at_mean_arrival $clock]
    set at [lsearch -exact $found -reference_pin]
    if {$at < 0} {
      error "no reference register for $clock"
    }
    set pin [get_full_name [lindex $found $at+1]]
    set file [open $reference_file a]
    puts $file "$clock $pin"
    close $file
    return $found
  }
  set file [open $reference_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name pin
    if {$name eq $clock} {
      close $file
      return [list -clock $clock -reference_pin [get_pins $pin]]
    }
  }
  close $file
  error "no reference register for $clock in $reference_file"
}

if {$view eq "views"} {
  file delete $reference_file
} elseif {![file exists $reference_file]} {
  error "no $reference_file: run the views run first"
}

# The top's constraints, with the reference rule replaced
set source [open $sdc_dir/$top.$mode.sdc]
set text [read $source]
close $source
set count [regsub -all {\[at_mean_arrival (\w+)\]} $text {[boundary_reference \1]} text]
if {$count == 0} {
  error "no at_mean_arrival in $top.$mode.sdc"
}
set copy [open $out/$top.$mode.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $out/$top.$mode.sdc

# The partitions' own constraints give their macros twice the cell derate
# (the views carry it in their arcs)
if {$view eq "netlists"} {
  set macros [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# Outputs that tie cells hold: constant in the netlists, listed for the views
if {$view eq "views"} {
  dict for {instance partition} $instances {
    set file [open $build/$partition/views/$partition.constants]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line port value
      set_case_analysis $value [get_pins $instance/$port]
    }
    close $file
  }
}

# Where a pin lies: a top port, a partition (by instance), or the top
proc owner {pin} {
  set name [get_full_name $pin]
  set at [string first / $name]
  if {$at < 0} {
    return port
  }
  set head [string range $name 0 $at-1]
  if {[dict exists $::instances $head]} {
    return $head
  }
  return top
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Worst path through a pin: slack, arrival, required, start and end
proc worst_through {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  set stop [[$end vertex] pin]
  return [list [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
    [get_full_name $start] [get_full_name $stop] $start $stop]
}

# Paths that touch no partition: from top registers and inputs to top
# registers and outputs
set starts {}
set ends {}
foreach pin [all_registers -clock_pins] {
  if {[owner $pin] eq "top"} {
    lappend starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[owner $pin] eq "top"} {
    lappend ends $pin
  }
}
set starts [concat $starts [all_inputs]]
set ends [concat $ends [all_outputs]]
set file [open $out/top.tsv w]
puts $file "endpoint\tsetup_ps\thold_ps"
set worst {}
foreach delay {max min} {
  foreach end [find_timing_paths -from $starts -to $ends -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [[$end vertex] pin]]
    set skip 0
    foreach pin [[$end path] pins] {
      if {[owner $pin] ni {top port}} {
        set skip 1
        break
      }
    }
    if {!$skip} {
      dict set worst $name $delay [ps [$end slack]]
    }
  }
}
dict for {name slacks} $worst {
  puts $file [join [list $name [expr {[dict exists $slacks max] ? [dict get $slacks max] : "-"}] \
    [expr {[dict exists $slacks min] ? [dict get $slacks min] : "-"}]] \t]
}
close $file
puts "$view $mode $corner: [dict size $worst] top endpoints"

# Every partition pin. The class comes from the path's far end: a top port,
# another partition or a top register.
proc pin_class {direction far} {
  set where [owner $far]
  if {$where eq "port"} {
    return [expr {$direction eq "input" ? "top_input_to_partition" : "partition_to_top_output"}]
  }
  if {$where eq "top"} {
    return [expr {$direction eq "input" ? "top_register_to_partition" : "partition_to_top_register"}]
  }
  return [expr {$direction eq "input" ? "partition_to_partition" : "partition_to_partition_out"}]
}

set file [open $out/ports.tsv w]
puts $file "pin\tdirection\tclass_setup\tsetup_ps\tarrival_setup_ps\trequired_setup_ps\tfar_setup\tclass_hold\thold_ps\tarrival_hold_ps\trequired_hold_ps\tfar_hold"
set clocks [open $out/clocks.tsv w]
puts $clocks "pin\tdrivers\tdriver\tdriver_early_ps\tdriver_late_ps\tloads\tlatest_load\tload_early_ps\tload_late_ps"
set pins 0
dict for {instance partition} $instances {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set name [get_full_name $pin]
    if {[regexp {/clk$} $name]} {
      # Arrival at the top's driver of the partition's clock pin, and at the
      # pin itself (views) or at its loads inside (netlists)
      set net [get_nets -of_objects $pin]
      set row [list $name]
      foreach side {driver load} {
        set found {}
        set nets $net
        if {$side eq "load" && $view eq "netlists"} {
          set nets [get_nets $instance/clk]
        }
        foreach leaf [get_pins -quiet -of_objects $nets] {
          if {[get_property $leaf is_hierarchical]} {
            continue
          }
          set leaf_name [get_full_name $leaf]
          set inside [string match $instance/* $leaf_name]
          set is_driver [expr {[get_property $leaf direction] eq "output"}]
          if {($side eq "driver" && $is_driver && !$inside) || ($side eq "load" && !$is_driver && ($inside || $leaf_name eq $name))} {
            with_output_to_variable text [list report_arrival -digits 3 $leaf]
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
              error "no arrival of clk at $leaf_name"
            }
            lappend found [list $leaf_name $early $late]
          }
        }
        if {[llength $found] == 0} {
          error "no clock $side of $name"
        }
        set found [lsort -real -index 2 $found]
        lappend row [llength $found] {*}[lindex $found end]
      }
      puts $clocks [join $row \t]
      continue
    }
    set row [list $name $direction]
    foreach delay {max min} {
      set found [worst_through $pin $delay]
      if {$found eq ""} {
        lappend row - - - - - -
        continue
      }
      lassign $found slack arrival required start_name end_name start end
      set far [expr {$direction eq "input" ? $start : $end}]
      set far_name [expr {$direction eq "input" ? $start_name : $end_name}]
      lappend row [pin_class $direction $far] $slack $arrival $required $far_name
    }
    puts $file [join $row \t]
    incr pins
  }
}
close $file
close $clocks
puts "$view $mode $corner: $pins partition pins"

# Full reports of the named pins' worst paths
if {[info exists ::env(REPORT_PINS)] && $::env(REPORT_PINS) ne ""} {
  foreach name $::env(REPORT_PINS) {
    regsub -all {[^A-Za-z0-9_.]} $name _ stem
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -through [get_pins $name] -path_delay $delay \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 2]
      set file [open $out/paths/$stem.$delay.rpt w]
      puts $file $text
      close $file
    }
  }
}
