# M6 over the macros
# Over a macro M6 is the only horizontal layer left to signals, and the
# straps there took the tracks that the channel wiring needs. The straps are
# cut back to the channels, where they still join M5 to M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M6]
set dbu [$block getDbUnitsPerMicron]

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spans [lsort -integer -index 1 [lsort -integer -index 0 $spans]]
set merged {}
foreach span $spans {
  lassign $span x1 y1 x2 y2
  set last [lindex $merged end]
  if {$last ne "" && [lindex $last 1] == $y1 && $x1 - [lindex $last 2] < $dbu} {
    lset merged end 2 [expr {max($x2, [lindex $last 2])}]
  } else {
    lappend merged $span
  }
}

set cut 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set covering {}
      foreach span $merged {
        lassign $span x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          lappend covering $span
        }
      }
      if {[llength $covering] == 0} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
          odb::dbSBox_destroy $box
          incr cut
        }
        continue
      }
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set start [$box xMin]
      set pieces {}
      foreach span [lsort -integer -index 0 $covering] {
        lappend pieces $start [lindex $span 0]
        set start [lindex $span 2]
      }
      lappend pieces $start [$box xMax]
      foreach {x1 x2} $pieces {
        if {$x2 - $x1 >= $dbu} {
          odb::dbSBox_create $swire $layer $x1 [$box yMin] $x2 [$box yMax] STRIPE
        }
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "pdn: $cut M6 straps and vias cut back from [llength $merged] macro spans"
