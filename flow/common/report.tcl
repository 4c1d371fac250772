# Stage reports: area, utilization and slow-corner timing

proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr cell_count
    }
  }
  set core [[$block getCoreArea] area]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [expr {double($core) / $dbu / $dbu}]
  return [dict create cell_count $cell_count cell_area $cells tap_area $taps macro_area $macros \
    core_area $core utilization [expr {100.0 * ($cells + $taps + $macros) / $core}]]
}

proc report_stage {stage} {
  set prefix $::build_dir/reports/$stage
  set figures [area_figures]
  dict set figures wns_ps [sta::worst_slack -max]
  dict set figures tns_ps [sta::total_negative_slack -max]
  dict set figures hold_wns_ps [sta::worst_slack -min]

  set file [open $prefix.summary w]
  dict for {key value} $figures {
    puts $file [format "%-12s %s" $key $value]
    puts [format "%s %-12s %s" $stage $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 > $prefix.timing.rpt
  report_checks -path_delay max -format end -group_path_count 200 >> $prefix.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}
