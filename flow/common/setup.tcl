# Run settings shared by every level and stage

set level $::env(LEVEL)
set build_dir $::env(FLOW_BUILD)/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports

set_thread_count $::env(PNR_THREADS)

# One corner a session: slow (SS, 0.63 V, 100 C) unless a views run asks for another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
set stage_corners [list $corner]

# Kit cells
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set scan_master_prefix SDFHx1_ASAP7_75t_
set scan_port_buffer BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Spares for metal-only changes: their share of the cell area, and the
# farthest that a flop may be from a cluster. The share counts the final
# cell area, which the tree and hold repair make up to 15% larger than the
# placement's, where the clusters are made.
set spare_share 0.02
set spare_growth 1.15
set spare_distance 25.0

# Global placement keeps the buffers and sizes of its timing repairs
set place_keep_resize 1

# Supply nets
set power_net VDD
set ground_net VSS

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

source flow/common/views.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/hooks.tcl
source flow/$level/setup.tcl
