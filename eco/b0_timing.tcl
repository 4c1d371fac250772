# Slack through the nets that a B0 edit touches, on one database and corner

source flow/common/setup.tcl

set ::clock_tree_built 1
set ::env(RESERVE_SDC) ""
read_timing_views
read_db $::env(TIMING_DB)
read_constraints
extract_wires [file rootname $::env(TIMING_OUT)].spef

set report [open $::env(TIMING_OUT) w]
puts $report [format "%-8s %-10s %-40s %s" corner check through slack_ps]
foreach name $::env(TIMING_NETS) {
  set nets [get_nets -quiet $name]
  foreach {check delay} {setup max hold min} {
    set paths {}
    if {$nets ne ""} {
      set paths [find_timing_paths -path_delay $delay -through $nets -group_path_count 1]
    }
    if {$nets eq ""} {
      set slack absent
    } elseif {[llength $paths] == 0} {
      set slack unconstrained
    } else {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $report [format "%-8s %-10s %-40s %s" $corner $check $name $slack]
  }
}
puts $report [format "%-8s %-10s %-40s %.1f" $corner setup (design) [sta::worst_slack -max]]
puts $report [format "%-8s %-10s %-40s %.1f" $corner hold (design) [sta::worst_slack -min]]
close $report

# Worst path through each net that the database has
set paths [open $::env(TIMING_OUT).paths w]
close $paths
foreach name $::env(TIMING_NETS) {
  set nets [get_nets -quiet $name]
  if {$nets ne ""} {
    report_checks -path_delay max -through $nets -fields {slew cap fanout} -digits 1 >> $::env(TIMING_OUT).paths
  }
}
