# Timing repair can take the buffer off an input port, so that the port
# meets logic directly. Each such port gets a buffer back.
set block [ord::get_db_block]
set restored 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in {core_clk ring_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {$bare} {
    set suffix [llength [$block getInsts]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$suffix -net_name port_net_$suffix
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
}
puts "input buffers: $restored ports buffered again"
