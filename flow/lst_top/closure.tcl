# Slew repair on the routed top, before fill

# Hold repair leaves some weak hold buffers at partition pins to drive the
# long wire to a channel register, and the far ends of the scan_en tree run
# close to the 320 ps limit. Every net over 310 ps gets a strong buffer right
# after its driver, and only the changed nets are routed again.
set slew_buffer BUFx12f_ASAP7_75t_R
set slew_target 310

source flow/common/slew.tcl
set nets [slew_violations $build_dir/closure.spef $slew_target $build_dir/reports/closure.slew.rpt]

# Hold repair pads the mesh inputs into the stops' gated input registers
# with up to five hold cells, because their gated branch lands late at the
# fast corner, and leaves those paths 57 to 80 ps of hold slack there. The
# flat timing of all three levels takes the mean clock arrival over the
# partitions' registers too, which reads these paths some 24 ps slower than
# the top's own timing. So on every input path with less than 35 ps of setup
# slack here, one slower hold cell becomes an HB1, about 36 ps faster at the
# slow corner and 16 ps at the fast one: the nearest that serves only that
# register (from its D pin back through cells of fanout 1), or else the
# first one behind the port.
set_case_analysis 0 [get_ports scan_en]
set setup_target 35.0
set resized {}
set removed {}
global_route -start_incremental

# One hold cell a path and pass, and the timing is updated between passes,
# since the registers of one stop share the input nets
proc relieve_input_paths {target} {
  set changes 0
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
      continue
    }
    set chain {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
        lappend chain [$pin instance]
      }
    }
    set slowest ""
    foreach inst [lreverse $chain] {
      set cell [get_property $inst ref_name]
      if {![regexp {^(HB|BUF)} $cell] || [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"]] != 1} {
        break
      }
      if {$slowest eq "" && [regexp {^HB[234]xp67_ASAP7_75t_(.*)$} $cell -> flavour]} {
        set slowest $inst
      }
    }

    # Failing that, the first such cell between the port and its input
    # buffer, which serves that port bit alone
    if {$slowest eq ""} {
      foreach inst $chain {
        set cell [get_property $inst ref_name]
        if {![regexp {^(HB|BUF)} $cell]} {
          break
        }
        if {[regexp {^HB[234]xp67_ASAP7_75t_(.*)$} $cell -> flavour]} {
          set slowest $inst
          break
        }
      }
    }
    if {$slowest ne ""} {
      replace_cell $slowest HB1xp67_ASAP7_75t_$flavour
      lappend ::resized [get_full_name $slowest]
      incr changes
      continue
    }

    # A path with HB1 cells alone loses the one at its D pin, if another
    # hold cell drives it and it drives nothing else
    set last [lindex $chain end]
    set previous [lindex $chain end-1]
    if {[regexp {^HB1} [get_property $last ref_name]] && [regexp {^HB} [get_property $previous ref_name]]} {
      set hold_cell [[ord::get_db_block] findInst [get_full_name $last]]
      set input_net [[$hold_cell findITerm A] getNet]
      set output_net [[$hold_cell findITerm Y] getNet]
      if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]] != 0} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $hold_cell} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      lappend ::removed [get_full_name $last]
      odb::dbInst_destroy $hold_cell
      odb::dbNet_destroy $output_net
      incr changes
    }
  }
  return $changes
}

for {set pass 1} {$pass <= 4} {incr pass} {
  if {[relieve_input_paths $setup_target] == 0} {
    break
  }
}
puts "closure: [llength $resized] hold cells made faster and [llength $removed] taken out on input paths under $setup_target ps"

# Setup repair of what still fails, on the extracted wires. It aims 10 ps
# past zero, because this extraction and sign-off's differ by up to 8 ps on
# the top's paths.
set setup_before [sta::worst_slack -max]
repair_timing -setup -setup_margin 10
set setup_repaired [expr {[sta::worst_slack -max] != $setup_before}]
puts [format "closure: setup %.1f ps before repair, %.1f ps after" $setup_before [sta::worst_slack -max]]

buffer_after_drivers $nets $slew_buffer
detailed_placement
check_placement -verbose
global_route -end_incremental
if {[llength $nets] > 0 || [llength $resized] > 0 || [llength $removed] > 0 || $setup_repaired} {
  detailed_route -output_drc $build_dir/reports/closure.drc.rpt
}

# A second look once the changed nets are routed again, since a rerouted
# net can come out longer: on one layout a scan_en branch reached 329 ps
# after the first pass had found it under the target
set nets [slew_violations $build_dir/closure.spef $slew_target $build_dir/reports/closure.slew2.rpt]
if {[llength $nets] > 0} {
  global_route -start_incremental
  buffer_after_drivers $nets $slew_buffer slew_fix_second
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/closure.drc.rpt
}
