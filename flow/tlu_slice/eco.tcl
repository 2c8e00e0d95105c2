# One ECO round on a routed slice database: the edit scripts of ECO_EDITS, then incremental routing
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Constraints with the tree built
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires, read for each corner
# Nets that the edits change lose theirs and are timed without wire until they are routed: mixed
# with estimates, the parasitics stop the repair (EST-0104), and estimates from global routing read
# hold up to 14 ps better than the extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set round $::env(ECO_ROUND)
write_spef $::env(OBJECTS_DIR)/${round}_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Start state, to find what the edits touch
remove_fillers
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

# Edits of this round
foreach edits $::env(ECO_EDITS) {
  source $edits
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legal placement, moving only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, moved or were resized
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "Nets changed: [dict size $touched]"

# Incremental global route, then detailed route of the whole slice
# The detailed router can't route an ECO over the wires already there. With the guides of all
# nets its first pass found a million violations and it crashed (checkConnectivity), and with
# the changed nets' guides alone a third of that pass found 400,000. So a round that changed
# anything routes every signal net again from its global route, in about 80 minutes on 4 threads.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${round}_congestion.rpt
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
