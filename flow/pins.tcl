# The core's floorplan keeps the pins of release 1.2, so every signal pin
# gets the shape that release's abstract gives it, fixed, and the pin placer
# that follows has none left to place. The sides follow the data flow: dec_
# on the west edge, dis_ on the east edge below the keep-out, exe_ and cmt_
# in the gap between the south macro groups, and the ring, scan, clock and
# reset pins on the north edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set shapes [open $::env(FLOW_DIR)/pins_release_1.2.txt]
while {[gets $shapes line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "pins: no port $name or no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
}
close $shapes

set missing {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: ports without a place: $missing"
}
puts "pins: $signal_pins signal pins placed as in release 1.2"
