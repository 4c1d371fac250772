# OpenROAD's extraction of the final DEF, as sign-off extracts it

source flow/common/setup.tcl

read_physical_views
read_def $build_dir/final.def
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.rcx.spef
