# First global placement, spares, then scan chains stitched by location

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl

read_stage swap

global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $place_keep_resize
if {$macro_masters ne ""} {
  place_macro_gates $halo_width
}

# Repair and legalization still move flops, so the clusters aim at 80% of the distance
insert_spare_clusters [expr {$spare_share * $spare_growth}] [expr {0.8 * $spare_distance}]
if {[info exists dedicated_spare_net]} {
  insert_spare_group_near $dedicated_spare_net $dedicated_spare_cells $dedicated_spare_flavour
}
if {[info exists extra_spare_groups]} {
  foreach {prefix pattern cells flavour clock} $extra_spare_groups {
    insert_spare_group_among $prefix $pattern $cells $flavour $clock
  }
}
global_connect

stitch_scan_chains $scan_chain_count $scan_first_chain $scan_port_edge

save_stage global
