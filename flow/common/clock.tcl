# Clock tree procedures

# The tree builder puts macros on a branch of their own, clocked far from
# the registers, which costs hold buffers on every macro path. Their clock
# pins are taken off before the tree is built and hung on the register tree.
set macro_clock_pins {clk rclk wclk}

proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch $::partitions [[$inst getMaster] getName]] >= 0} {
      continue
    }
    foreach pin $::macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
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

# A macro's clock pins load 25 fF each, more than a register leaf can take,
# so every macro gets a buffer of its own. It hangs on the parent net of the
# nearest register leaf that the same clock reaches through buffers alone,
# never behind a clock gate, so that the macro is clocked with that leaf.
proc attach_macro_clocks {detached {buffer_master BUFx8_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach entry $detached {
    lassign $entry iterm root
    dict lappend macros [[$iterm getInst] getName] $entry
  }
  dict for {name entries} $macros {
    lassign [lindex $entries 0] first root
    set inst [$first getInst]
    set box [$first getBBox]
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
      error "clock: no register leaf for $name"
    }
    set parent $best
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $macros] macros clocked by buffers of their own"
}
