# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL THREADS RTL...
set words $argv
set level [lindex $words 0]
set threads [lindex $words 1]
set sources [lrange $words 2 end]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/$level/synth"}]
file mkdir $out
set_thread_count $threads

# Slow-corner cells in three flavours, a standard-cell file first for ps and fF.
# Flops come in LVT and RVT only, so that SLVT stays on the logic that needs it.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        if {$vt eq "SLVT" && $group eq "SEQ"} continue
        set found [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "expected one $group $vt SS library, found: $found" }
        read_liberty $found
    }
}

# Macros last
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}

# Wires from the technology and the three cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Paths between registers get 5% more than the sign-off derate, for what
# placement and the clock tree take later.
set_layout_estimate -figures {derate 0.05}

# Flops without a scan twin, and latches, are barred: the layout swaps every
# flop for an SDFH scan flop. DFFASRHQN stays allowed for the reset
# synchronizers alone, which are kept off the chains, and is counted below.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
if {$level eq "lst_top"} {
    read_rtl -top $level -blackbox lst_bank -blackbox lst_port $sources
} else {
    read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# The B0 allocate change is made from spares on these nets, so they keep their names.
if {$level eq "lst_bank"} {
    set kept [get_nets {*l1_way_valid* *l1_allocate}]
    if {[llength $kept] < 9} {
        error "lst_bank: expected eight l1_way_valid nets and l1_allocate, found [llength $kept]"
    }
    set_dont_touch $kept
    read_sdc constraints/lst_bank.reserve.sdc
}

# The top's stop decision and pool read missed the clock by up to 9 ps in the layout
# estimate at the normal effort. The high effort recovers that in under a minute,
# and the partitions keep the normal effort and their netlists.
if {$level eq "lst_top"} {
    synthesize -stages $out/stages -effort high
} else {
    synthesize -stages $out/stages
}

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/paths.txt
if {$level eq "lst_bank"} {
    report_checks -through [get_nets *l1_allocate] -path_count 8 > $out/allocate.txt
}
write_netlist $out/$level.v

# Summary: cells, flops, SLVT share, slack
set total 0
set flops 0
set slvt 0
set async 0
set area 0.0
set barred {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $ref]} { incr flops }
    if {[string match DFFASRHQN* $ref]} { incr async }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFFHQx4|DFFLQx4|DHLx|DLLx|SDF)} $ref]} { lappend barred $ref }
}
if {[llength $barred]} { error "barred cells in the netlist: [lsort -unique $barred]" }
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "async_flops $async"
puts $summary [format "slvt_pct %.1f" $share]
puts $summary [format "unbuffered_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "area_um2 %.1f" $area]
close $summary
