# The reference register of the top's port budgets in a flat session.
#
# The specification counts the top's port budgets from the mean clock
# arrival over the top's own registers, which is what the top's sign-off
# sees, since it reads the partitions through their timing views. In a flat
# session the constraints' rule would also count the partitions' registers,
# so this script gives the flat session the same rule over the top's
# registers alone: each rising-edge register of the clock outside the
# partition instances, less macros and clock gates, taken midway between its
# early and late arrival; the register nearest the mean is the reference.
#
# top_reference_sdc SDC COPY rewrites the constraints to use it.

proc top_reference {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $::top_reference_skip [lindex [split $name /] 0]] && [string first / $name] >= 0} {
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "top_reference: no arrival of $clock at $name"
    }
    lappend found [list $name [expr {($early + $late) / 2.0}] $pin]
  }
  if {[llength $found] == 0} {
    error "top_reference: no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $found { lindex $item 1 }]] / [llength $found]}]
  set best [lindex [lsort -real -index 0 [lmap item [lsort -index 0 $found] {
    list [expr {abs([lindex $item 1] - $mean)}] {*}$item
  }]] 0]
  puts [format "top_reference %s: %d top registers, mean %.1f ps, reference %s" $clock [llength $found] $mean [lindex $best 1]]
  return [list -clock $clock -reference_pin [lindex $best 3]]
}

proc top_reference_sdc {sdc copy} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_reference \1]} text] == 0} {
    error "top_reference_sdc: no at_mean_arrival in $sdc"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
}
