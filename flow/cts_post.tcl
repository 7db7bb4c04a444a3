# macro clocks
# Each macro gets a buffer of its own beside its clock pins, because the two
# pins load a leaf net with 50 fF and would make its registers late. The
# buffer first hangs from the nearest tree net of the macro's clock, and
# then moves up the tree, one level a step, while the macro clock comes
# later than 50 ps before the mean register arrival. That lead would cover
# the macro's 50 ps hold on its inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_lead 50.0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $hold_lead}]
puts [format "cts: mean register clock arrival %.1f ps, macro target %.1f ps" $mean_arrival $target]

# tree nets with the net that their buffers hang from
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
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$inst getLocation] x y
  lappend tree_nets [list [$output getNet] [$root getName] $x $y]
}

set buffers {}
set macro_index 0
foreach inst_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $inst_name]
  set pins [lsearch -all -inline -exact -index 0 $::macro_clock_pins $inst_name]
  set original_net [lindex $pins 0 2]
  lassign [[$inst findITerm [lindex $pins 0 1]] getAvgXY] found pin_x pin_y

  set best [$block findNet $original_net]
  set best_distance 1e12
  foreach candidate $tree_nets {
    lassign $candidate net root x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$root eq $original_net && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$macro_index"]
  set net [odb::dbNet_create $block "macro_clock_$macro_index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 1]] connect $net
  }
  lappend buffers [list $buffer [get_pins $inst_name/[lindex $pins 0 1]]]
  incr macro_index
}
global_connect
detailed_placement

# A net higher up comes earlier but lies farther away, so each buffer keeps
# the feed at which its macro clock came nearest the target.
set nearest [dict create]
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $buffers {
    lassign $entry buffer pin
    set arrival [get_property $pin arrival_max_rise]
    set feed [[$buffer findITerm A] getNet]
    if {![dict exists $nearest $buffer] || abs($arrival - $target) < abs([lindex [dict get $nearest $buffer] 1] - $target)} {
      dict set nearest $buffer [list $feed $arrival]
    }
    if {$arrival <= $target} {
      continue
    }
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
dict for {buffer best} $nearest {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
}
estimate_parasitics -placement
set macro_arrivals [lmap entry $buffers {get_property [lindex $entry 1] arrival_max_rise}]
puts [format "cts: %d macros clocked through buffers of their own, arrivals %.1f to %.1f ps" \
  $macro_index [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# timing repair against the constraints as signed off
# The platform bars the HB delay cells with the other xp cells. Hold repair
# of the short scan links needs several buffers each without them.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
