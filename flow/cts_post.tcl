# clock roots
# A clock port that meets several cells hands the slew from outside the
# block straight to the clock gates and buffers behind it, so the block's
# own register timing would depend on the driver in the top. Each clock
# port drives a single buffer at its pin, which takes that slew.
set block [ord::get_db_block]
set root_master BUFx12_ASAP7_75t_L
foreach clock_name {core_clk ring_clk} {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "cts: no clock port $clock_name"
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "cts: $clock_name drives one root buffer, [[[lindex $loads 0] getInst] getName]"
    continue
  }
  # The buffer and its net get a number after the names given.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $root_master -net $clock_name \
    -buffer_name clkbuf_root_$clock_name -net_name clknet_root_$clock_name]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: $clock_name met [llength $loads] cells, root buffer [$buffer getName] inserted at its pin"
}
detailed_placement
estimate_parasitics -placement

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

# tree nets that took gates
# A gate hung on a tree net loads that net beyond the tree's slew aim, and
# a slow edge there slows every branch below it and the gates' own setup.
# The driving buffer of each such net is sized up until the net meets the
# aim again.
proc size_tree_drivers {nets} {
  set aim 65.0
  set masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  foreach net [lsort -unique $nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set pin [get_pins [$buffer getName]/Y]
    set before [get_property $pin slew_max_rise]
    if {$before <= $aim} {
      continue
    }
    foreach master $masters {
      replace_cell [get_cells [$buffer getName]] $master
      estimate_parasitics -placement
      if {[get_property $pin slew_max_rise] <= $aim} {
        break
      }
    }
    puts [format "cts: %s sized to %s for %s, slew %.1f -> %.1f ps" [$buffer getName] $master [$net getName] \
      $before [get_property $pin slew_max_rise]]
  }
}
size_tree_drivers [lmap choice [dict values $best] {lindex $choice 0}]
detailed_placement
estimate_parasitics -placement

set macro_arrivals [lmap entry $gates {get_property [lindex $entry 1] arrival_max_rise}]
puts [format "cts: %d macro clock pins clocked through gates of their own, arrivals %.1f to %.1f ps, tree levels %s" \
  [llength $gates] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
  [lsort -integer [lmap choice [dict values $best] {lindex $choice 2}]]]

# input registers
# The port budgets count from the mean register arrival, and the registers
# that take the decode and completion ports sit behind large clock gates
# whose subtrees end after the mean, so every short input path needed hold
# cells. Each gate of such registers is hung one or two tree levels higher
# where that brings its registers nearer the mean.
# The mean is taken again, since the macro gates and the sizing above move it.
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set input_target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "cts: mean register clock arrival %.1f ps after the macro gates" $input_target]
set input_registers [dict create]
foreach pin [get_fanout -from [get_ports {dec_uop* dec_valid exe_*}] -endpoints_only -flat] {
  set instance [$pin instance]
  set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
  if {$clock_pin ne "" && ![string match ICG* [[[$block findInst [get_full_name $instance]] getMaster] getName]]} {
    dict set input_registers [get_full_name $instance] $clock_pin
  }
}
set input_gates [dict create]
dict for {name clock_pin} $input_registers {
  set net [[$block findInst $name] findITerm CLK]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend input_gates [[$driver getInst] getName] $clock_pin
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set input_nets {}
dict for {gate_name pins} $input_gates {
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  set candidates [list [$clock_iterm getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set driver [[lindex $candidates end] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  set best_net ""
  set best_arrival 0
  foreach net $candidates {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$best_net eq "" || abs($arrival - $input_target) < abs($best_arrival - $input_target)} {
      set best_net $net
      set best_arrival $arrival
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best_net
  lappend input_nets $best_net
  puts [format "cts: %s with %d input registers at %.1f ps (target %.1f), on %s" $gate_name [llength $pins] \
    $best_arrival $input_target [$best_net getName]]
}
estimate_parasitics -placement
size_tree_drivers $input_nets
detailed_placement
estimate_parasitics -placement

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
source $::env(PROJECT_TOOL_PROCS)
repair_timing_missed_hold_only
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
