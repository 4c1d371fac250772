# Static IR drop of the top with each partition's current spread over its supply pins

# The sign-off analysis hangs a hardened partition's whole current on one
# row through its centre. Here each partition draws its power evenly along
# its M5 supply pins instead. Everything else is as in sign-off: the
# workload's power of every cell, the partitions' power from their own
# runs, the kit's resistances and the chip's feed points.

package require json

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(IR_OUT)
set limit_pct $::env(IR_LIMIT_PCT)
set supply_volts 0.7
file mkdir $out_dir

# Layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set partitions {lst_bank lst_port}
foreach partition $partitions {
  read_lef $::env(FLOW_BUILD)/$partition/views/$partition.lef
}
if {$::env(IR_STAGE) eq "solve"} {
  read_lef $out_dir/loads.lef
}
read_def $::env(IR_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Partition loads
# Each partition gets one load a net every 2.7 um of its height, a short
# piece of every M5 supply pin, so that its current runs along its pins as
# the partition's own rows draw it. The solver's timer knows only cells read
# from LEF, so a first run writes the loads as LEF macros with die-sized
# outlines, and the second places each at the die origin.
set die [$block getDieArea]
set load_pitch [expr {round(2.7 * $dbu)}]
set load_height [expr {round(0.27 * $dbu)}]
if {$::env(IR_STAGE) eq "loads"} {
  set lef [open $out_dir/loads.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $partitions} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "ir: [$inst getName] is not R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set strips {}
      foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend strips [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
              [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
          }
        }
      }
      if {$strips eq ""} {
        error "ir: [$inst getName] has no $net_name pins on M5"
      }
      set strip_bottom [tcl::mathfunc::max {*}[lmap strip $strips {lindex $strip 1}]]
      set strip_top [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 3}]]
      set rows {}
      for {set y [expr {$strip_bottom + $load_pitch / 2}]} {$y < $strip_top} {set y [expr {$y + $load_pitch}]} {
        lappend rows [list [expr {$y - $load_height / 2}] [expr {$y + $load_height / 2}]]
      }
      set row_index 0
      foreach row $rows {
        lassign $row bottom top
        set pieces {}
        foreach strip $strips {
          lassign $strip x_min y_min x_max y_max
          if {$y_min <= $bottom && $y_max >= $top} {
            lappend pieces [format "RECT %.4f %.4f %.4f %.4f ;" [expr {double($x_min) / $dbu}] \
              [expr {double($bottom) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($top) / $dbu}]]
          }
        }
        if {$pieces eq ""} {
          continue
        }
        set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        puts $lef "MACRO load_[$inst getName]_${net_name}_$row_index\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
        puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
        puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
        foreach piece $pieces {
          puts $lef "        $piece"
        }
        puts $lef "    END\n  END $net_name\nEND load_[$inst getName]_${net_name}_$row_index\n"
        incr row_index
      }
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  puts "ir: loads written to $out_dir/loads.lef"
  exit
}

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

# No Liberty is read, because the solver would then price the cells that it
# knows by the timer's default activity instead of the workload's power.
set scene [sta::cmd_scene]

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

# Partition power from each partition's own sign-off run
set partition_watts [dict create]
foreach partition $partitions {
  set report_file [open $::env(FLOW_BUILD)/signoff/$partition/report.json]
  set report [json::json2dict [read $report_file]]
  close $report_file
  if {[dict get $report verdict] ne "PASS"} {
    error "ir: the sign-off run of $partition did not pass"
  }
  dict set partition_watts $partition [expr {[dict get $report checks power figures power_mw value] / 1000.0}]
}

# A cell that the workload table lacks (a newer layout's buffer) takes the
# mean power of its master in the table.
set master_sum [dict create]
set master_count [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set master [[$inst getMaster] getName]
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
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {$master in $partitions} {
    set watts 0.0
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr estimated
  }
  psm::set_inst_power $inst $scene $watts
  set cell_watts [expr {$cell_watts + $watts}]
}

# Each partition's power is shared out equally over its loads of a net
set loads {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^load_(.+)_(VDD|VSS)_\d+$} [$master getName] -> owner net_name]} {
      lappend loads [list $master $owner $net_name]
      dict incr load_rows "$owner $net_name"
    }
  }
}
if {$loads eq ""} {
  error "ir: no loads in $out_dir/loads.lef"
}
set partition_total 0.0
foreach load $loads {
  lassign $load master owner net_name
  set owner_inst [$block findInst $owner]
  set watts [dict get $partition_watts [[$owner_inst getMaster] getName]]
  set share [expr {$watts / [dict get $load_rows "$owner $net_name"]}]
  set inst [odb::dbInst_create $block $master [$master getName]]
  $inst setLocation 0 0
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect [$block findNet $net_name]
  psm::set_inst_power $inst $scene $share
  if {$net_name eq "VDD"} {
    set partition_total [expr {$partition_total + $share}]
  }
}
set load_count [expr {[llength $loads] / 2}]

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
puts $summary [format "partitions     %.2f mW in %d loads a net" [expr {1000 * $partition_total}] $load_count]
set failed {}
foreach net_name {VDD VSS} {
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

  # Worst node among cells and loads
  set voltage_file [open $out_dir/$net_name.voltage.csv]
  gets $voltage_file
  set worst_drop -1.0
  set worst ""
  while {[gets $voltage_file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst "$name at ($x, $y)"
    }
  }
  close $voltage_file
  if {$worst eq ""} {
    error "ir: $out_dir/$net_name.voltage.csv is empty"
  }
  set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
  puts $summary [format "%-4s drop      %.3f %% (at most %s), %.1f mV at %s, %d sources" $net_name $drop_pct $limit_pct [expr {1000 * $worst_drop}] $worst [expr {[llength $sources] / 3}]]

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
  set largest [lindex [lsort -real -decreasing -indices $crossing_amps] 0]
  lassign [lindex $boxes $largest] left bottom right top
  puts $summary [format "%-4s crossings %d, %.1f mA in all, %.2f mA mean, %.2f mA at most at (%.3f, %.3f)" $net_name \
    [llength $boxes] [expr {1000 * [tcl::mathop::+ {*}$crossing_amps]}] [expr {1000 * [tcl::mathop::+ {*}$crossing_amps] / [llength $boxes]}] \
    [expr {1000 * [lindex $crossing_amps $largest]}] [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  if {$drop_pct > $limit_pct} {
    lappend failed $net_name
  }
}
close $summary
puts [read [open $out_dir/summary.txt]]
if {$failed ne ""} {
  error "ir: drop over $limit_pct % on $failed"
}
puts "ir: pass"
