# Above M3 the router keeps a tenth of the tracks back, not the platform's
# quarter. At the quarter the misses were single tracks in the gcells that
# straddle macro pin edges and channel mouths, all with free tracks. M2 and
# M3 keep the quarter for pin access. This is set here, not in the
# floorplan, so that placement does not pack the cells to it.
set_global_routing_layer_adjustment M4-M7 0.10

# input buffers
# Timing repair can take the buffer off an input port, so that the port
# meets logic directly. Each such port gets a buffer back before routing.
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
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$restored -net_name port_net_$restored
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
}
puts "input buffers: $restored ports buffered again"
