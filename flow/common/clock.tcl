# Clock tree procedures

# Each macro clock pin is driven by the clock gate of its SRAM wrapper. The
# gate and the pin it drives, for every macro that is no partition.
set macro_clock_pins {clk rclk wclk}

proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch $::partitions [[$inst getMaster] getName]] >= 0} {
      continue
    }
    foreach pin $::macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set gate ""
      if {[$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
          }
        }
      }
      if {$gate eq ""} {
        error "clock: [$inst getName]/$pin is not driven by a clock gate"
      }
      lappend gates [list $gate $iterm]
    }
  }
  return $gates
}

# Gates next to their pins
# After global placement each macro gate is moved beside the clock pin that
# it drives, just outside the macro's halo, and legalization puts it on the
# nearest free site.
proc place_macro_gates {halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gates [macro_gates]
  foreach entry $gates {
    lassign $entry gate iterm
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - round($halo * $dbu) - $width}]
    } else {
      set x [expr {[$macro_box xMax] + round($halo * $dbu)}]
    }
    set y [expr {$pin_y - $height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  puts "clock: [llength $gates] macro clock gates placed beside their pins"
}

# The tree builder puts macro clock gates on a branch of their own, clocked
# far from the registers, which costs hold buffers on every macro path. The
# gates are taken off before the tree is built and hung on the register tree.
proc detach_macro_clocks {} {
  set detached {}
  foreach entry [macro_gates] {
    set clock [[lindex $entry 0] findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      lappend detached [list $clock [$clock getNet]]
      $clock disconnect
    }
  }
  puts "clock: [llength $detached] macro clock gates taken off the tree"
  return $detached
}

# Nets that a clock net reaches through the tree's buffers and inverters
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Each macro gate hangs a number of buffer stages above the nearest register
# leaf that the same clock reaches through buffers alone, never behind
# another clock gate, so that the gate's own delay (58 ps at SS) stands in
# for those stages and the macro pin is clocked with that leaf.
proc attach_macro_clocks {detached stages} {
  foreach entry $detached {
    lassign $entry clock root
    set box [[$clock getInst] getBBox]
    set best ""
    set best_distance 1e12
    foreach net [tree_nets $root] {
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[[$sink getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [$master getName]]} {
          continue
        }
        set sink_box [[$sink getInst] getBBox]
        set distance [expr {abs([$sink_box xMin] - [$box xMin]) + abs([$sink_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf for [[$clock getInst] getName]"
    }
    set parent $best
    for {set stage 0} {$stage < $stages} {incr stage} {
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set parent [[[$iterm getInst] findITerm A] getNet]
          break
        }
      }
    }
    $clock connect $parent
  }
  puts "clock: [llength $detached] macro clock gates hung on the register tree"
}
