foreach word $argv {
  set at [string first = $word]
  dict set option [string range $word 0 $at-1] [string range $word $at+1 end]
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out

set_thread_count [dict get $option threads]

# libraries
set platform $env(FLOW_HOME)/platforms/asap7
read_liberty [dict get $option liberty]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeregfile_64x64.lef

# Every flop must have a scan twin, so only DFFHQN* maps. The layout swaps each one for an SDFH* cell.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# same bars as the layout platform, against pin crowding
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set sources {}
set list [open [dict get $option files]]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top -parameter W=[dict get $option window] $sources

# Registers keep their names and stay even where they are constant or equal to others, so that the RTL check
# pairs every flop of the netlist with one of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# build
synthesize -stages $out/stages

report_results
report_estimate -path_count 3
report_cell_usage
report_checks -path_count 5 -digits 1
write_netlist $out/$top.v
