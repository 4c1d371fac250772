# Slack of the reserve endpoints as sign-off sees it, without the reserve constraints

source flow/common/setup.tcl

set stage $::env(STAGE)
set ::env(RESERVE_SDC) ""
read_stage $stage
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  extract_wires $build_dir/reports/$stage.reserve.spef
}

set prefix $build_dir/reports/$stage
set paths [find_timing_paths -path_delay max -through [get_nets $reserve_nets] -group_path_count 1]
if {[llength $paths] == 0} {
  error "reserve: no path through $reserve_nets"
}
set slack [get_property [lindex $paths 0] slack]
set file [open $prefix.reserve.summary w]
puts $file [format "reserve_ps   %s" $slack]
puts $file [format "target_ps    %s" $reserve_ps]
close $file
puts [format "%s reserve %.1f ps through %s, target %s ps" $stage $slack $reserve_nets $reserve_ps]
report_checks -path_delay max -through [get_nets $reserve_nets] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.reserve.rpt
