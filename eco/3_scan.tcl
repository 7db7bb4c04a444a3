read_db $::env(ECO_IN)
set block [ord::get_db_block]
set touched {}

# the flop whose scan input a net reaches, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst [$iterm getNet]]
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne {}} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# chains as stitched, each flop with its chain
set chain_of [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set found [next_flop $net]
    if {$found eq {}} {
      break
    }
    set inst [lindex $found 0]
    dict set chain_of [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  puts "eco: chain $chain holds $length flops before the patch"
}

# the buffers and inverters from a net to the next scan input, in order
proc scan_path {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm]
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set rest [scan_path [$output getNet]]
          if {$rest ne {}} {
            return [linsert $rest 0 $iterm]
          }
        }
      }
    }
  }
  return {}
}

# Links a new flop in behind the anchor, which shares its leaf clock. Where
# the link to the anchor's successor runs through hold cells of its own,
# they start at the new flop from then on; a link through shared buffers is
# cut over at the successor's pin instead.
proc link_after {anchor inst} {
  set anchor_output [[$anchor findITerm QN] getNet]
  set path [scan_path $anchor_output]
  if {$path eq {}} {
    error "eco: [$anchor getName] ends its chain"
  }
  set output [[$inst findITerm QN] getNet]
  set first [lindex $path 0]
  set dedicated [expr {[llength $path] > 1}]
  foreach iterm [lrange $path 1 end] {
    if {[llength [[$iterm getNet] getITerms]] != 2 || [llength [[$iterm getNet] getBTerms]] != 0} {
      set dedicated 0
    }
  }
  [$inst findITerm SI] connect $anchor_output
  if {!$dedicated} {
    set first [lindex $path end]
  }
  lappend ::touched [[$first getNet] getName]
  $first disconnect
  $first connect $output
  lappend ::touched [$anchor_output getName] [$output getName]
  return $dedicated
}

set file [open $::env(ECO_CELLS)]
set registers {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "added" && [string match SDFH* [lindex $line 2]]} {
    lappend registers [lindex $line 1]
  }
}
close $file

# The ring flop joins chain 15 and a core flop the chain of the nearest core
# flop on its own leaf clock. A second synchronizer stage follows its first,
# so that no chain ends on a first stage.
foreach name [lsort $registers] {
  set inst [$block findInst $name]
  set clock_name [[[$inst findITerm CLK] getNet] getName]
  set ring [string match *ring_clk* $clock_name]
  if {[regsub {second_stage} $name first_stage first_name] && [lsearch $registers $first_name] >= 0} {
    set dedicated [link_after [$block findInst $first_name] $inst]
    dict set chain_of $name [dict get $chain_of $first_name]
    puts "eco: $name follows $first_name in chain [dict get $chain_of $name],\
      [expr {$dedicated ? "hold cells of the link kept" : "linked at the pin"}]"
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set best ""
  set best_key {}
  dict for {other chain} $chain_of {
    if {($chain == 15) != $ring || [lsearch $registers $other] >= 0} {
      continue
    }
    set candidate [$block findInst $other]
    if {[next_flop [[$candidate findITerm QN] getNet]] eq {}} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set key [list [expr {[[$candidate findITerm CLK] getNet] ne $clock_net}] [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $candidate
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no chain for $name"
  }
  set dedicated [link_after $best $inst]
  dict set chain_of $name [dict get $chain_of [$best getName]]
  puts "eco: $name follows [$best getName] in chain [dict get $chain_of $name],\
    [expr {[lindex $best_key 0] ? "another" : "the same"}] leaf clock, [expr {[lindex $best_key 1] / 1000.0}] um away,\
    [expr {$dedicated ? "hold cells of the link kept" : "linked at the pin"}]"
}

foreach name $registers {
  if {[[[$block findInst $name] findITerm SI] getNet] eq "NULL"} {
    error "eco: $name has no scan input"
  }
}
set file [open $::env(ECO_OUT_NETS) w]
puts $file [join [lsort -unique $touched] \n]
close $file
write_db $::env(ECO_OUT)
