# Scan chains of a placed netlist, traced from scan_in to scan_out

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv top table_path plusargs_path
set netlists [lrange $argv 3 end]
if {$top eq "" || $plusargs_path eq "" || [llength $netlists] == 0} {
  puts stderr "usage: tclsh scan_chains.tcl TOP TABLE PLUSARGS NETLIST..."
  exit 2
}

set modules {}
foreach path $netlists {
  if {[catch {read_netlist $path} found]} {
    puts stderr "scan: $found"
    exit 1
  }
  set modules [dict merge $modules $found]
}
if {![dict exists $modules $top]} {
  puts stderr "scan: no module $top in $netlists"
  exit 1
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "scan: $text"
}

proc is_scan_flop {master} {
  return [regexp {^SDF} $master]
}

proc resolve {aliases net} {
  for {set depth 0} {$depth < 64 && [dict exists $aliases $net]} {incr depth} {
    set net [dict get $aliases $net]
  }
  return $net
}

# Loads of every net, as instance index and pin bit
proc net_loads {modules module} {
  set data [dict get $modules $module]
  set aliases [dict get $data aliases]
  set loads {}
  set index 0
  foreach instance [dict get $data instances] {
    lassign $instance master name pins
    set child [dict exists $modules $master]
    dict for {pin bits} $pins {
      if {$child} {
        set names [port_bits [dict get $modules $master] $pin]
      } elseif {[llength $bits] == 1} {
        set names [list $pin]
      } else {
        set names {}
        for {set bit [expr {[llength $bits] - 1}]} {$bit >= 0} {incr bit -1} {
          lappend names "$pin\[$bit\]"
        }
      }
      foreach bit $bits bit_name $names {
        dict lappend loads [resolve $aliases $bit] [list $index $bit_name]
      }
    }
    incr index
  }
  return $loads
}

# The next chain element behind a net, through buffers and inverters: a scan
# flop's SI, a partition's scan_in bit or one of the module's scan_out bits.
proc next_element {modules module loads outputs net} {
  set data [dict get $modules $module]
  set aliases [dict get $data aliases]
  set instances [dict get $data instances]
  set found {}
  set queue [list [list $net 0]]
  set visited [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current parity
    if {[dict exists $outputs $current]} {
      lappend found [list port [dict get $outputs $current] $parity]
    }
    if {![dict exists $loads $current]} {
      continue
    }
    foreach load [dict get $loads $current] {
      lassign $load index pin
      lassign [lindex $instances $index] master name pins
      if {[dict exists $modules $master]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
          lappend found [list child $index $chain $parity]
        }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $index $parity]
        }
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master -> kind]} {
        set next [resolve $aliases [lindex [dict get $pins Y] 0]]
        if {![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue [list $next [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  return $found
}

# Chains of a module: a dict of chain index -> length, inversions, first and last element
set chain_cache {}
proc module_chains {modules module} {
  global chain_cache
  if {[dict exists $chain_cache $module]} {
    return [dict get $chain_cache $module]
  }
  set data [dict get $modules $module]
  set aliases [dict get $data aliases]
  set instances [dict get $data instances]
  set loads [net_loads $modules $module]

  set outputs {}
  if {![dict exists $data widths scan_out] || ![dict exists $data widths scan_in]} {
    problem "$module: no scan_in or scan_out bus"
    dict set chain_cache $module {}
    return {}
  }
  foreach bit [port_bits $data scan_out] {
    regexp {\[([0-9]+)\]$} $bit -> chain
    dict set outputs [resolve $aliases $bit] $chain
  }

  set on_chain {}
  set chains {}
  foreach bit [lreverse [port_bits $data scan_in]] {
    regexp {\[([0-9]+)\]$} $bit -> chain
    set net [resolve $aliases $bit]
    set length 0
    set inversions 0
    set first ""
    set last ""
    set status broken
    while 1 {
      set found [next_element $modules $module $loads $outputs $net]
      if {[llength $found] == 0} {
        problem "$module: chain $chain ends after $length flops at net $net (after $last)"
        break
      }
      if {[llength $found] > 1} {
        problem "$module: chain $chain forks after $length flops at net $net"
        break
      }
      set element [lindex $found 0]
      set kind [lindex $element 0]
      set parity [lindex $element end]
      incr inversions $parity

      if {$kind eq "port"} {
        set end [lindex $element 1]
        if {$end != $chain} {
          problem "$module: chain $chain leaves on scan_out\[$end\]"
        } else {
          set status complete
        }
        break
      }

      set index [lindex $element 1]
      lassign [lindex $instances $index] master name pins
      if {$kind eq "child"} {
        set child_chain [lindex $element 2]
        set key "$index/$child_chain"
        set segment "$name chain $child_chain"
        set child_chains [module_chains $modules $master]
        if {![dict exists $child_chains $child_chain]} {
          problem "$module: chain $chain enters $segment, which has no such chain"
          break
        }
        set child [dict get $child_chains $child_chain]
        if {[dict get $child status] ne "complete"} {
          problem "$module: chain $chain runs through broken $segment"
          break
        }
        incr length [dict get $child length]
        incr inversions [dict get $child inversions]
        set output [lindex [dict get $pins scan_out] end-$child_chain]
      } else {
        set key $index
        set segment $name
        incr length
        if {[dict exists $pins QN]} {
          incr inversions
          set output [lindex [dict get $pins QN] 0]
        } else {
          set output [lindex [dict get $pins Q] 0]
        }
      }
      if {[dict exists $on_chain $key]} {
        problem "$module: chain $chain loops back to $segment"
        break
      }
      dict set on_chain $key $chain
      if {$first eq ""} {
        set first $segment
      }
      set last $segment
      set net [resolve $aliases $output]
    }
    dict set chains $chain [dict create length $length inversions $inversions first $first last $last status $status]
  }

  # Every scan flop and every partition chain on some chain
  set index 0
  set missing 0
  foreach instance $instances {
    lassign $instance master name
    if {[is_scan_flop $master] && ![dict exists $on_chain $index]} {
      incr missing
      if {$missing <= 5} {
        problem "$module: scan flop $name is on no chain"
      }
    } elseif {[dict exists $modules $master]} {
      dict for {child_chain child} [module_chains $modules $master] {
        if {![dict exists $on_chain "$index/$child_chain"]} {
          problem "$module: $name chain $child_chain is on no chain"
        }
      }
    }
    incr index
  }
  if {$missing > 5} {
    problem "$module: [expr {$missing - 5}] more scan flops on no chain"
  }

  dict set chain_cache $module $chains
  return $chains
}

set chains [module_chains $modules $top]
if {[dict size $chains] == 0} {
  problem "$top: no chains"
}

set table [open $table_path w]
set plusargs [open $plusargs_path w]
puts $table [format "%-6s %-8s %-7s %-9s %s" chain status length inverts "first / last"]
foreach chain [lsort -integer [dict keys $chains]] {
  set data [dict get $chains $chain]
  set inverts [expr {[dict get $data inversions] % 2}]
  puts $table [format "%-6s %-8s %-7s %-9s %s / %s" $chain [dict get $data status] [dict get $data length] \
    $inverts [dict get $data first] [dict get $data last]]
  set length [expr {[dict get $data status] eq "complete" ? [dict get $data length] : -1}]
  puts $plusargs "+length_$chain=$length +invert_$chain=$inverts"
}
close $table
close $plusargs

if {[llength $problems] > 0} {
  puts "scan: $top FAIL, [llength $problems] problems"
  exit 1
}
puts "scan: $top [dict size $chains] chains traced, see $table_path"
