# SLVT share and cell counts of each level's netlist

source [file join [file dirname [info script]] netlist.tcl]

set limit [lindex $argv 0]
set pairs [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
  puts stderr "usage: tclsh slvt_share.tcl LIMIT_PERCENT LEVEL NETLIST \[LEVEL NETLIST...\]"
  exit 2
}

set failed 0
puts [format "%-10s %8s %8s %8s %8s %7s %8s  %s" level cells RVT LVT SLVT SLVT% macros result]
foreach {level path} $pairs {
  if {[catch {read_netlist $path} modules]} {
    puts [format "%-10s FAIL %s" $level $modules]
    set failed 1
    continue
  }
  if {![dict exists $modules $level]} {
    puts [format "%-10s FAIL no module %s in %s" $level $level $path]
    set failed 1
    continue
  }

  # Only the level's own cells count: partitions are levels of their own, and
  # tap, fill and decap cells carry no logic.
  set counts [dict create R 0 L 0 SL 0]
  set macros 0
  foreach instance [dict get $modules $level instances] {
    set master [lindex $instance 0]
    set flavour [cell_flavour $master]
    if {$flavour ne ""} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts $flavour
      }
    } elseif {![dict exists $modules $master]} {
      incr macros
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    puts [format "%-10s FAIL no standard cells in %s" $level $path]
    set failed 1
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set result [expr {$share > $limit ? "FAIL" : "pass"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts [format "%-10s %8d %8d %8d %8d %6.1f%% %8d  %s (%s)" $level $cells [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] $share $macros $result $path]
}
puts "limit: SLVT at most $limit% of the cells of each level"
exit $failed
