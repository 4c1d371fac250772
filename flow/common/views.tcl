# Library views, netlist and constraints

# The cell flavours that synthesis used, so that only their views are read
proc netlist_flavours {} {
  set file [open $::env(NETLIST)]
  set text [read $file]
  close $file
  set flavours {}
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|R|L)\M} $text] {
    if {[lsearch $flavours $flavour] < 0} {
      lappend flavours $flavour
    }
  }
  if {$flavours eq ""} {
    error "no ASAP7 cells found in $::env(NETLIST)"
  }
  return [lsort $flavours]
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour [netlist_flavours] {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach partition $::partitions {
    read_lef $::env(FLOW_BUILD)/$partition/views/$partition.lef
  }
}

# Liberty of one corner, or of several with -corner. The macros have a
# typical view only, which serves every corner with the derate of the SDC.
proc read_corner_views {corner {scene ""}} {
  set lib_dir $::platform_dir/lib/NLDM
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach flavour [netlist_flavours] {
    set vt ${flavour}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach partition $::partitions {
    lappend files $::env(FLOW_BUILD)/$partition/views/$partition.$corner.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# The session's corner, or the slow and fast corners together where a stage
# repairs hold
proc read_timing_views {} {
  if {[llength $::stage_corners] == 1} {
    read_corner_views [lindex $::stage_corners 0]
    return
  }
  define_corners {*}$::stage_corners
  foreach corner $::stage_corners {
    read_corner_views $corner $corner
  }
}

# Each object query in the SDC must find something, so that a constraint
# on a renamed port or pin stops the run instead of quietly doing nothing.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  foreach query $::sdc_queries {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [plain_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set ::constraints_file $sdc
  set status [catch {
    read_sdc $sdc
    if {[info exists ::env(RESERVE_SDC)] && $::env(RESERVE_SDC) ne ""} {
      read_sdc $::env(RESERVE_SDC)
    }
  } message]
  foreach query $::sdc_queries {
    rename $query ""
    rename plain_$query $query
  }
  if {$status} {
    error $message
  }
  foreach partition $::partitions {
    hold_partition_constants $partition
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells

  # The hold cells are among the weak xp cells, but hold repair on macro
  # inputs needs about 50 ps a pin, which takes five plain buffers
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# A partition's outputs that tie cells hold, as its views stage listed them
proc hold_partition_constants {partition} {
  set file [open $::env(FLOW_BUILD)/$partition/views/$partition.constants]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach line $lines {
      lassign $line port value
      set_case_analysis $value [get_pins [$inst getName]/$port]
    }
  }
}

# A stage that goes on from a saved database. From the clock tree on, the
# SDC is read against the built tree: propagated clocks, and port budgets
# from the tree's mean arrival.
proc read_stage {stage} {
  if {$stage in {cts route shift_hold final eco}} {
    set ::clock_tree_built 1
  }
  read_timing_views
  read_db $::build_dir/$stage.odb
  read_constraints
}

# The kit's via resistances, which the extraction rules leave out and
# sign-off uses
proc set_via_resistances {} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set vias 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilo_ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilo_ohms}]
      incr vias
    }
  }
  close $rc_file
  if {$vias == 0} {
    error "set_via_resistances: no via resistance in $::platform_dir/setRC.tcl"
  }
}

# Extract the routed wires into SPEF and time with them, as sign-off does.
# The timer sees an extraction only once it has been written and read back,
# so that a report or model taken straight after extract_parasitics would
# time the design without its wires.
#
# The constraints are then read again. Their port budgets count from the
# register nearest the mean clock arrival, which at_mean_arrival picks when
# the constraints are read. A stage reads them on its saved database before
# any wire is estimated, and on the release 2.0 top that pick came 11.4 ps
# before the mean on the extracted wires at SS.
proc extract_wires {spef} {
  set_via_resistances
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {[info exists ::constraints_file]} {
    read_constraints $::constraints_file
  }
}
