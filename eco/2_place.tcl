read_db $::env(ECO_IN)
set block [ord::get_db_block]

set added [dict create]
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $file

# Every start cell is locked, so the placer moves only the new ones. The
# fill gives way to them and comes back in the fill stage.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    puts "eco: placed $name at [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}], [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] um from its start"
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}
check_placement -verbose
write_db $::env(ECO_OUT)
