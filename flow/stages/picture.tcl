# Picture of a saved stage, drawn by OpenROAD from the stage's DEF

source flow/common/setup.tcl

set stage $::env(STAGE)
read_physical_views
read_def $build_dir/$stage.def

# Supply wires would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$stage.png
