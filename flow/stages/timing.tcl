# Timing of the final database, one corner a session, on the wires as
# sign-off extracts them

source flow/common/setup.tcl

# The layout tool's own extraction puts 8% more capacitance on the top's
# wires than OpenROAD's, and up to a quarter more on the long nets over the
# partitions, so this report reads the DEF's extraction instead. The
# constraints come after the wires, so that the port budgets' reference
# register is picked on them.
set ::clock_tree_built 1
read_timing_views
read_db $build_dir/final.odb
read_spef $build_dir/final.rcx.spef
read_constraints

set prefix $build_dir/reports/final.$corner
set file [open $prefix.summary w]
puts $file [format "%-12s %s" wns_ps [sta::worst_slack -max]]
puts $file [format "%-12s %s" tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-12s %s" hold_wns_ps [sta::worst_slack -min]]
close $file

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 > $prefix.hold.rpt
