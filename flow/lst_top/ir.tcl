# Static IR drop of the top, each partition drawing its current where it does

# The sign-off analysis hangs a hardened partition's whole current on one
# row through its centre and ties that row's strap nodes together. Here the
# partitions' supply pins are plain M5 wire with no terminal, and each
# partition draws at every node of its M5 pins the current that its own
# sign-off analysis puts there, scaled to its own run's power. Everything
# else is as in sign-off: the workload's power of every top cell, the kit's
# resistances and the chip's feed points.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(IR_OUT)
set limit_pct $::env(IR_LIMIT_PCT)
set supply_volts 0.7
set nets {VDD VSS}
set partitions {lst_bank lst_port}
file mkdir $out_dir

# Load masters
# A load is a square of M5 on one node of a partition's pin, small enough
# to sit inside the narrowest pin.
set load_size 0.096
set lef [open $out_dir/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net_name $nets {
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  puts $lef "MACRO ir_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $load_size BY $load_size ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $load_size $load_size ;\n    END\n  END $net_name\nEND ir_load_$net_name\n"
}
puts $lef "END LIBRARY"
close $lef

# Layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach partition $partitions {
  read_lef $::env(IR_LEF_$partition)
}
read_lef $out_dir/loads.lef
read_def $::env(IR_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Sheet and via resistances
# The platform gives ohms per micron at each layer's minimum width, and ohms
# per cut, both in kilo-ohms.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1000.0 * $value * [$layer getWidth] / $dbu}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {1000.0 * $value}]
  }
}
close $rc_file
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "ir: no resistance for $name in setRC.tcl"
  }
}

# Partition runs
# Each partition's power comes from its own sign-off run, and the current
# at each node of its M5 pins from the same run's analysis: the current of
# every M4-M5 via, which leaves the pin at the via's M5 end.
set partition_watts [dict create]
set node_amps [dict create]
foreach partition $partitions {
  set run $::env(IR_RUN_$partition)
  set report_file [open $run/report.json]
  set report [read $report_file]
  close $report_file
  # The run's power and drop checks made the figures read here, so those
  # two must have passed, whatever else the run found
  foreach check {power ir} {
    if {![regexp "\"$check\": \{\\s*\"status\": \"pass\"" $report]} {
      error "ir: the $check check of $partition's sign-off run in $run did not pass"
    }
  }
  set figures [regexp -all -inline {\n  "power_mw": ([-+0-9.eE]+),} $report]
  if {[llength $figures] != 2} {
    error "ir: no power figure in $run/report.json"
  }
  dict set partition_watts $partition [expr {[lindex $figures 1] / 1000.0}]
  foreach net_name $nets {
    set current_file [open $run/ir/$net_name.current.csv]
    gets $current_file header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
      error "ir: $run/ir/$net_name.current.csv is not a current file"
    }
    set amps [dict create]
    while {[gets $current_file line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
        error "ir: unparsed line in $run/ir/$net_name.current.csv: $line"
      }
      lassign $fields layer_0 x_0 y_0 layer_1 x_1 y_1 value
      if {"$layer_0 $layer_1" eq "M4 M5"} {
        dict incr amps "$x_1 $y_1" 0
        dict set amps "$x_1 $y_1" [expr {[dict get $amps "$x_1 $y_1"] + abs($value)}]
      } elseif {"$layer_0 $layer_1" eq "M5 M4"} {
        dict incr amps "$x_0 $y_0" 0
        dict set amps "$x_0 $y_0" [expr {[dict get $amps "$x_0 $y_0"] + abs($value)}]
      }
    }
    close $current_file
    dict set node_amps $partition $net_name $amps
  }
}

# Partition pins become wire
# Each partition's supply pins go into the top's net as plain M5 stripes,
# and the partition itself leaves the net, so that no terminal ties its
# pins together.
set partition_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "ir: [$inst getName] is not R0"
  }
  lappend partition_insts $inst
  lassign [$inst getLocation] origin_x origin_y
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set pin_count 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M5"} {
          error "ir: [$inst getName] has a $net_name pin on [$layer getName]"
        }
        odb::dbSBox_create $wire $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] STRIPE
        incr pin_count
      }
    }
    if {$pin_count == 0} {
      error "ir: [$inst getName] has no $net_name pins"
    }
    [$inst findITerm $net_name] disconnect
  }
}
if {[llength $partition_insts] != 5} {
  error "ir: [llength $partition_insts] partitions in the top, 5 expected"
}

# Partition loads
# A node that lies on no pin of its net is an error (a load at a pin's end
# is moved up to half its size to fit on the pin), and so is a partition whose loads on a net add up to more than 0.5%
# away from its run's power before they are scaled to it.
set load_half [expr {round($load_size * $dbu / 2)}]
set partition_total 0.0
set load_count 0
set load_owner [dict create]
foreach inst $partition_insts {
  set master [$inst getMaster]
  set partition [$master getName]
  set watts [dict get $partition_watts $partition]
  lassign [$inst getLocation] origin_x origin_y
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set load_master [$db findMaster ir_load_$net_name]
    set pins {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set amps [dict get $node_amps $partition $net_name]
    set landed 0.0
    set nodes {}
    dict for {place value} $amps {
      lassign $place x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set on_pin 0
      foreach pin $pins {
        lassign $pin x_min y_min x_max y_max
        if {$x - $load_half >= $x_min && $x + $load_half <= $x_max && $y >= $y_min && $y <= $y_max} {
          set y [tcl::mathfunc::min [tcl::mathfunc::max $y [expr {$y_min + $load_half}]] [expr {$y_max - $load_half}]]
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        error "ir: a $net_name node of $partition at $place lies on no $net_name pin"
      }
      set landed [expr {$landed + $value}]
      lappend nodes [list $x $y $value]
    }
    set landed_watts [expr {$landed * $supply_volts}]
    if {$landed_watts <= 0} {
      error "ir: [$inst getName] gets no $net_name load"
    }
    if {abs($landed_watts / $watts - 1.0) > 0.005} {
      error [format "ir: the %s loads of %s add up to %.3f mW, its run gives %.3f mW" \
        $net_name [$inst getName] [expr {1000 * $landed_watts}] [expr {1000 * $watts}]]
    }
    set index 0
    foreach node $nodes {
      lassign $node x y value
      set name "ir_load_[$inst getName]_${net_name}_$index"
      set load [odb::dbInst_create $block $load_master $name]
      $load setLocation [expr {$x + $origin_x - $load_half}] [expr {$y + $origin_y - $load_half}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst $name -power [expr {$watts * $value / $landed}]
      dict set load_owner $name [$inst getName]
      incr index
    }
    if {$net_name eq "VDD"} {
      set partition_total [expr {$partition_total + $watts}]
      incr load_count $index
    }
  }
}

# Cell power from the workload
set power [dict create]
set power_file [open $::env(IR_POWER)]
gets $power_file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  error "ir: $::env(IR_POWER) is not a table of instance power"
}
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power [string map {\\ {}} $name] $total
}
close $power_file

# A cell that the workload table lacks (a newer layout's buffer) takes the
# mean power of its master in the table.
set master_sum [dict create]
set master_count [dict create]
set top_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $partitions || [string match ir_load_* $master]} {
    continue
  }
  lappend top_cells $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    dict incr master_count $master
    if {![dict exists $master_sum $master]} {
      dict set master_sum $master 0.0
    }
    dict set master_sum $master [expr {[dict get $master_sum $master] + [dict get $power $name]}]
  }
}
set matched 0
set estimated 0
set cell_watts 0.0
foreach inst $top_cells {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr estimated
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set cell_watts [expr {$cell_watts + $watts}]
}
set total_amps [expr {($cell_watts + $partition_total) / $supply_volts}]

# Index of the source that covers an M7 node, or -1
proc source_at {layer x y} {
  set bucket [expr {int($x)}]
  if {$layer ne "M7" || ![dict exists $::buckets $bucket]} {
    return -1
  }
  foreach index [dict get $::buckets $bucket] {
    lassign [lindex $::boxes $index] left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $index
    }
  }
  return -1
}

# Feed points
# The M7 straps stay as wires, and the chip's crossings become the only
# pins of each net.
set feed_file [open $::env(IR_FEED)]
set feed_text [read $feed_file]
close $feed_file
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells          %.2f mW (%d from the workload, %d at their master's mean)" [expr {1000 * $cell_watts}] $matched $estimated]
puts $summary [format "partitions     %.2f mW at %d nodes of their VDD pins" [expr {1000 * $partition_total}] $load_count]
set failed {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {![regexp "power\\.sources\\.$net_name = \\\[(.*?)\\\]\\s*\n" $feed_text -> body]} {
    error "ir: $::env(IR_FEED) has no sources for $net_name"
  }
  set sources [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $sources] == 0} {
    error "ir: no M7 sources for $net_name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  # Each source is the via stack under a chip M8 strap of 1.28 um, across
  # the whole width of the M7 strap. The solver feeds only the nodes that a
  # source covers, and M7 nodes lie up to 0.64 um apart.
  set half [expr {round(0.64 * $dbu)}]
  set boxes {}
  set buckets [dict create]
  foreach {match x y} $sources {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landed 0
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        odb::dbBox_create $bpin [$tech findLayer M7] $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]
        set box [list [expr {double($x_min) / $dbu}] [expr {double($y - $half) / $dbu}] \
          [expr {double($x_max) / $dbu}] [expr {double($y + $half) / $dbu}]]
        for {set bucket [expr {int([lindex $box 0])}]} {$bucket <= int([lindex $box 2])} {incr bucket} {
          dict lappend buckets $bucket [llength $boxes]
        }
        lappend boxes $box
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "ir: source at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is on no $net_name M7 strap"
    }
  }
  $bpin setPlacementStatus FIRM

  # Solve
  if {$net_name eq "VDD"} {
    set_pdnsim_net_voltage -net $net_name -voltage $supply_volts
  } else {
    set_pdnsim_net_voltage -net $net_name -voltage 0
  }
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv

  # Worst partition node and worst top cell
  set voltage_file [open $out_dir/$net_name.voltage.csv]
  gets $voltage_file
  set worst [dict create pins {-1.0 ""} cells {-1.0 ""}]
  set reached [dict create]
  while {[gets $voltage_file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "ir: unparsed line in $out_dir/$net_name.voltage.csv: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {[dict exists $load_owner $name]} {
      set kind pins
      set where "[dict get $load_owner $name] pin node at ($x, $y)"
      dict incr reached [dict get $load_owner $name]
    } else {
      set kind cells
      set where "$name at ($x, $y)"
    }
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $where]
    }
  }
  close $voltage_file
  foreach inst $partition_insts {
    if {![dict exists $reached [$inst getName]]} {
      error "ir: the solution of $net_name has no node of [$inst getName]"
    }
  }
  foreach kind {pins cells} label {"partition pins" "top cells"} {
    lassign [dict get $worst $kind] drop where
    if {$where eq ""} {
      error "ir: the solution of $net_name has no $label"
    }
    puts $summary [format "%-4s %-15s %.3f %% (at most %s), %.1f mV, %s" $net_name $label \
      [expr {100.0 * $drop / $supply_volts}] $limit_pct [expr {1000 * $drop}] $where]
    if {100.0 * $drop / $supply_volts > $limit_pct} {
      lappend failed "$net_name $label"
    }
  }

  # Current of each crossing: every segment with one end on M7 inside a
  # source and the other end outside it carries that source's current
  set crossing_amps [lrepeat [llength $boxes] 0.0]
  set current_file [open $out_dir/$net_name.current.csv]
  gets $current_file
  while {[gets $current_file line] >= 0} {
    lassign [split $line ,] layer_0 x_0 y_0 layer_1 x_1 y_1 amps
    set inside_0 [source_at $layer_0 $x_0 $y_0]
    set inside_1 [source_at $layer_1 $x_1 $y_1]
    if {$inside_0 != $inside_1} {
      foreach index [list $inside_0 $inside_1] {
        if {$index >= 0} {
          lset crossing_amps $index [expr {[lindex $crossing_amps $index] + $amps}]
        }
      }
    }
  }
  close $current_file
  set crossings [open $out_dir/$net_name.crossings.csv w]
  puts $crossings "x_um,y_um,current_ma"
  foreach box $boxes amps $crossing_amps {
    lassign $box left bottom right top
    puts $crossings [format "%.3f,%.3f,%.3f" [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] [expr {1000 * $amps}]]
  }
  close $crossings
  set fed [tcl::mathop::+ {*}$crossing_amps]
  set largest [lindex [lsort -real -decreasing -indices $crossing_amps] 0]
  lassign [lindex $boxes $largest] left bottom right top
  puts $summary [format "%-4s crossings       %d, %.1f mA in all, %.2f mA mean, %.2f mA at most at (%.3f, %.3f)" $net_name \
    [llength $boxes] [expr {1000 * $fed}] [expr {1000 * $fed / [llength $boxes]}] \
    [expr {1000 * [lindex $crossing_amps $largest]}] [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]

  # The crossings must deliver the whole load, or the solver left some out
  if {abs($fed / $total_amps - 1.0) > 0.005} {
    error [format "ir: the %s crossings deliver %.1f mA, the loads draw %.1f mA" $net_name [expr {1000 * $fed}] [expr {1000 * $total_amps}]]
  }
}
close $summary
puts [read [open $out_dir/summary.txt]]
if {$failed ne ""} {
  error "ir: drop over $limit_pct % on [join $failed {, }]"
}
puts "ir: pass"
