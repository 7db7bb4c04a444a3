foreach library [split $::env(ECO_LIBS)] {
  read_liberty $library
}
read_db $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set added {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc find_net {kind name} {
  switch $kind {
    old {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
      }
      return $net
    }
    new - register {
      set net [$::block findNet "eco_net$name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net$name"]
      }
      return $net
    }
    default {
      error "eco: unknown source kind $kind"
    }
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

# A reader that only passes the value on to scan inputs belongs to the
# chain, not to the function.
proc scan_only {inst} {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach reader [$net getITerms] {
      if {$reader eq $iterm} {
        continue
      }
      set pin [[$reader getMTerm] getName]
      if {$pin eq "SI"} {
        continue
      }
      if {![scan_only [$reader getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# edits
set edits [open $::env(ECO_EDITS)]
set lines [split [read $edits] \n]
close $edits
set registers {}
set inserted 0

foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {
      lassign $fields - name master sibling_name
      if {![regsub {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master]} {
        error "eco: no scan flop for $master"
      }
      set sibling [$block findInst $sibling_name]
      if {$sibling eq "NULL"} {
        error "eco: no register $sibling_name to take the clock from"
      }
      set inst [new_inst $scan_master $name]
      foreach pin {CLK SE} {
        connect $inst $pin [[$sibling findITerm $pin] getNet]
      }
      lappend registers $name
      puts "eco: register $name ($scan_master) clocked as $sibling_name"
    }
    output {
      lassign $fields - name pin net_name
      connect [$block findInst $name] $pin [find_net register $net_name]
    }
    cell {
      lassign $fields - name master
      new_inst $master "eco$name"
    }
    pin {
      lassign $fields - name pin kind net_name
      connect [$block findInst "eco$name"] $pin [find_net $kind $net_name]
    }
    insert {
      lassign $fields - net_name form signal
      set net [find_net old $net_name]
      set value [find_net register $signal]
      set readers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [scan_only [$iterm getInst]]} {
          continue
        }
        lappend readers $iterm
      }
      if {[llength [$net getBTerms]] > 0} {
        error "eco: $net_name drives a port"
      }
      if {[string match *_not $form]} {
        set inverter [new_inst INVx1_ASAP7_75t_R "eco_insert${inserted}_inverter"]
        set inverted [odb::dbNet_create $block "eco_insert${inserted}_inverted"]
        connect $inverter A $value
        connect $inverter Y $inverted
        set value $inverted
      }
      set master [expr {[string match and* $form] ? "AND2x2_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
      set gate [new_inst $master "eco_insert$inserted"]
      set output [odb::dbNet_create $block "eco_insert${inserted}_out"]
      connect $gate A $net
      connect $gate B $value
      connect $gate Y $output
      foreach iterm $readers {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        connect $inst $pin $output
      }
      puts "eco: $net_name takes $form of $signal through [$gate getName], [llength $readers] readers moved"
      incr inserted
    }
    connect {
      lassign $fields - inst_name pin kind net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
      }
      connect $inst $pin [find_net $kind $net_name]
    }
    unused_register {
      error "eco: the patch removes register [lindex $fields 1], which this stage does not do"
    }
    default {
      error "eco: cannot read the edit '$line'"
    }
  }
}

# Logic that the patch leaves without readers is removed, and so is what
# only it read.
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr readers
      }
    }
    if {$readers > 0} {
      continue
    }
    foreach driver $drivers {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set other [$iterm getNet]
          if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
            set dead 0
          }
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
          lappend next [[$iterm getNet] getName]
          touch [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      set added [lsearch -all -inline -not -exact $added $inst]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
    }
  }
  set candidates [lsort -unique $next]
}

# new cells start at the centre of the cells they connect to
proc centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set place [centre $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# supply pins of the new cells
global_connect

set file [open $::env(ECO_OUT_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $::env(ECO_OUT_CELLS) w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $file "removed $line"
}
close $file

puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"
write_db $::env(ECO_OUT)
