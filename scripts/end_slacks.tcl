foreach library $::env(ENDS_LIBS) {
  read_liberty $library
}
read_db $::env(ENDS_DB)
source $::env(ENDS_RC)
source $::env(PROJECT_TOOL_PROCS)
use_extraction_rules $::env(ENDS_RULES)
extract_for_timing $::env(ENDS_RULES)
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
puts "ENDS reference [get_full_name [lindex [at_mean_arrival core_clk] end]]"

# slack at each end pin of the list, setup or hold as the list says
set ends [open $::env(ENDS_LIST)]
while {[gets $ends line] >= 0} {
  lassign [split $line "\t"] check pin
  set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
  puts "ENDS\t$check\t$pin\t[get_property [get_pins $pin] $property]"
}
close $ends
