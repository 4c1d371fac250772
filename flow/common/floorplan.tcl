# Floorplan procedures shared by the levels

# Rounds up to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# place_macro moves a macro up onto the pitch of its pin layer (M4), so a
# macro that must end at the core top starts on that pitch below it.
proc macro_pitch {} {
  return [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
}

# Macro pin edges
# The router can reach a macro's edge pin by a via from the layer above, on a
# track that crosses the pin. The via's pad on the pin layer is wider than
# the pin and then ends within spacing of the macro's power shapes, 48 nm
# inside the edge, and the router could not mend such a spot once it had
# taken it. Each track of the layer above that crosses a macro's pin column
# is blocked over the macro, so that its pins are reached along the pin
# layer or by a via outside the edge.
proc guard_macro_pin_edges {masters} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set guards 0
  foreach inst [$block getInsts] {
    if {[lsearch $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set columns {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] != [$box xMin] && [$pin xMax] != [$box xMax]} {
        error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not on an east or west edge"
      }
      set layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
        }
      }
      set column [list $layer [$pin xMin] [$pin xMax]]
      if {[lsearch $columns $column] < 0} {
        lappend columns $column
      }
    }
    foreach column $columns {
      lassign $column layer left right
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set tracks [$block findTrackGrid $above]
      if {$tracks eq "NULL"} {
        error "floorplan: no tracks on [$above getName]"
      }
      set half [expr {[$above getWidth] / 2}]
      foreach track [$tracks getGridX] {
        if {$track < $left || $track > $right} {
          continue
        }
        odb::dbObstruction_create $block $above [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]
        incr guards
      }
    }
  }
  puts "floorplan: $guards tracks blocked over macro pin columns"
}

# Areas of the netlist as read, in um2: standard cells, macros, and the
# growth of the flops that the scan swap will replace
proc netlist_areas {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set scan_growth 0.0
  foreach candidate [scan_candidates] {
    lassign $candidate inst flavour
    set plain [$inst getMaster]
    set twin [$db findMaster $::scan_master_prefix$flavour]
    set scan_growth [expr {$scan_growth + [microns [$twin getHeight]] * ([microns [$twin getWidth]] - [microns [$plain getWidth]])}]
  }
  return [list $cell_area $macro_area $scan_growth]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Ports go to one stretch of an edge, named outright or by patterns
set assigned_ports {}
proc pin_region_names {edge from to names} {
  if {$names eq ""} {
    error "floorplan: no ports for $edge $from-$to"
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
  lappend ::assigned_ports {*}$names
}

proc pin_region {edge from to patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  pin_region_names $edge $from $to $names
}

proc check_pins_assigned {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $::assigned_ports [$bterm getName]] < 0} {
      error "floorplan: port [$bterm getName] has no edge"
    }
  }
}

proc report_outline {lines} {
  set file [open $::build_dir/reports/outline.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Partition grid: M1 and M2 rails, M5 straps that are also the supply pins and
# that drop onto the macros' M4 supply pins
proc partition_grid {macro_cells} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power $::power_net -ground $::ground_net

  define_pdn_grid -name core -voltage_domains CORE -pins $::pin_layers
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer $::strap_layer -width 0.12 -spacing 0.072 -pitch $::strap_pitch -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers [list M2 $::strap_layer]

  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE
  add_pdn_connect -grid macros -layers [list M4 $::strap_layer]
  pdngen
}

# Ties at the macros
# Synthesis leaves one tie cell of each value, and repair would give every
# tied macro pin a tie cell of its own (512 write-mask pins in a bank). Each
# macro gets one tie of each value that it needs instead, on a net that repair
# leaves alone. A tie output has no load limit in the kit.
proc share_macro_ties {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set master [[$driver getInst] getMaster]
        if {[$driver isOutputSignal] && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
          dict lappend groups $master $iterm
        }
      }
    }
    dict for {master pins} $groups {
      set value [expr {[$master getType] eq "CORE_TIEHIGH" ? "high" : "low"}]
      set tie [odb::dbInst_create $block $master [$inst getName]_tie_$value]
      set net [odb::dbNet_create $block [$inst getName]_$value]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "floorplan: $count tie cells at the macros"
}
