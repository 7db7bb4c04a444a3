# Take the macros' clock gates off the clock before the tree is built. The
# tree builder would give them a macro tree of their own, clocked well apart
# from their registers, and hold repair would pay for it.
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend ::macro_clock_gates [list [$gate getName] [[$clock_pin getNet] getName] \
      "[$inst getName]/[[$iterm getMTerm] getName]"]
    $clock_pin disconnect
  }
}
puts "cts: [llength $::macro_clock_gates] macro clock gates taken off the clock"

# Each register clock gate is sized for its own registers, so that it can
# drive them without a buffer of the tree behind it.
set gate_sizes {8 ICGx1_ASAP7_75t_L 16 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L 32 ICGx4_ASAP7_75t_L 1000000 ICGx5_ASAP7_75t_L}
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set sinks [llength [$output getITerms]]
  foreach {most master} $gate_sizes {
    if {$sinks - 1 <= $most} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
}
puts "cts: $resized register clock gates sized for their loads"
