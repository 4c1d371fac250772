# Views of a routed partition for the top: abstract LEF and one corner's model

source flow/common/setup.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# The model's arcs must not carry the input driver, which the top supplies,
# so its SDC is the func SDC without set_driving_cell. Nor does it hold
# scan_en at 0: the model then carries scan_en's setup and hold arcs, which
# the top's shift mode times, while the top's func mode holds the port at 0.
set source [open $::env(SDC)]
set model_sdc [open $views_dir/$level.model.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]
      && ![regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc

# Timed as sign-off times it: the built tree, extracted wires, and no
# flow-only constraints
set ::clock_tree_built 1
set ::env(RESERVE_SDC) ""
read_timing_views
read_db $build_dir/final.odb
read_constraints $views_dir/$level.model.sdc
extract_wires $views_dir/$level.$corner.spef

# Outputs that tie cells hold constant have no arc in the model. The top
# reads this list to hold the same pins constant, as the flat netlist does.
proc constant_value {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    switch -glob [$master getName] {
      TIELO* { return 0 }
      TIEHI* { return 1 }
      BUF* - HB* { return [constant_value [[[$iterm getInst] findITerm A] getNet]] }
      INV* {
        set value [constant_value [[[$iterm getInst] findITerm A] getNet]]
        return [expr {$value eq "" ? "" : 1 - $value}]
      }
    }
  }
  return ""
}

proc write_constants {path} {
  set constants [open $path w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      set value [constant_value [$bterm getNet]]
      if {$value ne ""} {
        puts $constants "[$bterm getName] $value"
      }
    }
  }
  close $constants
}

# Each corner's library has a name of its own, so that a session with two
# corners keeps both
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/$level.$corner.lib

# The mean clock arrival over the registers and macro clock pins, midway
# between early and late, for the top's clock trim
proc write_latency {path} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
      error "views: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "views: no registers on clk"
  }
  set file [open $path w]
  puts $file [format "%.3f %d" [expr {$sum / $count}] $count]
  close $file
}

# The abstract, the list of constant outputs and the mean arrival come with
# the slow model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  write_constants $views_dir/$level.constants
  write_latency $views_dir/$level.latency
}

