foreach library [split $::env(GATE_LIBS)] {
  read_liberty $library
}
read_db $::env(GATE_DB)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find from the timing at hand, so they are read once
# the wires are extracted, as in sign-off.
source $::env(GATE_RC)
source $::env(PROJECT_TOOL_PROCS)
use_extraction_rules $::env(GATE_RULES)
extract_for_timing $::env(GATE_RULES)
set ::clock_tree_built 1
puts "GATE sdc begin"
read_sdc $::env(GATE_SDC)
puts "GATE sdc end"

# timing at this corner
puts "GATE setup_wns [sta::worst_slack -max]"
puts "GATE setup_tns [sta::total_negative_slack -max]"
puts "GATE hold_wns [sta::worst_slack -min]"
puts "GATE reference [get_full_name [lindex [at_mean_arrival core_clk] end]]"
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

puts "GATE check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "GATE check_setup end"

# placement legality
puts "GATE placement begin"
check_placement -verbose
puts "GATE placement end"

# unrouted signal nets and unconnected supply pins
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "GATE unrouted_nets $unrouted"

set floating_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating_supply
    }
  }
}
puts "GATE floating_supply_pins $floating_supply"
