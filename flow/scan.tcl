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
