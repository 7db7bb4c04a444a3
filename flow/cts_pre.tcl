# Take the macros off the clock before the tree is built. The tree builder
# would give them a macro tree of their own, clocked well apart from their
# registers, and hold repair would pay for it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"
