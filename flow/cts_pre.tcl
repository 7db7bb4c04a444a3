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
