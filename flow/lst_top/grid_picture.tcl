# Picture of the top's M6 and M7 straps over the partitions, from the final DEF

source flow/common/setup.tcl

read_physical_views
read_def $build_dir/final.def

# Signal wires and the layers under M6 would hide the straps
set options {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $build_dir/grid.png
