# Floorplan and scan targets of a placed level, read from its DEF
# (openroad with LEVEL, NETLIST and DEF set; a fault exits 1)

source flow/common/setup.tcl
source flow/common/scan.tcl

read_physical_views
read_def $::env(DEF)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set figures [area_figures]
if {[info exists target_utilization]} {
  set utilization [dict get $figures utilization]
  set target [expr {100 * $target_utilization}]
  puts [format "utilization %.1f%%, target %.0f%%" $utilization $target]
  if {abs($utilization - $target) > 2.0} {
    fault [format "utilization %.1f%% is more than 2 points from %.0f%%" $utilization $target]
  }
}

# Macros
# A macro's pins face the logic. Beyond its pin side lies its halo, inside
# the core and clear of rows, and its back is on the core edge or against
# another macro.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

proc overlaps {box xmin ymin xmax ymax} {
  return [expr {min([$box xMax], $xmax) > max([$box xMin], $xmin) && min([$box yMax], $ymax) > max([$box yMin], $ymin)}]
}

set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch $macro_masters [$master getName]] >= 0} {
    lappend macros $inst
  } elseif {[lsearch $partitions [$master getName]] >= 0} {
    lappend blocks $inst
  }
}
set halo [expr {[info exists halo_width] ? round($halo_width * [[ord::get_db_tech] getDbUnitsPerMicron]) : 0}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "west"} {
    set halo_box [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    set back [$box xMax]
    set back_edge [$core xMax]
  } else {
    set halo_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    set back [$box xMin]
    set back_edge [$core xMin]
  }
  lassign $halo_box xmin ymin xmax ymax
  if {$xmin < [$core xMin] || $xmax > [$core xMax]} {
    fault "$name ([$inst getOrient]) has its pins on the core edge"
    continue
  }
  set backed [expr {$back == $back_edge}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    if {[overlaps [$other getBBox] $xmin $ymin $xmax $ymax]} {
      fault "$name ([$inst getOrient]) has its pins against [$other getName]"
    }
    set other_box [$other getBBox]
    if {($back == [$other_box xMin] || $back == [$other_box xMax]) && [overlaps $other_box [expr {$back - 1}] [$box yMin] [expr {$back + 1}] [$box yMax]]} {
      set backed 1
    }
  }
  if {!$backed} {
    fault "$name ([$inst getOrient]) is neither on the core edge nor against another macro"
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {$xmin + 1}] [expr {$ymin + 1}] [expr {$xmax - 1}] [expr {$ymax - 1}]]} {
      fault "$name has row [$row getName] inside its halo"
      break
    }
  }
}
puts "macros: [llength $macros] checked"

# Macro pins against the via grid
# The router can reach an edge pin of a macro by a via from the layer above,
# on a track that crosses the pin. Where that via's pad on the pin layer
# comes within spacing of the macro's other shapes (the width table's
# spacing alongside them, the end-of-line rule beyond a corner), the router
# may still take it and then cannot mend the spot, unless the track is
# blocked there. A pad that overlaps another shape is never taken.
proc master_box {inst box} {
  set place [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "check_floorplan: [$inst getName] has orientation [$inst getOrient]" }
  }
  return [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]]
}

proc pin_via {layer above} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via getBottomLayer] eq $layer && [$via getTopLayer] eq $above && [$via isDefault]} {
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  error "check_floorplan: no default via from [$layer getName] to [$above getName]"
}

# 1 where the pad breaks a spacing rule against the shape, 0 where it is
# clear, -1 where it overlaps
proc pad_conflict {layer pad shape} {
  lassign $pad ax0 ay0 ax1 ay1
  lassign $shape bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  if {$dx == 0 && $dy == 0} {
    return -1
  }
  set width [expr {min($bx1 - $bx0, $by1 - $by0)}]
  if {$dx == 0 || $dy == 0} {
    return [expr {max($dx, $dy) < [$layer getSpacing $width 0]}]
  }
  foreach rule [$layer getTechLayerSpacingEolRules] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set end_width [expr {$ay1 - $ay0}]
      set along $dx
      set across $dy
    } else {
      set end_width [expr {$ax1 - $ax0}]
      set along $dy
      set across $dx
    }
    if {$end_width < [$rule getEolWidth] && $along < [$rule getEolSpace] && $across < [$rule getEolWithin]} {
      return 1
    }
  }
  return 0
}

proc blocked {layer x y} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set pin_count 0
set crowded {}
set guarded 0
foreach inst $macros {
  set master [$inst getMaster]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box getTechLayer] [master_box $inst $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list "" [$box getTechLayer] [master_box $inst $box]]
  }
  foreach pin $shapes {
    lassign $pin name layer pin_box
    set mterm [$master findMTerm $name]
    if {$name eq "" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set tracks [$block findTrackGrid $above]
    if {$above eq "NULL" || $tracks eq "NULL"} {
      fault "[$inst getName]/$name: no routing layer with tracks above [$layer getName]"
      continue
    }
    lassign [pin_via $layer $above] vx0 vy0 vx1 vy1
    lassign $pin_box px0 py0 px1 py1
    incr pin_count
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$tracks getGridX]
      set low $px0
      set high $px1
    } else {
      set positions [$tracks getGridY]
      set low $py0
      set high $py1
    }
    foreach position $positions {
      if {$position < $low || $position > $high} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set x $position
        set y [expr {($py0 + $py1) / 2}]
      } else {
        set x [expr {($px0 + $px1) / 2}]
        set y $position
      }
      set pad [list [expr {$x + $vx0}] [expr {$y + $vy0}] [expr {$x + $vx1}] [expr {$y + $vy1}]]
      set conflict 0
      foreach other $shapes {
        lassign $other other_name other_layer other_box
        if {$other_layer ne $layer || $other_name eq $name} {
          continue
        }
        set result [pad_conflict $layer $pad $other_box]
        if {$result < 0} {
          set conflict 0
          break
        }
        set conflict [expr {$conflict || $result}]
      }
      if {$conflict && [blocked $above $x $y]} {
        incr guarded
      } elseif {$conflict} {
        lappend crowded "[$inst getName]/$name"
        break
      }
    }
  }
}
puts "macro pins: $pin_count checked against the via grid, $guarded crowded but blocked, [llength $crowded] crowded"
foreach pin [lrange $crowded 0 9] {
  fault "$pin can be reached by a via that lands within spacing of its macro's other shapes"
}
if {[llength $crowded] > 10} {
  fault "[expr {[llength $crowded] - 10}] more macro pins are crowded"
}

# Partitions at the top: upright, and no channel wider than the plan's
if {[llength $blocks] > 0} {
  set limit [expr {round(($channel_width + 0.5) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst $blocks {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fault "$name is turned ([$inst getOrient])"
    }
    set gaps [dict create top [expr {[$core yMax] - [$box yMax]}] bottom [expr {[$box yMin] - [$core yMin]}] \
      right [expr {[$core xMax] - [$box xMax]}]]
    foreach other $blocks {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        dict set gaps right [expr {min([dict get $gaps right], [$other_box xMin] - [$box xMax])}]
      }
    }
    foreach side [dict get $channel_sides [[$inst getMaster] getName]] {
      if {[dict get $gaps $side] > $limit} {
        fault [format "%s has a channel of %.2f um on its %s side" $name [microns [dict get $gaps $side]] $side]
      }
    }
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "die %.1f x %.1f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
  if {abs($aspect - $target_aspect) > 0.2} {
    fault [format "die aspect %.2f:1 is not about %.1f:1" $aspect $target_aspect]
  }
  puts "partitions: [llength $blocks] checked"
}

# Pins
# Each signal port is placed on its planned edge, on M5 along the north and
# south edges and on M4 along the east and west edges.
set edge_layer {top M5 bottom M5 left M4 right M4}
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        return [list top $layer $box]
      } elseif {[$box yMin] == [$die yMin]} {
        return [list bottom $layer $box]
      } elseif {[$box xMin] == [$die xMin]} {
        return [list left $layer $box]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list right $layer $box]
      }
    }
  }
  return [list none none ""]
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  lassign [port_edge $bterm] edge layer box
  if {$planned eq ""} {
    fault "port $name has no planned edge"
  } elseif {$edge ne $planned} {
    fault "port $name is on the $edge edge, planned $planned"
  } elseif {$layer ne [dict get $edge_layer $edge]} {
    fault "port $name is on $layer, not [dict get $edge_layer $edge]"
  }
  incr pin_count
}
foreach spot $pin_spots {
  lassign $spot name edge fraction
  lassign [port_edge [$block findBTerm $name]] found layer box
  if {$found ne $edge} {
    fault "port $name is not on the $edge edge"
    continue
  }
  if {$edge in {top bottom}} {
    set place [expr {double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx]}]
  } else {
    set place [expr {double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / [$die dy]}]
  }
  if {abs($place - $fraction) > 0.05} {
    fault [format "port %s lies at %.2f of the %s edge, planned %.2f" $name $place $edge $fraction]
  }
}
puts "pins: $pin_count checked"

# Scan
# Every scan flop is on exactly one chain from scan_in[k] to scan_out[k],
# through buffers and inverters only, and every plain flop left is a
# synchronizer stage.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Inputs and output ports that a net reaches through repeaters
proc reached {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The next link of a chain: the one scan input or scan output that a net reaches
proc next_link {net out_port} {
  set links {}
  foreach item [reached $net] {
    if {[string match *dbBTerm* $item]} {
      if {[$item getName] eq $out_port} {
        lappend links $item
      }
    } elseif {[[$item getMTerm] getName] eq "SI" || ([string match scan_in* [[$item getMTerm] getName]] && [lsearch $::partitions [[[$item getInst] getMaster] getName]] >= 0)} {
      lappend links $item
    }
  }
  return $links
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_master_prefix* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[is_synchronizer $inst]} {
      fault "synchronizer stage [$inst getName] is a scan flop"
    }
  } elseif {[regexp {^DFFHQN} $master] && ![is_synchronizer $inst]} {
    fault "flop [$inst getName] ($master) was not swapped for a scan flop"
  }
}

for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    fault "chain $chain has no scan ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while 1 {
    set links [next_link $net $out_port]
    if {[llength $links] != 1} {
      fault "chain $chain breaks after $length flops: [llength $links] next links"
      break
    }
    set link [lindex $links 0]
    if {[string match *dbBTerm* $link]} {
      break
    }
    set inst [$link getInst]
    if {![dict exists $scan_flops [$inst getName]]} {
      fault "chain $chain passes [$inst getName], which is no scan flop"
      break
    }
    if {[dict get $scan_flops [$inst getName]]} {
      fault "chain $chain passes [$inst getName] a second time"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
}
set unchained 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
if {$unchained} {
  fault "$unchained scan flops are on no chain"
}

# Partition chains pass the top from port to partition pin and back
if {[llength $blocks] > 0} {
  for {set chain 0} {$chain < $scan_first_chain} {incr chain} {
    set links [next_link [[$block findBTerm "scan_in\[$chain\]"] getNet] ""]
    set link [lindex $links 0]
    if {[llength $links] != 1 || [string match *dbBTerm* $link] || ![string match scan_in* [[$link getMTerm] getName]]} {
      fault "scan_in\[$chain\] does not reach exactly one partition scan input"
    }
  }
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set outputs {}
      foreach item [reached [$iterm getNet]] {
        if {[string match *dbBTerm* $item] && [string match scan_out* [$item getName]]} {
          lappend outputs [$item getName]
        }
      }
      if {[llength $outputs] != 1} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $outputs] scan outputs"
      }
    }
  }
}

# scan_en reaches every scan enable through a buffer tree
set enable_port [$block findBTerm scan_en]
set enables 0
foreach item [reached [$enable_port getNet]] {
  if {![string match *dbBTerm* $item] && [[$item getMTerm] getName] eq "SE" && [dict exists $scan_flops [[$item getInst] getName]]} {
    incr enables
  }
}
if {$enables != [dict size $scan_flops]} {
  fault "scan_en reaches $enables scan enables of [dict size $scan_flops] scan flops"
}
set fanout [llength [[$enable_port getNet] getITerms]]
if {[dict size $scan_flops] > 64 && $fanout > 64} {
  fault "scan_en drives $fanout pins without a buffer tree"
}
puts "scan: [dict size $scan_flops] scan flops, $enables on scan_en"

# Routing layers
# The flow's top layer is the specification's, and nothing is above it yet.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> spec_layer]} {
  fault "signoff/$level.limits.toml has no top_layer"
} else {
  set flow_layer [lindex [split $signal_layers -] end]
  if {$flow_layer ne $spec_layer} {
    fault "signal layers end at $flow_layer, the specification's top layer is $spec_layer"
  }
  set top_level [[[ord::get_db_tech] findLayer $spec_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fault "port [$bterm getName] is on [[$box getTechLayer] getName], above $spec_layer"
        }
      }
    }
  }
  puts "routing: signal layers $signal_layers, top layer $spec_layer"
}

if {[llength $faults] > 0} {
  puts "check_floorplan $level: [llength $faults] faults"
  exit 1
}
puts "check_floorplan $level: pass"
