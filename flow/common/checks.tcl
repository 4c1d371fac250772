# Faults that stop a stage

# Every endpoint is timed
proc check_constraints {} {
  set report $::build_dir/reports/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -nocase {unconstrained endpoint} $text]} {
    error "constraints: unconstrained endpoints, see $report"
  }
}

# Every supply pin is on its net, and each net forms one grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins are not connected"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net
  }
}

# Macros are fixed inside the core, on the grid and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare $name [$other getName]] >= 0} {
        continue
      }
      set other_box [$other getBBox]
      set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$width > 0 && $height > 0} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {$faults ne ""} {
    error "macro: [llength $faults] faults"
  }
}
