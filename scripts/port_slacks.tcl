# worst setup and hold slack from one input port to the registers of each clock, over every path group
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set port [get_ports $::env(PORT_NAME)]
foreach clock [all_clocks] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      error "no $check path from $::env(PORT_NAME) to [get_name $clock]"
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    puts [format "PORT\t%s\t%s\t%s\t%.1f\t%s" $::env(PORT_NAME) [get_name $clock] $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
