set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_x [expr {[$core xMax] / double($dbu) - 30}]
set keepout_y [expr {[$core yMax] / double($dbu) - 30}]

# the exe_ and cmt_ pins stand in the gap between the two south macro groups
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getBBox] yMax] < $middle} {
    lappend south_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set south_macros [lsort -integer -index 0 $south_macros]
set gap_x [expr {[lindex $south_macros 3 1] / double($dbu) + 8}]
set gap_ux [expr {[lindex $south_macros 4 0] / double($dbu) - 8}]

# The outer macro channels at the south-west and south-east corners are
# full of macro wiring, so the side pins start above the macros.
set side_y [expr {[lindex $south_macros 0 2] / double($dbu) + 4}]

set groups [dict create \
  west  [list "left:$side_y-[expr {$die_height - 2}]" {dec_*}] \
  east  [list "right:$side_y-[expr {$keepout_y - 2}]" {dis_*}] \
  south [list "bottom:$gap_x-$gap_ux" {exe_* cmt_*}] \
  north [list "top:2-[expr {$keepout_x - 2}]" {ring_* scan_* core_clk ring_clk core_rst_n ring_rst_n}] \
]

set placed {}
dict for {side group} $groups {
  lassign $group region patterns
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region
  puts "pins: [llength $ports] on the $side edge, $region"
  set placed [concat $placed $ports]
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: ports without a side: $missing"
}
