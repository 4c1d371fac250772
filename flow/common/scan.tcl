# Scan flop swap and chain stitching, by odb

# Synchronizer and reset-synchronizer stages keep their plain flops
set synchronizer_pattern {[./]stage[12]\M}

proc is_synchronizer {inst} {
  return [regexp $::synchronizer_pattern [$inst getName]]
}

# Plain flops that have a scan twin, with the twin's flavour
proc scan_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(SL|R|L)$} $name -> flavour] && ![is_synchronizer $inst]} {
      lappend candidates [list $inst $flavour]
    }
  }
  return $candidates
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL"} {
        set iterm $term
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set count 0
  foreach candidate [scan_candidates] {
    lassign $candidate inst flavour
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $::scan_master_prefix$flavour] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    incr count
  }
  puts "scan: swapped $count flops for their scan twins"
  return $count
}

# Detach a scan output from whatever synthesis tied it to
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Chains run from the scan ports' edge across the die and back, each in its
# own stripe, so that every chain starts and ends near its pins.
proc order_chain_flops {flops chain_count edge} {
  set across [expr {$edge in {top bottom} ? 0 : 1}]
  set along [expr {1 - $across}]
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend points [list $inst [lindex $centre $across] [lindex $centre $along]]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  set outward [expr {$edge in {top right} ? "-decreasing" : "-increasing"}]
  set inward [expr {$edge in {top right} ? "-increasing" : "-decreasing"}]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set stripe [lrange $points $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set out [lsort -integer -index 2 $outward [lrange $stripe 0 [expr {$middle - 1}]]]
    set back [lsort -integer -index 2 $inward [lrange $stripe $middle end]]
    set chain {}
    foreach point [concat $out $back] {
      lappend chain [lindex $point 0]
    }
    lappend chains $chain
  }
  return $chains
}

proc stitch_chain {block chain in_port out_port} {
  set previous [port_net $block $in_port]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_bterm [$block findBTerm $out_port]
  free_output_port $out_bterm
  $out_bterm connect $previous
}

# Flops of each clock domain get their own chains, in proportion to their number
proc stitch_scan_chains {chain_count first_chain edge} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match $::scan_master_prefix* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  set chain $first_chain
  set remaining $chain_count
  set domain_count [dict size $domains]
  foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    incr domain_count -1
    set share [expr {max(1, min($remaining - $domain_count, round(double($chain_count) * [llength $flops] / $total)))}]
    if {$domain_count == 0} {
      set share $remaining
    }
    foreach flops_of_chain [order_chain_flops $flops $share $edge] {
      stitch_chain $block $flops_of_chain scan_in\[$chain\] scan_out\[$chain\]
      puts "scan: chain $chain on $clock, [llength $flops_of_chain] flops"
      incr chain
    }
    incr remaining -$share
  }
}

# Chains by clock leaf
# A scan link between two flops of one clock leaf has next to no skew, while
# a third of the links between leaves needed a hold buffer. Once the tree is
# built, each chain keeps its flops but takes those of one leaf in a row, the
# leaves in the order in which the chain first reached them.
set link_buffer_pattern {^(hold|rebuffer|load_slew|max_length|max_cap|max_fanout|max_slew|wire|input|output)[0-9]+$}

proc is_link_buffer {inst} {
  return [expr {[regexp $::link_buffer_pattern [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The scan flop whose SI a net reaches, through inserted buffers
proc next_scan_flop {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match $::scan_master_prefix* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[is_link_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The pin on a flop's output net that leads on to a scan output, or the port
# itself. The pin moves to the chain's new last flop, so it must drive only
# the way to the port: repair can share a buffer between the port and the
# flop's own loads, which would then follow the new flop too. Past such a
# buffer the pin is the next one on the way, such as the port's own buffer.
proc chain_tail {net out_port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_link_buffer $inst] && [output_net $inst] ne "NULL"} {
      set further [chain_tail [output_net $inst] $out_port]
      if {$further eq ""} {
        continue
      }
      if {[leads_only_to [output_net $inst] $out_port]} {
        return $iterm
      }
      return $further
    }
  }
  return ""
}

proc leads_only_to {net out_port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $out_port} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_link_buffer $inst] || [output_net $inst] eq "NULL" || ![leads_only_to [output_net $inst] $out_port]} {
      return 0
    }
  }
  return 1
}

# Inserted buffers that are left without loads go, up to the first cell that keeps some
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![is_link_buffer $driver]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc restitch_by_clock_leaf {chain_count first_chain} {
  set block [ord::get_db_block]
  set links_before 0
  set links_after 0
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {

    # Flops of the chain as stitched
    set first [next_scan_flop [port_net $block scan_in\[$chain\]]]
    if {$first eq ""} {
      error "scan: chain $chain has no flops"
    }
    set head [[$first findITerm SI] getNet]
    set flops {}
    for {set flop $first} {$flop ne ""} {set flop [next_scan_flop [[$flop findITerm QN] getNet]]} {
      lappend flops $flop
      if {[llength $flops] > [llength [$block getInsts]]} {
        error "scan: chain $chain loops"
      }
    }
    set tail [chain_tail [[[lindex $flops end] findITerm QN] getNet] scan_out\[$chain\]]
    if {$tail eq ""} {
      error "scan: chain $chain does not reach scan_out\[$chain\]"
    }

    # Flops grouped by leaf
    set leaves [dict create]
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
    }
    incr links_after [expr {[dict size $leaves] - 1}]

    # Links anew, from the chain's first net to the pin that leads to scan_out
    set old_nets {}
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set previous $head
    dict for {leaf members} $leaves {
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
    }
    # A port left on the last flop's own net gets a buffer of its own, since
    # a port must not meet logic directly
    if {[string match *dbBTerm* $tail] && [llength [$previous getITerms]] > 1} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] scan_out_buffer_$chain]
      set port_net [odb::dbNet_create $block scan_out_net_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation {*}[[lindex $flops end] getLocation]
      $buffer setPlacementStatus PLACED
      set previous $port_net
    }
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous
    foreach net [lsort -unique $old_nets] {
      drop_unloaded_buffers $net
    }
    puts "scan: chain $chain, [llength $flops] flops on [dict size $leaves] clock leaves"
  }
  puts "scan: $links_before links between clock leaves before, $links_after after"
}
