read_db $::env(ECO_IN)
set block [ord::get_db_block]

# the layout's own routing settings
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set changed {}
foreach list [split $::env(ECO_NETS)] {
  set file [open $list]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      lappend changed $name
    }
  }
  close $file
}
set changed [lsort -unique $changed]

# Only the changed nets lose their wires; the router keeps every other one.
global_route -start_incremental
set rerouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
puts "eco: $rerouted nets to route again"

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1

# rerouted wires can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "eco: antenna violations remain"
}
write_db $::env(ECO_OUT)
