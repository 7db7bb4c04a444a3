foreach library [split $::env(VIEW_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
file mkdir $::env(VIEW_DIR)
set base $::env(VIEW_DIR)/rename_retire

# The DEF is written ahead of extraction, which drops the router's patches.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "slow"} {
  write_def ${base}.def
}

# Parasitics come before the constraints, so that the reference registers of the port budgets see the wires. A mode's
# constraints are written with the slow corner's parasitics.
if {[info exists ::env(VIEW_CORNER)]} {
  set spef ${base}_$::env(VIEW_CORNER).spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $spef
} else {
  set spef ${base}_slow.spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The mode's constraints are written with the reference pins resolved, so they read without the sign-off helper.
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -digits 4 ${base}_$::env(VIEW_MODE).sdc
} else {
  write_timing_model -library_name rename_retire_$::env(VIEW_CORNER) ${base}_$::env(VIEW_CORNER).lib
}

# abstract and netlist
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "slow"} {
  # The keep-out's routing blockages stay out of the abstract, so that the top can place and route its sensors there.
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keepouts} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef ${base}.lef

  # fill, tap and decap cells have no signal pins and stay out of the netlist
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only ${base}.v
}
