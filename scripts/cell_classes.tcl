# Placed cells of a level by the step that put them there
# (LEVEL, DB, NETLIST and REPORT set, CLASS_LIST for a list by instance;
# a cell of no class exits 1)

source [file join [file dirname [info script]] netlist.tcl]

set level $::env(LEVEL)
set db_path $::env(DB)
set netlist_path $::env(NETLIST)
set report_path $::env(REPORT)

# Database, or a DEF on the kit's views
if {[file extension $db_path] eq ".odb"} {
  read_db $db_path
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
  }
  foreach partition {lst_bank lst_port} {
    if {$partition ne $level && [file exists build/$partition/views/$partition.lef]} {
      read_lef build/$partition/views/$partition.lef
    }
  }
  read_def $db_path
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL $level: no cells in $db_path"
  exit 1
}

# Synthesized instance names
set modules [read_netlist $netlist_path]
if {![dict exists $modules $level]} {
  puts "FAIL $level: no module $level in $netlist_path"
  exit 1
}
set synthesized [dict create]
set synthesized_counts [dict create]
foreach instance [dict get $modules $level instances] {
  lassign $instance master name
  dict set synthesized $name $master
}
if {[dict size $synthesized] == 0} {
  puts "FAIL $level: no instances in $netlist_path"
  exit 1
}

# Classes in the order they are tried. The names are those that the flow's
# steps give the cells they insert, and spares.tcl names the spare groups.
set classes {
  macros     "SRAM macros and partitions"
  fill       "filler cells"
  decap      "decap cells"
  taps       "tap and end cells"
  spares     "spare cells and their ties"
  ties       "tie cells"
  clock      "clock tree buffers"
  hold       "hold buffers"
  ports      "port buffers"
  repair     "repair buffers"
  remapped   "logic rebuilt by repair"
  logic      "synthesized logic"
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    return macros
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    return [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
  }
  if {$type eq "CORE_WELLTAP"} {
    return taps
  }
  if {[regexp {^spare_[a-z0-9]+_} $name]} {
    return spares
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return ties
  }
  if {[regexp {^clkbuf_} $name] || [regexp {_clock_buffer$} $name] || [regexp {^clock_trim[0-9]+$} $name]} {
    return clock
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output|scan_en_port_buffer)[0-9]+$} $name]} {
    return ports
  }
  if {[regexp {^(rebuffer|load_slew|max_length|max_cap|max_fanout|max_slew|wire|slew_fix_|slew_fix_second_)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^(remap|clone)[0-9]+$} $name]} {
    return remapped
  }
  if {[dict exists $::synthesized $name]} {
    return logic
  }
  return ""
}

proc value_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

proc area_of {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count and area of each class
set counts [dict create]
set areas [dict create]
set unclassified {}
set listing ""
if {[info exists ::env(CLASS_LIST)] && $::env(CLASS_LIST) ne ""} {
  set listing [open $::env(CLASS_LIST) w]
}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$listing ne ""} {
    puts $listing "[string map {\\ {}} [$inst getName]]\t[expr {$class eq "" ? "none" : $class}]"
  }
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[value_of $areas $class] + [area_of [$inst getMaster]]}]
}

if {$listing ne ""} {
  close $listing
}

# Synthesized cells by the same classes: macros, ties and the rest
foreach {name master} $synthesized {
  if {[dict exists $modules $master] || ![regexp {_ASAP7_75t_} $master]} {
    dict incr synthesized_counts macros
  } elseif {[regexp {^TIE(HI|LO)} $master]} {
    dict incr synthesized_counts ties
  } else {
    dict incr synthesized_counts logic
  }
}

# Table
set lines {}
lappend lines [format "%-30s %12s %10s %14s" "$level class" synthesized placed "area (um2)"]
set placed_total 0
set synthesized_total 0
foreach {class title} $classes {
  set count [value_of $counts $class]
  set from_netlist [value_of $synthesized_counts $class]
  lappend lines [format "%-30s %12d %10d %14.1f" $title $from_netlist $count [value_of $areas $class]]
  if {$class ni {macros fill decap taps}} {
    incr placed_total $count
    incr synthesized_total $from_netlist
  }
}
lappend lines [format "%-30s %12d %10d" "standard cells with logic" $synthesized_total $placed_total]
lappend lines [format "%-30s %12s %10d" unclassified "" [llength $unclassified]]

set report [open $report_path w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $unclassified] > 0} {
  foreach name [lrange $unclassified 0 19] {
    puts "unclassified: $name"
  }
  puts "FAIL $level: [llength $unclassified] cells match no class"
  exit 1
}
puts "$level: $placed_total placed standard cells with logic, $synthesized_total synthesized"
