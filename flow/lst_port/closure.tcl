# Slew repair on the routed port unit, before fill

# The scan_en branch to the response registers of the four ports drives
# 90 SE pins, and on the release 2.1 layout it reached 331 ps at SS against
# the 320 ps limit. Every net over 310 ps gets a strong buffer right after
# its driver, and only the changed nets are routed again.
set slew_buffer BUFx12f_ASAP7_75t_R
set slew_target 310

source flow/common/slew.tcl
set nets [slew_violations $build_dir/closure.spef $slew_target $build_dir/reports/closure.slew.rpt]

if {[llength $nets] > 0} {
  global_route -start_incremental
  buffer_after_drivers $nets $slew_buffer
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/closure.drc.rpt
}
