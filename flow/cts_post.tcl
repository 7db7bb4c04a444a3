# macro clocks
# Each macro clock pin has a clock gate of its own beside the macro. The
# gate hangs from the tree net, at the level of the tree that brings its
# macro clock nearest 50 ps before the mean register arrival. That lead
# covers the macro's 50 ps hold on its inputs. At each level the nearest
# net is tried.
set block [ord::get_db_block]
set hold_lead 50.0
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $hold_lead}]
puts [format "cts: mean register clock arrival %.1f ps, macro target %.1f ps" $mean_arrival $target]

# tree nets with their root net and their level below it
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set root [[$inst findITerm A] getNet]
  set level 1
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
    incr level
  }
  lassign [$inst getLocation] x y
  lappend tree_nets [list [$output getNet] [$root getName] $level $x $y]
}
set levels [lsort -integer -unique [lmap entry $tree_nets {lindex $entry 2}]]

# the nearest net of each level, for each gate
set gates {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name original_net macro_pin
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  lassign [$gate getLocation] gate_x gate_y
  set nearest [dict create 0 [list [$block findNet $original_net] 0]]
  foreach candidate $tree_nets {
    lassign $candidate net root level x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$root eq $original_net && (![dict exists $nearest $level] || $distance < [lindex [dict get $nearest $level] 1])} {
      dict set nearest $level [list $net $distance]
    }
  }
  lappend gates [list $gate [get_pins $macro_pin] $nearest]
}

set best [dict create]
foreach level [linsert $levels 0 0] {
  foreach entry $gates {
    lassign $entry gate pin nearest
    if {[dict exists $nearest $level]} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex [dict get $nearest $level] 0]
    }
  }
  estimate_parasitics -placement
  foreach entry $gates {
    lassign $entry gate pin nearest
    if {![dict exists $nearest $level]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $best $gate] || abs($arrival - $target) < abs([lindex [dict get $best $gate] 1] - $target)} {
      dict set best $gate [list [lindex [dict get $nearest $level] 0] $arrival $level]
    }
  }
}
dict for {gate choice} $best {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $choice 0]
}
global_connect
detailed_placement
estimate_parasitics -placement
set macro_arrivals [lmap entry $gates {get_property [lindex $entry 1] arrival_max_rise}]
puts [format "cts: %d macro clock pins clocked through gates of their own, arrivals %.1f to %.1f ps, tree levels %s" \
  [llength $gates] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
  [lsort -integer [lmap choice [dict values $best] {lindex $choice 2}]]]

# scan chains along the leaf clocks
source $::env(FLOW_DIR)/scan.tcl
restitch_scan_chains 15 10.8

# timing repair against the constraints as signed off
# The platform bars the HB delay cells with the other xp cells. Hold repair
# of the short scan links needs several buffers each without them.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold_missed_only
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
