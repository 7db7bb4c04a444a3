set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# north-east keep-out
# The square is measured from the core corner and runs on to the die edge,
# so the placeable core loses exactly 900 um2.
set keepout_size [expr {30 * $dbu}]
set keepout_x [expr {[$core xMax] - $keepout_size}]
set keepout_y [expr {[$core yMax] - $keepout_size}]
set keepout_ux [$die xMax]
set keepout_uy [$die yMax]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block $keepout_x $keepout_y $keepout_ux $keepout_uy
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y $keepout_ux $keepout_uy
}
puts "keep-out: ([um $keepout_x] [um $keepout_y]) to ([um $keepout_ux] [um $keepout_uy]), no rows, no cells, no wires on M1 to M5"

# macros
# Pairs stand back to back (R0 then MY), so each pin edge faces a channel.
# The rename records sit along the north edge west of the keep-out and the
# retire records in two groups of four along the south edge.
set rename_macros {}
set retire_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "macro $name has no bank number in its name"
  }
  set record [lindex [split $name .] end-1]
  if {[string match *rename* $record]} {
    lappend rename_macros [list $bank $name]
  } elseif {[string match *retire* $record]} {
    lappend retire_macros [list $bank $name]
  } else {
    error "macro $name is neither a rename nor a retire record"
  }
}
if {[llength $rename_macros] != 8 || [llength $retire_macros] != 8} {
  error "expected 8 rename and 8 retire macros, found [llength $rename_macros] and [llength $retire_macros]"
}
set rename_macros [lmap entry [lsort -integer -index 0 $rename_macros] {lindex $entry 1}]
set retire_macros [lmap entry [lsort -integer -index 0 $retire_macros] {lindex $entry 1}]

set master [[$block findInst [lindex $rename_macros 0]] getMaster]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set macro_step [expr {ceil([um [$master getWidth]] / $site_width) * $site_width}]
set macro_height [um [$master getHeight]]
set channel [expr {150 * $site_width}]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# The mirrored macro abuts its partner exactly. Their obstructions then
# merge, where a gap of a few nanometres would break metal spacing.
proc place_pairs {names x y step channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {2 * $step + $channel}]
  set index 0
  foreach {first second} $names {
    place_macro -macro_name $first -location [list [expr {$x + $index * $pitch}] $y] -orientation R0
    set box [[$block findInst $first] getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    place_macro -macro_name $second -location $location -orientation MY -exact
    incr index
  }
}

set group_width [expr {4 * $macro_step + $channel}]
place_pairs [lrange $retire_macros 0 3] [expr {$core_x + $channel}] $core_y $macro_step $channel
set east_x [expr {$core_x + floor(($core_ux - $channel - $group_width - $core_x) / $site_width) * $site_width}]
place_pairs [lrange $retire_macros 4 7] $east_x $core_y $macro_step $channel
puts [format "south gap between the retire groups: %.2f um" [expr {$east_x - $channel - ($core_x + 2 * $channel + $group_width)}]]

set row_width [expr {8 * $macro_step + 3 * $channel}]
set span [expr {[um $keepout_x] - $core_x}]
set north_x [expr {$core_x + floor(($span - $row_width) / 2 / $site_width) * $site_width}]
set north_y [expr {$core_y + floor(($core_uy - $macro_height - $core_y) / $row_height) * $row_height}]
place_pairs $rename_macros $north_x $north_y $macro_step $channel

foreach name [concat $rename_macros $retire_macros] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-60s %-3s %8.3f %8.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

source $::env(FLOW_DIR)/scan.tcl
replace_scan_flops
