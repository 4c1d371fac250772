# B0 no-entry flag at the top. The OR of the four banks' spare_out[0] is
# registered in a clk spare flop near the banks, passed through two ring_clk
# spare flops near the ring node, and ORed into bit 1 of the read data when
# the ring node holds a read of STATUS (index 8'h04). Sourced between the
# incremental global routes. Each gate is the nearest free spare of its kind
# to the logic that it serves.

source flow/common/scan.tcl

set block [ord::get_db_block]
set touched {}

proc flag_net {name} {
  set net [odb::dbNet_create $::block b0_flag_$name]
  lappend ::touched $net
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {first second} {
  return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}

# The one instance whose name starts with a prefix. Names in the database
# keep the netlist's backslashes before brackets, which are dropped here.
proc one_inst {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "b0: $prefix found [llength $found] times"
  }
  return [lindex $found 0]
}

# The scan flops have an inverted output only. A spare flop's output net,
# which is also its scan link, takes a name of the change, so that the
# crossing entries of sign-off can name it whichever cluster serves.
proc inverted_output {inst {name ""}} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "b0: [$inst getName] drives nothing"
  }
  if {$name ne "" && ![$net rename b0_flag_$name]} {
    error "b0: [$net getName] cannot be renamed b0_flag_$name"
  }
  lappend ::touched $net
  return $net
}

# Free spares by kind; flops also by the clock port at the root of their tree
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]+_([A-Za-z0-9]+)$} [$inst getName] -> kind]} {
    if {$kind eq "SDFHx1"} {
      set kind "SDFHx1 [clock_root [$inst findITerm CLK]]"
    }
    lappend spares($kind) $inst
  }
}

# Takes the free spare of a kind nearest to a point, or with the shortest
# longest distance to several points
proc take {kind args} {
  if {![info exists ::spares($kind)] || [llength $::spares($kind)] == 0} {
    error "b0: no spare $kind left"
  }
  set best ""
  foreach inst $::spares($kind) {
    lassign [centre $inst] inst_x inst_y
    set distance 0
    foreach point $args {
      lassign $point x y
      set distance [expr {max($distance, abs($inst_x - $x) + abs($inst_y - $y))}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set ::spares($kind) [lsearch -all -inline -not -exact $::spares($kind) $best]
  puts [format "b0: %s, %.1f um from its logic" [$best getName] [microns $best_distance]]
  return $best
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
}

# The banks' flags, from west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lst_bank"} {
    lappend banks [list [lindex [centre $inst] 0] $inst]
  }
}
if {[llength $banks] != 4} {
  error "b0: [llength $banks] banks found"
}
foreach entry [lsort -integer -index 0 $banks] {
  set iterm [[lindex $entry 1] findITerm {spare_out[0]}]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block b0_flag_[[lindex $entry 1] getName]]
    $iterm connect $net
  }
  lappend touched $net
  lassign [$iterm getAvgXY] found x y
  lappend flags $net
  lappend flag_points [list $x $y]
}

# OR of the four, registered in the core domain. The banks' outputs and the
# NOR2s are too weak for the 90 um between a pair and the middle, so a
# majority gate used as a buffer repeats each half on the way.
set west [midpoint [lindex $flag_points 0] [lindex $flag_points 1]]
set east [midpoint [lindex $flag_points 2] [lindex $flag_points 3]]
set middle [midpoint $west $east]
set none_west [flag_net none_west]
set none_east [flag_net none_east]
set west_repeated [flag_net west_repeated]
set east_repeated [flag_net east_repeated]
set any [flag_net any]
set any_flop [take "SDFHx1 clk" $middle]
set not_any_q [inverted_output $any_flop not_any_q]
set west_nor [take NOR2x1 [lindex $flag_points 0] [lindex $flag_points 1]]
set east_nor [take NOR2x1 [lindex $flag_points 2] [lindex $flag_points 3]]

# A bank's own output buffer reaches about 50 um within the slew limit, so
# a flag that has farther to its NOR2 passes a majority gate at the pin first
foreach bank {0 1 2 3} nor [list $west_nor $west_nor $east_nor $east_nor] {
  lassign [lindex $flag_points $bank] x y
  lassign [centre $nor] nor_x nor_y
  if {abs($nor_x - $x) + abs($nor_y - $y) > 50 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    set repeated [flag_net bank${bank}_repeated]
    connect [take MAJx2 [lindex $flag_points $bank]] [list A [lindex $flags $bank] B [lindex $flags $bank] Y $repeated]
    lset flags $bank $repeated
  }
}
connect $west_nor [list A [lindex $flags 0] B [lindex $flags 1] Y $none_west]
connect $east_nor [list A [lindex $flags 2] B [lindex $flags 3] Y $none_east]
connect [take MAJx2 [midpoint $west $middle]] [list A $none_west B $none_west Y $west_repeated]
connect [take MAJx2 [midpoint $east $middle]] [list A $none_east B $none_east Y $east_repeated]
connect [take NAND2x1 $middle] [list A $west_repeated B $east_repeated Y $any]
connect $any_flop [list D $any]

# Two ring_clk flops next to the ring node. The wire from the core flop to
# the first of them runs some 300 um along the north channel, and the
# crossing is held to 1 ns, which x1 inverters miss at the slow corner. So an
# inverter next to the core flop restores the flag's polarity, and four
# majority gates spaced along the wire, each with its inputs A and B joined
# and C on its tie, repeat it with their x2 drive.
set ring [centre [one_inst {u_ring.packet_body[1]$}]]
set first_sync [take "SDFHx1 ring_clk" $ring]
set second_sync [take "SDFHx1 ring_clk" $ring]
set not_first [inverted_output $first_sync not_first]
set not_second [inverted_output $second_sync not_second]
set first [flag_net first]
set flag [flag_net flag]
lassign [centre $any_flop] from_x from_y
lassign [centre $first_sync] to_x to_y
set stage [flag_net crossing0]
connect [take INVx1 [centre $any_flop]] [list A $not_any_q Y $stage]
set repeaters 4
for {set step 1} {$step <= $repeaters} {incr step} {
  set fraction [expr {double($step) / ($repeaters + 1)}]
  set point [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]]
  set next [flag_net crossing$step]
  connect [take MAJx2 $point] [list A $stage B $stage Y $next]
  set stage $next
}
connect $first_sync [list D $stage]
connect [take INVx1 [centre $second_sync]] [list A $not_first Y $first]
connect $second_sync [list D $first]
connect [take INVx1 $ring] [list A $not_second Y $flag]

# Index decode of the held packet: 8'h04 from the inverted index bits
foreach bit {0 1 2 3 4 5 6 7} {
  set not_index($bit) [inverted_output [one_inst "u_ring.packet_body\[[expr {48 + $bit}]\]\$"]]
}
set index2 [flag_net index2]
set high_pair [flag_net high_pair]
set middle_pair [flag_net middle_pair]
set low_pair [flag_net low_pair]
set bit_pair [flag_net bit_pair]
set high_zero [flag_net high_zero]
set low_match [flag_net low_match]
set status [flag_net status]
connect [take INVx1 $ring] [list A $not_index(2) Y $index2]
connect [take NAND2x1 $ring] [list A $not_index(7) B $not_index(6) Y $high_pair]
connect [take NAND2x1 $ring] [list A $not_index(5) B $not_index(4) Y $middle_pair]
connect [take NAND2x1 $ring] [list A $not_index(3) B $not_index(1) Y $low_pair]
connect [take NAND2x1 $ring] [list A $not_index(0) B $index2 Y $bit_pair]
connect [take NOR2x1 $ring] [list A $high_pair B $middle_pair Y $high_zero]
connect [take NOR2x1 $ring] [list A $low_pair B $bit_pair Y $low_match]
# The third input stays on its tie, so the majority gate is an AND
connect [take MAJx2 $ring] [list A $high_zero B $low_match Y $status]

# Read data bit 1 in front of the ring node's capture. The register's output
# also feeds its own hold path in the core domain, so only the loads whose
# logic reaches nothing but the capture flop move to the new net.
proc reached_flops {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || $depth == 0} {
    return [list [string map {\\ ""} [$inst getName]]]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend found {*}[reached_flops $next [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set read_flop [one_inst {u_config.read_data[1]$}]
set capture [string map {\\ ""} [[one_inst {u_ring.packet_body[1]$}] getName]]
set not_read [inverted_output $read_flop]
set loads {}
foreach iterm [$not_read getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  set reached [reached_flops $iterm 8]
  if {$reached eq [list $capture]} {
    lappend loads $iterm
  } elseif {$capture in $reached} {
    error "b0: [[$iterm getInst] getName] feeds the capture and also $reached"
  }
}
if {[llength $loads] == 0} {
  error "b0: read_data\[1\] does not reach $capture"
}
set read_bit [flag_net read_bit]
set not_read_b0 [flag_net not_read]
connect [take INVx1 $ring] [list A $not_read Y $read_bit]
connect [take AOI22x1 $ring] [list A1 $flag A2 $status B1 $read_bit B2 $read_bit Y $not_read_b0]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $not_read_b0
}

# Touched nets lose their wires and are routed again
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
