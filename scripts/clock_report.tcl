foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(REPORT_DB)] eq ".def"} {
  foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
  }
  read_def $::env(REPORT_DB)
} else {
  read_db $::env(REPORT_DB)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
# A routed layout is timed on its extracted wires. They are written out and
# read back, because some timers see an extraction only through SPEF.
if {[info exists ::env(REPORT_RULES)] && $::env(REPORT_RULES) ne ""} {
  extract_parasitics -ext_model_file $::env(REPORT_RULES)
  write_spef $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Walks a clock pin's net back to the port and tells whether a clock
# gate stands on the way.
proc behind_gate {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts [format "%-28s %6d" $label 0]
    return
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  return $mean
}

set block [ord::get_db_block]
foreach clock {core_clk ring_clk} {
  set gated {}
  set free {}
  set macros {}
  set gate_cache [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $arrival
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set key [$net getName]
    if {![dict exists $gate_cache $key]} {
      dict set gate_cache $key [behind_gate $net]
    }
    if {[dict get $gate_cache $key]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  puts "\n$clock clock arrival at the sinks (ps)"
  puts [format "%-28s %6s %9s %9s %9s %9s" branch sinks least mean most spread]
  set gated_mean [summary "behind a clock gate" $gated]
  set free_mean [summary "ungated" $free]
  summary "macro clock pins" $macros
  summary "all registers" [concat $gated $free]
  if {$gated_mean ne "" && $free_mean ne ""} {
    puts [format "gated against ungated mean  %9.1f" [expr {$gated_mean - $free_mean}]]
  }
}

# tree depth, as cells from the port to each register, and the cells by size
proc depth {net} {
  set cells 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    incr cells
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return $cells
}

foreach clock {core_clk ring_clk} {
  set levels [dict create]
  set depth_cache [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set key [$net getName]
    if {![dict exists $depth_cache $key]} {
      dict set depth_cache $key [depth $net]
    }
    dict incr levels [dict get $depth_cache $key]
  }
  puts "\n$clock cells from the port to a register: [lsort -integer -stride 2 -index 0 $levels]"
}

set masters [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts "clock tree cells by size: [lsort -stride 2 -index 0 $masters]"

puts ""
report_clock_skew -setup
report_clock_skew -hold
