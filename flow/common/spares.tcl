# Spare cells for metal-only changes

# One cluster: the gates of a small fix and a scan flop, every input tied low
set spare_cluster {NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 MAJx2 INVx1 INVx1 SDFHx1}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Creates the cells of one spare group at a point, all inputs on one tie cell.
# Flops get the clock net and scan_en, and their chain link later.
proc add_spare_group {prefix cells flavour x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  set index 0
  foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$flavour] ${prefix}_[incr index]_$cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect [[$block findBTerm scan_en] getNet] }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    lappend placed $inst
  }
  odb::dbIntProperty_create $tie spare_x [expr {round($x * $dbu)}]
  odb::dbIntProperty_create $tie spare_y [expr {round($y * $dbu)}]
  foreach inst $placed {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $placed]
}

# Grid squares that hold flops, each with the middle of its flops, their most
# common clock and the distance from the middle to the farthest of them
proc spare_squares {flops pitch} {
  set members [dict create]
  foreach flop $flops {
    lassign $flop x y clock
    dict lappend members "[expr {int($x / $pitch)}] [expr {int($y / $pitch)}]" $flop
  }
  set squares [dict create]
  dict for {square flops_in} $members {
    set x 0.0
    set y 0.0
    set clocks [dict create]
    foreach flop $flops_in {
      lassign $flop flop_x flop_y clock
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      dict incr clocks $clock
    }
    set x [expr {$x / [llength $flops_in]}]
    set y [expr {$y / [llength $flops_in]}]
    set reach 0.0
    foreach flop $flops_in {
      set reach [expr {max($reach, hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y))}]
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    dict set squares $square [list $x $y $clock $reach]
  }
  return $squares
}

# Clusters sit on a grid over the flops: one at the middle of the flops of
# every grid square that holds any. The pitch is the widest at which every
# flop is within reach of its square's cluster, narrowed while the clusters
# come to less than their share of the cell area.
proc insert_spare_clusters {share distance} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      set box [$inst getBBox]
      lappend flops [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [clock_root [$inst findITerm CLK]]]
    }
  }
  set cluster_area [master_area TIELOx1_ASAP7_75t_R]
  foreach cell $::spare_cluster {
    set cluster_area [expr {$cluster_area + [master_area ${cell}_ASAP7_75t_R]}]
  }
  set budget [expr {int($share * $cell_area / $cluster_area)}]

  for {set pitch [expr {2 * $distance}]} {$pitch > 2} {set pitch [expr {$pitch - 0.5}]} {
    set squares [spare_squares $flops $pitch]
    set reach 0.0
    dict for {square cluster} $squares {
      set reach [expr {max($reach, [lindex $cluster 3])}]
    }
    if {$reach <= $distance && [dict size $squares] >= $budget} {
      break
    }
  }

  set count 0
  dict for {square cluster} $squares {
    lassign $cluster x y clock
    add_spare_group spare_[incr count] $::spare_cluster R $x $y [[$block findBTerm $clock] getNet]
  }
  puts [format "spares: %d clusters at a %.1f um pitch, %.1f um2 of %.1f um2 cell area (budget %d), farthest flop %.1f um" \
    $count $pitch [expr {$count * $cluster_area}] $cell_area $budget $reach]
}

# A group of spare gates next to the driver of one net
proc insert_spare_group_near {net_name cells flavour} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "spares: no net $net_name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "spares: $net_name has no driver"
  }
  set box [$driver getBBox]
  set count [add_spare_group spare_near [lsort $cells] $flavour [microns [$box xMin]] [microns [$box yMin]] NULL]
  puts "spares: $count cells next to [$driver getName], the driver of $net_name"
}

# A group of spare cells at the middle of the cells whose names match a
# pattern, its flops on the given clock port
proc insert_spare_group_among {prefix pattern cells flavour clock} {
  set block [ord::get_db_block]
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + [microns [$box xMin]]}]
      set y [expr {$y + [microns [$box yMin]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells match $pattern"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set placed [add_spare_group $prefix $cells $flavour $x $y [[$block findBTerm $clock] getNet]]
  puts [format "spares: %d cells at (%.1f, %.1f), the middle of %d cells %s" $placed $x $y $count $pattern]
}

# A group's cells are created on one point. Before legalization they are
# packed into a few short rows there, and the dedicated group beside the
# driver of its net, so that legalization moves them little.
proc gather_spares {{anchor_net ""}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_width [expr {60 * [$site getWidth]}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  dict for {group cells} $groups {
    set tie [$block findInst ${group}_tie]
    if {$group eq "spare_near"} {
      foreach iterm [[$block findNet $anchor_net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
        }
      }
      set x0 [$box xMin]
      set y [$box yMax]
    } else {
      set x0 [[odb::dbIntProperty_find $tie spare_x] getValue]
      set y [[odb::dbIntProperty_find $tie spare_y] getValue]
    }
    set x $x0
    foreach inst $cells {
      if {$x - $x0 > $row_width} {
        set x $x0
        set y [expr {$y + [$site getHeight]}]
      }
      $inst setLocation $x $y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
}
