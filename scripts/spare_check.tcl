# Spare cells of a level: their share of the cell area, their reach and their clocks

set level $::env(LEVEL)
set def_path $::env(DEF)
set share_limit 2.0
set distance_limit 25.0
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $::level: $text"
}

# Views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
foreach partition {lst_bank lst_port} {
  if {$partition ne $level} {
    read_lef $::env(FLOW_BUILD)/$partition/views/$partition.lef
  }
}
read_def $def_path

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
set roots {}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $::roots $name]} {
      return [dict get $::roots $name]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::roots $name [$bterm getName]
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {A CLK} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Cells, flops and spare clusters
set cell_area 0.0
set spare_area 0.0
set clusters {}
set flops {}
set spare_domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set sequential [regexp {^(SDF|DFF)} $master_name]
  if {[regexp {^(spare_[a-z0-9]+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
    if {$sequential} {
      dict lappend spare_domains [clock_root [$inst findITerm CLK]] [$inst getName]
    }
  } elseif {$sequential} {
    lappend flops $inst
  }
}

# Share of the cell area
if {$cell_area == 0} {
  fail "no cells in $def_path"
  exit 1
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "%s: spares %.1f um2 of %.1f um2 cell area, %.2f%% (at least %.0f%%), %d clusters" \
  $level $spare_area $cell_area $share $share_limit [dict size $clusters]]
if {$share < $share_limit} {
  fail [format "spare share %.2f%% is below %.0f%%" $share $share_limit]
}

# Distance from each flop to the nearest cluster
set farthest 0.0
set farthest_flop ""
set domains {}
foreach flop $flops {
  lassign [centre $flop] x y
  set nearest 1e9
  dict for {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    set dx [expr {max(0.0, $x0 / $dbu - $x, $x - $x1 / $dbu)}]
    set dy [expr {max(0.0, $y0 / $dbu - $y, $y - $y1 / $dbu)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$flop getName]
  }
  dict incr domains [clock_root [$flop findITerm CLK]]
}
puts [format "%s: %d flops, the farthest %.1f um from a cluster (at most %.0f um): %s" \
  $level [llength $flops] $farthest $distance_limit $farthest_flop]
if {$farthest > $distance_limit} {
  fail [format "flop %s is %.1f um from the nearest spare cluster" $farthest_flop $farthest]
}

# Macro clock pins as sinks
# Each macro clock pin is a sink of a clock port through its own clock gate,
# which stands beside the pin.
set expected_macro_pins [dict get {lst_bank 18 lst_port 16 lst_top 0} $level]
set gate_limit 10.0
set macro_pins 0
set macro_domains {}
set gate_farthest 0.0
set gate_farthest_pin ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in {lst_bank lst_port}} {
    continue
  }
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/$name"
    set gate ""
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq ""} {
      fail "macro clock pin $pin_name is not driven by a clock gate"
      continue
    }
    set root [clock_root $iterm]
    if {$root eq ""} {
      fail "macro clock pin $pin_name reaches no clock port"
    }
    dict incr macro_domains $root
    incr macro_pins
    set pin_box [$iterm getBBox]
    lassign [centre $gate] x y
    set dx [expr {max(0.0, [$pin_box xMin] / $dbu - $x, $x - [$pin_box xMax] / $dbu)}]
    set dy [expr {max(0.0, [$pin_box yMin] / $dbu - $y, $y - [$pin_box yMax] / $dbu)}]
    if {hypot($dx, $dy) > $gate_farthest} {
      set gate_farthest [expr {hypot($dx, $dy)}]
      set gate_farthest_pin $pin_name
    }
  }
}
puts [format "%s: %d macro clock pins behind clock gates (%d expected), the farthest gate %.1f um from its pin (at most %.0f um): %s" \
  $level $macro_pins $expected_macro_pins $gate_farthest $gate_limit $gate_farthest_pin]
if {$macro_pins != $expected_macro_pins} {
  fail "$macro_pins macro clock pins behind clock gates, $expected_macro_pins expected"
}
if {$gate_farthest > $gate_limit} {
  fail [format "the clock gate of %s is %.1f um from the pin" $gate_farthest_pin $gate_farthest]
}

# Spare flops in every clock domain that has flops or macro pins
dict for {domain count} $macro_domains {
  if {![dict exists $domains $domain]} {
    dict set domains $domain 0
  }
}
dict for {domain count} $domains {
  set spares [expr {[dict exists $spare_domains $domain] ? [llength [dict get $spare_domains $domain]] : 0}]
  set macro_count [expr {[dict exists $macro_domains $domain] ? [dict get $macro_domains $domain] : 0}]
  puts [format "%s: clock %s, %d flops, %d macro pins, %d spare flops" $level [expr {$domain eq "" ? "(none)" : $domain}] \
    $count $macro_count $spares]
  if {$spares == 0} {
    fail "no spare flop on clock [expr {$domain eq "" ? "(none)" : $domain}]"
  }
}

exit [expr {[llength $failures] > 0}]
