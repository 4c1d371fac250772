# Clock tree helpers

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

# Each macro clock pin joins the leaf net of the nearest register that the
# same clock reaches through buffers alone, never behind a clock gate
proc attach_macro_clocks {detached} {
  foreach entry $detached {
    lassign $entry iterm root
    set leaves [tree_nets $root]
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance 1e12
    foreach net $leaves {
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
      error "clock: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
  }
  puts "clock: [llength $detached] macro clock pins hung on register leaves"
}
