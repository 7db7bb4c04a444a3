foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The M8 and M9 meshes and the supply pins on them would cover the whole
# block, so the picture leaves them out. Only this session's copy of the layout loses them.
set hidden {M8 M9}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set top [[$via getTopLayer] getName]
      } else {
        set top [[$box getTechLayer] getName]
      }
      if {$top in $hidden} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
save_image -resolution 0.3 $::env(LAYOUT_IMAGE)
