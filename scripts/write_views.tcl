foreach library [split $::env(VIEW_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
file mkdir $::env(VIEW_DIR)

# abstract
write_abstract_lef $::env(VIEW_DIR)/rename_retire.lef

# one corner a session, from constraints without the slow driving cell
if {$::env(VIEW_CORNER) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  source $::env(VIEW_RC)
  set_extraction_rules_file $::env(VIEW_RULES)
  extract_parasitics -for_timing -ext_model_file $::env(VIEW_RULES)
  write_timing_model $::env(VIEW_DIR)/rename_retire_$::env(VIEW_CORNER).lib
}
