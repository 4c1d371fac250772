# Slew repair on a routed database

# Sign-off extracts with the kit's via resistances, which the router's own
# extraction leaves out, and judges scan_en too, which the func constraints
# hold at 0. So the level is extracted with those resistances and scan_en
# free, and the nets over the target are returned.
proc slew_violations {spef target report_path} {
  extract_wires $spef
  unset_case_analysis [get_ports scan_en]
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $report_path

  set report [open $report_path]
  set lines [split [read $report] \n]
  close $report

  set block [ord::get_db_block]
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "slew: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  puts "slew: [llength $nets] nets over $target ps"
  return $nets
}

# A strong buffer right after each net's driver, inside an incremental
# global route
proc buffer_after_drivers {nets buffer {prefix slew_fix}} {
  set index 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "slew: net [$net getName] has no driver inside the level"
    }
    set box [[$driver getInst] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    puts "slew: [$net getName] buffered after [[$driver getInst] getName]"
    incr index
  }
}
