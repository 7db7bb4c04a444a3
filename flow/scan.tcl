proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that clocks it.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Removes the tie cells and buffers that drove the scan outputs low.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc stitch_scan_chains {core_chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set core_flops {}
  set ring_flops {}
  set sources [dict create]

  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $sources $net_name]} {
      dict set sources $net_name [clock_source $clock_net]
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set entry [list $row $key [$inst getName]]
    switch [dict get $sources $net_name] {
      core_clk { lappend core_flops $entry }
      ring_clk { lappend ring_flops $entry }
      default { error "scan: [$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
  }

  # snake through bands of 20 rows, then cut into chains of equal length
  set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] {lindex $entry 2}]
  set ring_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ring_flops]] {lindex $entry 2}]
  set total [llength $core_order]
  set chains {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $total / $core_chains}]
    set last [expr {($i + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
  }
  lappend chains $ring_order

  set index 0
  foreach chain $chains {
    # A chain that ends on a synchronizer's first stage would carry a
    # metastable value straight to the scan output.
    if {[string match *first_stage* [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_$name"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied_net [$output getNet]
    $output disconnect
    if {$tied_net ne "NULL"} {
      remove_unloaded $tied_net
    }
    $output connect $previous
    puts "scan: chain $index has [llength $chain] flops"
    incr index
  }
}

# The first stitch runs before the clock tree exists, so consecutive flops
# can sit under different leaf clocks and each such link needs hold cells.
# After the tree, the chains are stitched again: flops that share a leaf
# clock net are linked together, the groups follow one another in a snake
# through their centres, and the chains are cut into equal lengths.
proc restitch_scan_chains {core_chains band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set groups [dict create]
  set sources [dict create]

  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $sources $net_name]} {
      dict set sources $net_name [clock_source $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend groups $net_name [list $x $y [$inst getName]]
  }

  # group centres in a snake of bands
  set core_groups {}
  set ring_groups {}
  dict for {net_name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set row [expr {($sum_y / $count) / $band}]
    set key [expr {$row % 2 ? -$centre_x : $centre_x}]
    set entry [list $row $key $net_name]
    switch [dict get $sources $net_name] {
      core_clk { lappend core_groups $entry }
      ring_clk { lappend ring_groups $entry }
      default { error "scan: flops on $net_name are clocked by neither core_clk nor ring_clk" }
    }
  }

  set orders {}
  foreach group_list [list $core_groups $ring_groups] {
    set order {}
    set last_x 0
    set last_y 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group_list]] {
      # nearest neighbour inside the group, from the end of the last one
      set members [dict get $groups [lindex $entry 2]]
      while {[llength $members] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
          lassign $member x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $members $best] last_x last_y name
        lappend order $name
        set members [lreplace $members $best $best]
      }
    }
    lappend orders $order
  }
  lassign $orders core_order ring_order

  set total [llength $core_order]
  set chains {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $total / $core_chains}]
    set last [expr {($i + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
  }
  lappend chains $ring_order

  # chain inputs and outputs as the first stitch and the port buffers left them
  set inputs {}
  set output_pins {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend inputs $net
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "scan: scan_out\[$index\] has no output buffer"
    }
    lappend output_pins [[$driver getInst] findITerm A]
  }

  # old links off, then the new ones
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
      }
      $si disconnect
    }
  }
  foreach pin $output_pins {
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }

  set index 0
  foreach chain $chains {
    if {[string match *first_stage* [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set previous [lindex $inputs $index]
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [lindex $output_pins $index] connect $previous
    puts "scan: chain $index restitched with [llength $chain] flops"
    incr index
  }

  # buffers left driving nothing
  set removed 0
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      set removed [expr {$removed + [remove_unloaded_buffers $net]}]
    }
  }
  puts "scan: [dict size $groups] leaf clock groups, $removed buffers of the old links removed"
}

proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input eq "NULL"} {
    return 1
  }
  return [expr {1 + [remove_unloaded_buffers $input]}]
}
