source [file dirname [info script]]/read_views_groups.tcl

foreach lef [split $::env(VIEW_LEFS)] {
  read_lef $lef
}
foreach library [split $::env(VIEW_CELLS)] {
  read_liberty $library
}
read_liberty $::env(VIEW_LIB)

# a top with one instance of the block and a port for each of its pins
set cell [lindex [get_lib_cells */rename_retire] 0]
if {$cell eq ""} {
  error "$::env(VIEW_LIB) holds no cell rename_retire"
}
set names {}
set declarations {}
set connections {}
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
    continue
  }
  set name [get_full_name $port]
  set range ""
  if {[$port is_bus]} {
    if {![regexp {\[([0-9]+):([0-9]+)\]$} [$port bus_name] -> high low]} {
      error "cannot read the range of bus [$port bus_name]"
    }
    set range "\[$high:$low\]"
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend liberty_pins "$name\[$bit\]"
    }
  } else {
    lappend liberty_pins $name
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish

set top [open $::env(VIEW_TOP) w]
puts $top "module views_top([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  rename_retire u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $::env(VIEW_TOP)
link_design views_top

# the abstract against the timing model
set master [[ord::get_db] findMaster rename_retire]
if {$master eq "NULL"} {
  error "the LEF has no macro rename_retire"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "VIEWS lef class %s size %.3f %.3f" [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set only_lef {}
foreach pin $lef_pins {
  if {$pin ni $liberty_pins} {
    lappend only_lef $pin
  }
}
set only_liberty {}
foreach pin $liberty_pins {
  if {$pin ni $lef_pins} {
    lappend only_liberty $pin
  }
}
puts "VIEWS pins lef [llength $lef_pins] liberty [llength $liberty_pins] only_lef [llength $only_lef] only_liberty [llength $only_liberty]"
foreach pin [lrange [concat $only_lef $only_liberty] 0 19] {
  puts "VIEWS unmatched $pin"
}

# clocks and port budgets
source constraints/periods.tcl
set core_period $functional_core_period
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
if {$::env(VIEW_DRIVER)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# The model's delay arcs are written without derates and its check arcs with them, so the top derates as the block does.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The budgets count from the block's reference register, as its own
# constraints do in the sign-off timer, which takes the register's late
# arrival on setup paths and its early arrival on hold paths, at inputs and
# at outputs alike.
source $::env(VIEW_REFERENCE)

proc budget {clock direction max ports} {
  lassign $::reference_arrival($clock) early late
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}

budget core_clk input 346 [get_ports {dec_valid dec_uop[*]}]
budget core_clk output 346 [get_ports dec_ready]
budget core_clk output 309 [get_ports {dis_valid dis_uop[*] dis_row[*]}]
budget core_clk input 309 [get_ports dis_ready]
budget core_clk input 420 [get_ports exe_*]
budget core_clk output 388 [get_ports cmt_*]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
budget core_clk input [expr {0.5 * $core_period}] [get_ports [concat core_rst_n scan_en $core_scan_in]]
budget core_clk output [expr {0.5 * $core_period}] [get_ports $core_scan_out]

budget ring_clk input 4000 [get_ports ring_in_*]
budget ring_clk output 4000 [get_ports ring_out_*]
budget ring_clk input [expr {0.5 * $ring_period}] [get_ports {ring_rst_n scan_in[15]}]
budget ring_clk output [expr {0.5 * $ring_period}] [get_ports {scan_out[15]}]

report_port_groups

# the model's minimum period stands for the block's own register paths
with_output_to_variable periods { report_check_types -min_period -verbose -max_count 10 }
set pin ""
foreach line [split $periods \n] {
  regexp {^Pin: (\S+)} $line -> pin
  if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    puts "VIEWS period $pin $slack"
  }
}
