foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
source $::env(PATHS_RC)

# routed stages on extracted wires, earlier ones on placement estimates
if {[info exists ::env(PATHS_RULES)] && $::env(PATHS_RULES) ne ""} {
  source $::env(PROJECT_TOOL_PROCS)
  extract_for_timing $::env(PATHS_RULES)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# worst path to each end under the limit, one line each
set limit $::env(PATHS_SLACK_MAX)
set count $::env(PATHS_COUNT)
set out [open $::env(PATHS_OUT) w]
puts $out "slack\tstart\tend\tarrival\trequired"
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $out [format "%.1f\t%s\t%s\t%.1f\t%.1f" $slack $start $end [get_property $path arrival] \
    [get_property $path required]]
}
close $out
puts "PATHS setup_wns [sta::worst_slack -max]"
puts "PATHS setup_tns [sta::total_negative_slack -max]"
puts "PATHS hold_wns [sta::worst_slack -min]"
puts "PATHS done"

# full paths to the ends named
if {[info exists ::env(PATHS_DETAIL)]} {
  foreach end $::env(PATHS_DETAIL) {
    report_checks -path_delay max -to [get_pins $end] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
