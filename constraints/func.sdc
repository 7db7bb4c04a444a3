if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
source [file join [file dirname [info script]] periods.tcl]
set core_period $functional_core_period
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held low in functional operation, so the scan muxes and the test enables of the clock gates are off.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register-file macro has a typical view only, so its own delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]

set decode_in [get_ports {dec_valid dec_uop[*]}]
set_input_delay {*}$core -max 346 $decode_in
set_input_delay {*}$core -min 0 $decode_in
set_output_delay {*}$core -max 346 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

set dispatch_out [get_ports {dis_valid dis_uop[*] dis_row[*]}]
set_output_delay {*}$core -max 309 $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out
set_input_delay {*}$core -max 309 [get_ports dis_ready]
set_input_delay {*}$core -min 0 [get_ports dis_ready]

set completion_in [get_ports {exe_*}]
set_input_delay {*}$core -max 420 $completion_in
set_input_delay {*}$core -min 0 $completion_in

set commit_out [get_ports {cmt_*}]
set_output_delay {*}$core -max 388 $commit_out
set_output_delay {*}$core -min 0 $commit_out

set core_half [expr {0.5 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_in [get_ports [concat core_rst_n scan_en $core_scan_in]]
set_input_delay {*}$core -max $core_half $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# ring_clk ports
set ring [at_mean_arrival ring_clk]

set ring_in [get_ports {ring_in_*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

set ring_half [expr {0.5 * $ring_period}]
set ring_test_in [get_ports {ring_rst_n scan_in[15]}]
set_input_delay {*}$ring -max $ring_half $ring_test_in
set_input_delay {*}$ring -min 0 $ring_test_in
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# crossings
# The configuration bits and the snapshot request enter core_clk through two-stage synchronizers, and the counter
# number is held stable while the request is high. One core_clk period bounds the skew between these bits, so the
# number has settled before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period

# A synchronizer has no hold requirement against an asynchronous clock, and the bound above covers the path.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The snapshot acknowledge enters ring_clk through a two-stage synchronizer, and the snapshot data is held until
# the ring side has captured it. One core_clk period keeps the data well ahead of the synchronized acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period

# The snapshot data and the acknowledge are held for several ring_clk cycles, so no hold check applies across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
