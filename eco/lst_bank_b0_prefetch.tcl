# B0 prefetch rule on the routed bank: a prefetch allocates only while three
# or more ways of its set are free. Sourced by flow/lst_bank/eco.tcl between
# the incremental global routes. It rewires cells of the dedicated spare group
# next to the pick logic and adds, moves or resizes none.

set block [ord::get_db_block]
set touched {}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "b0: no net $name"
  }
  lappend ::touched $net
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block u_lookup.b0_$name]
  lappend ::touched $net
  return $net
}

# Takes the next free spare of one kind and wires its pins
proc spare {kind pins} {
  set inst [lindex $::spares($kind) 0]
  if {$inst eq ""} {
    error "b0: no spare $kind left"
  }
  set ::spares($kind) [lrange $::spares($kind) 1 end]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts "b0: [$inst getName] [lmap net [dict values $pins] {$net getName}]"
}

# Spare group
foreach kind {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1} {
  set spares($kind) {}
}
foreach inst [$block getInsts] {
  if {[string match spare_near_* [$inst getName]]} {
    regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> kind
    if {[info exists spares($kind)]} {
      lappend spares($kind) $inst
    }
  }
}
set tie [existing_net spare_near_low]
$tie setDoNotTouch 0

# Inputs: the post-bypass valid bits, the allocate term and the opcode flops,
# which have an inverted output only
foreach way {0 1 2 3 4 5 6 7} {
  set valid($way) [existing_net "u_lookup.l1_way_valid\[$way\]"]
}
set allocate [existing_net u_lookup.l1_allocate]
foreach bit {0 1} {
  set pattern [string map [list BIT $bit] {u_lookup.l1_bundle*\[4BIT*]*}]
  set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $flops] != 1} {
    error "b0: opcode flop $bit not found once: $flops"
  }
  set opcode_flop($bit) [$block findInst [lindex $flops 0]]
  set not_opcode($bit) [[$opcode_flop($bit) findITerm QN] getNet]
  lappend touched $not_opcode($bit)
}

set loads {}
foreach iterm [$allocate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Pairs of ways: either one invalid, both invalid
foreach pair {0 1 2 3} {
  set first $valid([expr {2 * $pair}])
  set second $valid([expr {2 * $pair + 1}])
  set either($pair) [new_net either$pair]
  set both($pair) [new_net both$pair]
  spare NAND2x1 [list A $first B $second Y $either($pair)]
  spare NOR2x1 [list A $first B $second Y $both($pair)]
}

# Halves of four ways: four, three or more, two or more valid
foreach half {0 1} {
  set low [expr {2 * $half}]
  set high [expr {2 * $half + 1}]
  set four($half) [new_net four$half]
  set three($half) [new_net three$half]
  set two($half) [new_net two$half]
  spare NOR2x1 [list A $either($low) B $either($high) Y $four($half)]
  spare OAI22x1 [list A1 $either($low) A2 $both($high) B1 $both($low) B2 $either($high) Y $three($half)]
  spare AOI22x1 [list A1 $both($low) A2 $either($high) B1 $both($high) B2 $either($low) Y $two($half)]
}

# Six or more valid ways, so two free ways or fewer
set some [new_net some]
set rest [new_net rest]
set full [new_net full]
spare AOI22x1 [list A1 $four(0) A2 $two(1) B1 $three(0) B2 $three(1) Y $some]
spare NAND2x1 [list A $two(0) B $four(1) Y $rest]
spare NAND2x1 [list A $some B $rest Y $full]

# Prefetch is opcode 2. The opcode flops also drive the lanes' admission
# path, which has little slack, so each takes one more load only: a cluster
# inverter next to it, free while its input is still on its cluster's tie.
# Behind it each bit passes two inverting stages of the dedicated group (an
# OAI22 or a NAND2 with its inputs joined) before the decode, because a
# direct decode left the tag macros' write enables short of hold at the fast
# corner.
proc near_inverter {flop} {
  set anchor [$flop getBBox]
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+_INVx1$} [$inst getName]]
        || ![string match spare_*_low [[[$inst findITerm A] getNet] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "b0: no free cluster inverter"
  }
  return $best
}

foreach bit {0 1} {
  set inverter [near_inverter $opcode_flop($bit)]
  set tie [[$inverter findITerm A] getNet]
  $tie setDoNotTouch 0
  lappend touched $tie
  $inverter setDoNotTouch 0
  set opcode($bit) [new_net opcode$bit]
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $not_opcode($bit)
  [$inverter findITerm Y] connect $opcode($bit)
  puts "b0: [$inverter getName] [$not_opcode($bit) getName] [$opcode($bit) getName]"
}

set late_not_opcode0 [new_net late_not_opcode0]
set early_not_opcode1 [new_net early_not_opcode1]
set late_opcode1 [new_net late_opcode1]
set not_prefetch [new_net not_prefetch]
set prefetch [new_net prefetch]
spare OAI22x1 [list A1 $opcode(0) A2 $opcode(0) B1 $opcode(0) B2 $opcode(0) Y $late_not_opcode0]
spare NAND2x1 [list A $opcode(1) B $opcode(1) Y $early_not_opcode1]
spare OAI22x1 [list A1 $early_not_opcode1 A2 $early_not_opcode1 B1 $early_not_opcode1 B2 $early_not_opcode1 Y $late_opcode1]
spare NAND2x1 [list A $late_opcode1 B $late_not_opcode0 Y $not_prefetch]
spare INVx1 [list A $not_prefetch Y $prefetch]

# New allocate term takes every load of the old one
set not_allocate [new_net not_allocate]
set allocate_b0 [new_net allocate]
spare INVx1 [list A $allocate Y $not_allocate]
spare AOI22x1 [list A1 $not_allocate A2 $not_allocate B1 $prefetch B2 $full Y $allocate_b0]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $allocate_b0
}

# Touched nets lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
