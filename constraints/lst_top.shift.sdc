# lst_top, scan shift (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan enable free: no case analysis, so that scan_en is timed to every
# scan flop and clock gate that it reaches, rising and falling, within its
# input budget below.

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Mesh stops, north edge
set mesh_in [get_ports mesh_* -filter "direction == input"]
set mesh_out [get_ports mesh_* -filter "direction == output"]
set_input_delay {*}$core -max 500 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 450 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# CXL ports, south edge
set cxl_in [get_ports cxl_* -filter "direction == input"]
set cxl_out [get_ports cxl_* -filter "direction == output"]
set_input_delay {*}$core -max 400 $cxl_in
set_input_delay {*}$core -min 0 $cxl_in
set_output_delay {*}$core -max 400 $cxl_out
set_output_delay {*}$core -min 0 $cxl_out

# Configuration ring, west edge
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports, west edge
# The top's last chain holds the ring_clk flops, so its two ports are timed
# against ring_clk and every other chain against clk.
set names {scan_en}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend names "scan_in\[$chain\]"
}
set core_scan [get_ports $names]
set_input_delay {*}$core -max 2000 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set names {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend names "scan_out\[$chain\]"
}
set core_scan_out [get_ports $names]
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# Ring and core crossings
# Every path between the ring_clk and clk registers goes through the ring
# node's request and acknowledge handshake, so only a two-flop synchronizer or
# a register held stable by it captures. One core period bounds the skew
# between the bits of a held word, and hold has no meaning between the
# unrelated clocks. The bound starts at the registers, not at the clock: in
# shift, scan_en, timed against clk above, also reaches the ring_clk
# registers' scan enables, and that path keeps its setup and hold check at the
# shift period like every other scan_en path.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]

# Resets
# rst_n and ring_rst_n assert at any time and reach only the reset
# synchronizers' clear pins, so they get a bound in place of an input delay.
# Release is timed by the synchronizers' second stage, not by removal at the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
