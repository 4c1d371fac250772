#!/usr/bin/env tclsh
# Table of the workload seeds from the idle-slot bench's logs: tclsh tb/idle_table.tcl LOG...

set floor 1969
set spread_limit 0.005
set causes {burst ready_credit retry_room on_way arbitration lane_credit empty}

if {[llength $argv] == 0} {
    puts stderr "usage: idle_table.tcl LOG..."
    exit 1
}

set failures {}
set figures {}
puts [format "%-28s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" log lines busy% retried \
          burst ready share onway arbit credit empty]

foreach log $argv {
    if {[catch {open $log} channel]} {
        lappend failures "$log: cannot be read"
        continue
    }
    set figure ""
    set passed 0
    set banks 0
    foreach key [concat window new response retry $causes] {
        set total($key) 0
    }
    while {[gets $channel line] >= 0} {
        if {[regexp {^FIGURE lines_per_kcycle (\d+)$} $line -> value]} {
            set figure $value
        } elseif {[regexp {^BENCH PASS} $line]} {
            set passed 1
        } elseif {[string match "IDLE bank *" $line]} {
            set fields [lrange $line 3 end]
            if {[llength $fields] != 2 * (4 + [llength $causes])} {
                lappend failures "$log: unparsed line: $line"
                continue
            }
            foreach {key value} $fields {
                if {![info exists total($key)] || ![string is integer -strict $value]} {
                    lappend failures "$log: unparsed line: $line"
                    break
                }
                incr total($key) $value
            }
            incr banks
        }
    }
    close $channel

    if {!$passed} {
        lappend failures "$log: the run did not pass"
    }
    if {$figure eq "" || $banks != 4 || $total(window) == 0} {
        lappend failures "$log: no figure or not four banks counted"
        continue
    }
    lappend figures $figure
    if {$figure < $floor} {
        lappend failures "$log: $figure lines per kcycle, under $floor"
    }

    # Busy share and idle slots per thousand bank cycles
    set per [expr {1000.0 / $total(window)}]
    set busy [expr {100.0 * ($total(new) + $total(response) + $total(retry)) / $total(window)}]
    set row [format "%-28s %6d %7.2f %7.2f" [file tail $log] $figure $busy [expr {$total(retry) * $per}]]
    foreach key $causes {
        append row [format " %7.2f" [expr {$total($key) * $per}]]
    }
    puts $row
}

if {[llength $figures] > 0} {
    set lowest [tcl::mathfunc::min {*}$figures]
    set highest [tcl::mathfunc::max {*}$figures]
    set mean [expr {double([tcl::mathop::+ {*}$figures]) / [llength $figures]}]
    puts [format "seeds %d, lowest %d, mean %.1f, highest %d, spread %.2f%%" [llength $figures] $lowest $mean \
              $highest [expr {100.0 * ($highest - $lowest) / $mean}]]
    if {$highest - $lowest > $spread_limit * $mean} {
        lappend failures "the seeds spread over more than [expr {100 * $spread_limit}]% of their mean"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
