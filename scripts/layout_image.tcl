foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_south [ord::dbu_to_microns [$die yMin]]
set die_east [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]

# macro groups by record
set macros {rename {} retire {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set record [expr {[string match "*.u_rename.*" [$inst getName]] ? "rename" : "retire"}]
    dict lappend macros $record $inst
  }
}

# middle of the extent of the pins whose names match any of the patterns
proc pin_center {block patterns} {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        break
      }
    }
  }
  if {$xs eq {}} {
    error "no pin matches $patterns"
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc draw_layout {} {
  global block core_east core_north die_west die_south die_east die_north macros

  # cells, macros, blockages and pins, without wires, supply grid and fill
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  # macros by record
  foreach {record group} {rename 1 retire 2} {
    foreach inst [dict get $macros $record] {
      gui::highlight_inst [$inst getName] $group
    }
  }
  add_label -position [list $die_west [expr {$die_south - 5}]] -anchor "top left" -color yellow -size 12 \
    "rename-record macros"
  add_label -position [list $die_east [expr {$die_south - 5}]] -anchor "top right" -color cyan -size 12 \
    "retire-record macros"

  # the specification's 30 x 30 um keep-out at the north-east corner of the core
  set keepout_west [expr {$core_east - 30.0}]
  set keepout_south [expr {$core_north - 30.0}]
  gui::add_ruler $keepout_west $keepout_south $core_east $keepout_south "" keepout_south
  gui::add_ruler $keepout_west $keepout_south $keepout_west $core_north "" keepout_west
  add_label -position [list [expr {$keepout_west + 15}] [expr {$keepout_south + 15}]] -anchor center \
    -color white -size 14 "keep-out"

  # pin groups by edge
  set west [pin_center $block {dec_*}]
  set east [pin_center $block {dis_*}]
  set south [pin_center $block {exe_* cmt_*}]
  set north [pin_center $block {ring_* scan_* core_*}]
  add_label -position [list [expr {$die_west - 7}] [lindex $west 1]] -anchor "right center" -color white -size 12 \
    "dec_"
  add_label -position [list [expr {$die_east + 7}] [lindex $east 1]] -anchor "left center" -color white -size 12 \
    "dis_"
  add_label -position [list [lindex $south 0] [expr {$die_south - 5}]] -anchor "top center" -color white -size 12 \
    "exe_, cmt_"
  add_label -position [list [lindex $north 0] [expr {$die_north + 5}]] -anchor "bottom center" -color white \
    -size 12 "ring_, scan_, clocks, resets"

  save_image -area [list [expr {$die_west - 22}] [expr {$die_south - 12}] [expr {$die_east + 22}] \
    [expr {$die_north + 12}]] -width 1000 $::env(LAYOUT_IMAGE)
}

# Display controls work only in the GUI, so the drawing runs there, and the
# offscreen platform keeps its window hidden.
gui::show draw_layout false
