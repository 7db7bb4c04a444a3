set port_groups {
  dec_ {dec_*}
  dis_ {dis_*}
  exe_ {exe_*}
  cmt_ {cmt_*}
  ring_ {ring_in_* ring_out_* ring_rst_n}
  scan_ {scan_*}
  core_rst_n {core_rst_n}
}

# {slack port} of the worst path, with the port at the end that args name
proc worst_path_of {side end args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path $end]]]
    }
  }
  return $worst
}

proc ports_of {patterns direction} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# One line for each group and side, "none" where no path is constrained.
proc report_port_groups {} {
  foreach {name patterns} $::port_groups {
    set inputs [ports_of $patterns input]
    set outputs [ports_of $patterns output]
    foreach side {max min} {
      set paths {}
      if {[llength $inputs]} {
        lappend paths [worst_path_of $side startpoint -from $inputs]
      }
      if {[llength $outputs]} {
        lappend paths [worst_path_of $side endpoint -to $outputs]
      }
      set paths [lsort -real -index 0 [lsearch -all -inline -not -exact $paths {}]]
      if {[llength $paths]} {
        lassign [lindex $paths 0] slack port
        puts [format "VIEWS slack %s %s %.2f %s" $name $side $slack $port]
      } else {
        puts "VIEWS slack $name $side none"
      }
    }
  }
}
