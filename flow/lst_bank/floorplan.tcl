# Bank floorplan: two columns of tag macros with the loop logic between them

# Outline
# The height follows the macro column (four tags and a waiter, 154 um) with
# room for rows above the tags; the width follows the area at the target use.
lassign [netlist_areas] cell_area macro_area scan_growth
set placed_cell_area [expr {($cell_area + $scan_growth) * $cell_growth}]
set core_width [snap_up [expr {($placed_cell_area + $macro_area) / ($target_utilization * $core_height)}] 0.432]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

report_outline [list \
  [format "synthesized cell area   %9.1f um2" $cell_area] \
  [format "scan swap growth        %9.1f um2" $scan_growth] \
  [format "placed cell allowance   %9.1f um2 (x %.2f)" $placed_cell_area $cell_growth] \
  [format "macro area              %9.1f um2" $macro_area] \
  [format "utilization target      %9.2f" $target_utilization] \
  [format "core                    %9.3f x %.3f um" $core_width $core_height]]

# Macros
# Ways stack up from the south edge, the west column mirrored (MY) so that
# its pins face east. A waiter macro closes each column at the north edge.
set tags [instances_of $tag_master]
set waiters [instances_of $waiter_master]
if {[llength $tags] != 8 || [llength $waiters] != 2} {
  error "floorplan: expected 8 $tag_master and 2 $waiter_master, found [llength $tags] and [llength $waiters]"
}
set tag_master_ref [[lindex $tags 0] getMaster]
set tag_width [microns [$tag_master_ref getWidth]]
set tag_height [microns [$tag_master_ref getHeight]]
set waiter_master_ref [[lindex $waiters 0] getMaster]
set waiter_width [microns [$waiter_master_ref getWidth]]
set waiter_height [microns [$waiter_master_ref getHeight]]

# Each macro starts just above the one below, since place_macro moves a
# macro onto the track grid. The M4 obstructions of the tags reach their top
# and bottom edges, and wide M4 needs 0.072 um of spacing, so stacked tags
# keep two M4 pitches apart.
set west_y $core_bottom
set east_y $core_bottom
for {set way 0} {$way < 4} {incr way} {
  set west [lindex $tags $way]
  set east [lindex $tags [expr {$way + 4}]]
  place_macro -macro_name [$west getName] -location [list $core_left $west_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$core_right - $tag_width}] $east_y] -orientation R0
  set west_y [expr {[microns [[$west getBBox] yMax]] + 2 * [macro_pitch]}]
  set east_y [expr {[microns [[$east getBBox] yMax]] + 2 * [macro_pitch]}]
}
set y [snap_down [expr {$core_top - $waiter_height}] [macro_pitch]]
place_macro -macro_name [[lindex $waiters 0] getName] -location [list $core_left $y] -orientation MY
place_macro -macro_name [[lindex $waiters 1] getName] -location [list [expr {$core_right - $waiter_width}] $y] -orientation R0
foreach waiter $waiters {
  if {[microns [[$waiter getBBox] yMax]] > $core_top} {
    error "floorplan: [$waiter getName] reaches past the core"
  }
}

guard_macro_pin_edges [list $tag_master $waiter_master]

# Ties
share_macro_ties

# Rows and taps
# Rows stay 2 um clear of the macros' pin sides and one row pair clear of
# their ends. Their backs lie on the core edge.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_width -halo_width_y $row_halo_y

# Power grid
partition_grid [list $tag_master $waiter_master]

# Pins
# North pins stay between the waiter macros and south pins between the tag
# columns, so that each pin's wire drops straight into the logic.
set north_left [expr {$core_left + $waiter_width + $halo_width}]
set north_span [expr {$core_width - 2 * ($waiter_width + $halo_width)}]
set south_left [expr {$core_left + $tag_width + $halo_width}]
set south_span [expr {$core_width - 2 * ($tag_width + $halo_width)}]
set south_middle [expr {$south_left + $south_span / 2}]

pin_region top $north_left [expr {$north_left + 0.25 * $north_span}] {cfg_* sts_* spare_* scan_* rst_n}
pin_region top [expr {$north_left + 0.25 * $north_span}] [expr {$north_left + 0.65 * $north_span}] {req_*}
pin_region top [expr {$north_left + 0.65 * $north_span}] [expr {$north_left + $north_span}] {cpl_*}
pin_region bottom $south_left [expr {$south_middle - 2}] {m2s_*}
pin_region bottom [expr {$south_middle - 1}] [expr {$south_middle + 1}] {clk}
pin_region bottom [expr {$south_middle + 2}] [expr {$south_left + $south_span}] {s2m_*}
check_pins_assigned
# The top lands a via on each pin from above, so pins reach 0.5 um into the
# partition, past the via's enclosure
set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers M4 -ver_layers M5
