# B0 sticky flag on the routed bank. A response lookup that leaves L2 without
# a matching valid entry sets a spare flop, which drives spare_out[0] in
# place of its tie. Sourced after the prefetch edits, between the incremental
# global routes. The gates and the flop come from the one spare cluster next
# to the L2 response flops.

set block [ord::get_db_block]
set touched {}

proc flag_net {name} {
  set net [odb::dbNet_create $::block b0_flag_$name]
  lappend ::touched $net
  return $net
}

# The one flop whose name matches
proc flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "b0: flop $pattern found [llength $found] times"
  }
  return [lindex $found 0]
}

# The scan flops have an inverted output only
proc inverted_output {inst} {
  set net [[$inst findITerm QN] getNet]
  lappend ::touched $net
  return $net
}

proc connect {inst pins} {
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::touched $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts "b0: [$inst getName] [lmap net [dict values $pins] {$net getName}]"
}

# Inputs
set resp_flop [flop {u_lookup.l2_resp$*}]
set not_resp [inverted_output $resp_flop]
set not_hit [inverted_output [flop {u_lookup.l2_resp_hit$*}]]
set in_reset [inverted_output [flop {rst_q$*}]]

# The cluster nearest to the response flop that still has the cells free.
# A spare is free while its first input is on its cluster's tie.
proc free_cells {group} {
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^${group}_\[0-9\]+_(.*)\$" [$inst getName] -> kind]} {
      continue
    }
    foreach pin {A A1 D} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        break
      }
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      dict lappend free $kind $inst
    }
  }
  return $free
}

set anchor [$resp_flop getBBox]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_[0-9]+_SDFHx1$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin])}]
  if {$best ne "" && $distance >= $best_distance} {
    continue
  }
  set free [free_cells $group]
  set enough 1
  foreach {kind count} {NAND2x1 1 AOI22x1 1 INVx1 2 SDFHx1 1} {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
      set enough 0
    }
  }
  if {$enough} {
    set best $group
    set best_distance $distance
    set cells $free
  }
}
if {$best eq ""} {
  error "b0: no cluster with the flag's cells free"
}
puts [format "b0: cluster %s, %.1f um from %s" $best [microns $best_distance] [$resp_flop getName]]
lassign [dict get $cells INVx1] inverter output_inverter

# Flag flop: set by a dropped response, cleared by the bank's reset
set resp [flag_net resp]
set kept [flag_net kept]
set next [flag_net next]
set flag [flag_net flag]
set flag_flop [lindex [dict get $cells SDFHx1] 0]
set not_flag [inverted_output $flag_flop]
connect $inverter [list A $not_resp Y $resp]
connect [lindex [dict get $cells NAND2x1] 0] [list A $resp B $not_hit Y $kept]
connect [lindex [dict get $cells AOI22x1] 0] [list A1 $not_flag A2 $kept B1 $in_reset B2 $in_reset Y $next]
connect $flag_flop [list D $next]

# The output buffer of spare_out[0] leaves the tie for the flag
set pin_net [[$block findBTerm {spare_out[0]}] getNet]
foreach iterm [$pin_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [$iterm getInst]
  }
}
connect $output_inverter [list A $not_flag Y $flag]
connect $output_buffer [list A $flag]

# Touched nets lose their wires and are routed again
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
