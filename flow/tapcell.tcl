tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row piece, the short ones in the macro channels included, needs a tap
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getLocation]
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach location $taps {
    lassign $location x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend untapped [$row getName]
  }
}
if {[llength $untapped] > 0} {
  error "tapcell: rows without a tap: $untapped"
}
puts "tapcell: [llength $taps] taps, every one of [llength [$block getRows]] rows has one"
