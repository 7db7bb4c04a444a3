foreach library [split $::env(ECO_LIBS)] {
  read_liberty $library
}
read_db $::env(ECO_IN)
source flow/rc.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: $::env(ECO_CORNER) worst setup slack $setup, worst hold slack $hold"

# paths through the cells that the patch added
if {[info exists ::env(ECO_CELLS)]} {
  set names {}
  set file [open $::env(ECO_CELLS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "added"} {
      lappend names [lindex $line 1]
    }
  }
  close $file
  set pins [get_pins -of_objects [get_cells $names]]
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    puts "eco: $::env(ECO_CORNER) $label slack through the new cells $slack"
    report_checks -through $pins -path_delay $delay -digits 2
  }
}
