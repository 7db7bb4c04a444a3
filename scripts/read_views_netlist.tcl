source [file dirname [info script]]/read_views_groups.tcl

foreach lef [split $::env(VIEW_LEFS)] {
  read_lef $lef
}
foreach library [split $::env(VIEW_LIBS)] {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design rename_retire
read_spef $::env(VIEW_SPEF)

# An unannotated driver passes only where its pin has no net or its net no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts "VIEWS annotation [string map {" " _} $kind] $count"
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set loaded 0
  foreach net [get_nets -quiet -of_objects [get_pins $name]] {
    foreach other [get_pins -of_objects $net] {
      if {[$other is_load]} {
        set loaded 1
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      set loaded 1
    }
  }
  if {$loaded} {
    puts "VIEWS loaded_unannotated $name"
  } else {
    incr unloaded
  }
}
puts "VIEWS annotation listed $unannotated unloaded $unloaded"

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# set_load in the constraints is timed wrongly until the parasitics are read again
read_spef $::env(VIEW_SPEF)

# register arrivals, the reference registers of the port budgets, and the top's copy of them
set reference [open $::env(VIEW_REFERENCE) w]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [lsort -real [lmap time [concat {*}[lmap {pin corners} $pins { dict values $corners }]] { sta::time_sta_ui $time }]]
  puts [format "VIEWS latency %s mean %.2f least %.2f most %.2f registers %d" $clock \
    [sta::time_sta_ui [lindex [dict values $means] 0]] [lindex $arrivals 0] [lindex $arrivals end] [dict size $pins]]

  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    error "no single reference register for $clock: $chosen"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts [format "VIEWS reference %s %s early %.3f late %.3f" $clock [get_full_name $pin] $early $late]
  puts $reference [list set reference_arrival($clock) [list $early $late]]

  # Register paths inside the clock, clock-gate enables included, stand for the model's minimum period. One path
  # more than there are outputs leaves at least one endpoint inside the block.
  set worst ""
  set limit [expr {[llength [all_outputs]] + 1}]
  foreach path [find_timing_paths -from [all_registers -clock $clock] -path_delay max -group_path_count $limit -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_name [get_property $path endpoint_clock]] ne $clock || [$endpoint is_top_level_port]} {
      continue
    }
    set worst [expr {$worst eq "" ? [get_property $path slack] : min($worst, [get_property $path slack])}]
  }
  if {$worst eq ""} {
    error "no register path inside $clock"
  }
  puts [format "VIEWS internal %s %.2f" $clock $worst]
}
close $reference

report_port_groups
