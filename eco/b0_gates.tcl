#!/usr/bin/env tclsh
# Spare gates that each B0 change takes at one level
# usage: b0_gates.tcl LEVEL A0.v B0.v LIMIT CHANGE...
#
# A change owns the spares wired to nets of its own prefix: prefetch the
# u_lookup.b0_ nets, flag the b0_flag_ nets.

lassign $argv level a0_path b0_path limit
set changes [lrange $argv 4 end]
set prefixes {prefetch u_lookup.b0_ flag b0_flag_}

# Instance -> {cell pins}, with pins as a dict of pin and net
proc read_instances {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set instances [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]\S*)\s*\((.*)\)$} $statement -> cell name body]} {
      continue
    }
    if {$cell in {module input output inout wire assign}} {
      continue
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $net]
    }
    dict set instances [string trimleft $name \\] [list $cell $pins]
  }
  return $instances
}

set before [read_instances $a0_path]
set after [read_instances $b0_path]
set status 0

# Same cells, each of the same kind
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    puts "FAIL $level: $name removed"
    set status 1
  } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
    puts "FAIL $level: $name changed from [lindex [dict get $before $name] 0] to [lindex [dict get $after $name] 0]"
    set status 1
  }
}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    puts "FAIL $level: $name added"
    set status 1
  }
}

# Rewired spares, by the change whose nets they carry
foreach change $changes {
  set used($change) [dict create]
}
set rewired_other 0
dict for {name entry} $after {
  lassign $entry cell pins
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] eq $pins} {
    continue
  }
  if {![string match spare_* $name]} {
    incr rewired_other
    continue
  }
  set owner ""
  foreach net [dict values $pins] {
    set net [string trimleft $net \\]
    foreach {change prefix} $prefixes {
      if {[string match $prefix* $net]} {
        set owner $change
      }
    }
  }
  if {$owner eq "" || $owner ni $changes} {
    puts "FAIL $level: spare $name rewired outside the changes $changes"
    set status 1
    continue
  }
  regexp {^([A-Z0-9a-z]+?)_ASAP7} $cell -> kind
  dict incr used($owner) $kind
}

foreach change $changes {
  set total 0
  set kinds {}
  foreach kind [lsort [dict keys $used($change)]] {
    set count [dict get $used($change) $kind]
    incr total $count
    lappend kinds "$kind $count"
  }
  if {$total == 0} {
    puts "FAIL $level $change: no spare gates"
    set status 1
  } elseif {$total > $limit} {
    puts "FAIL $level $change: $total spare gates, limit $limit ([join $kinds {, }])"
    set status 1
  } else {
    puts "$level $change: $total spare gates, limit $limit ([join $kinds {, }])"
  }
}
puts "$level: $rewired_other other cells rewired"
exit $status
