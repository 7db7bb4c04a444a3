if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
set core_period 10000.0
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
set core_budget [expr {0.4 * $core_period}]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat dec_valid dec_uop* dis_ready exe_* core_rst_n scan_en $core_scan_in]]
set_input_delay {*}$core -max $core_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports [concat dec_ready dis_valid dis_uop* dis_row* cmt_* $core_scan_out]]
set_output_delay {*}$core -max $core_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk ports
set ring [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]

set ring_in [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set_input_delay {*}$ring -max $ring_budget $ring_in
set_input_delay {*}$ring -min 0 $ring_in

set ring_out [get_ports {ring_out_* scan_out[15]}]
set_output_delay {*}$ring -max $ring_budget $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan enable
# scan_en is left free in this mode, so that its paths into the scan flops and clock gates of both domains are
# timed. The tester drives it within the shift budget of each clock.
set_input_delay {*}$ring -max $ring_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# The registers of each domain take scan_en against their own clock. Launched against the other clock, it is
# bounded by one shift period, the least time that the tester holds it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk] \
  $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk] \
  $ring_period

# crossings
source [file join [file dirname [info script]] periods.tcl]
set crossing_bound $functional_core_period

# The configuration bits and the snapshot request enter core_clk through two-stage synchronizers, and the counter
# number is held stable while the request is high. One functional core_clk period bounds the skew between these
# bits, so the number has settled before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound

# A synchronizer has no hold requirement against an asynchronous clock, and the bound above covers the path.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The snapshot acknowledge enters ring_clk through a two-stage synchronizer, and the snapshot data is held until
# the ring side has captured it. One functional core_clk period keeps the data well ahead of the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $crossing_bound

# The snapshot data and the acknowledge are held for several ring_clk cycles, so no hold check applies across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
