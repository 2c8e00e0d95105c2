# Beyond flow/tlu_slice/eco.tcl: the top's constraints, the tree unlocked, guides, and a full reroute
# The top's closing ECO on its routed database: the edit scripts of ECO_EDITS on the extraction,
# then the changed nets globally routed, the nets that cross the slices given straight guides
# again, the east-edge pins of large nets reached from outside the partitions, and the whole top
# routed again from its guides.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
# As in the clock stage: scan_en and scan_mode are 0 in functional operation and shift times their
# paths at 10 ns, so setup repair leaves them; hold repair does not.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires, read for each corner; nets that the edits change lose theirs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set round $::env(ECO_ROUND)
write_spef $::env(OBJECTS_DIR)/${round}_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
}
puts "ECO start:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
# The clock stage locked the tree; the clock edits move its leaf buffers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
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
source $::env(FASTROUTE_TCL)
global_route -start_incremental

foreach edits $::env(ECO_EDITS) {
  source $edits
}
puts "ECO after the edits, changed nets timed without wire:"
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
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    incr touched
  }
}
puts "ECO nets changed: $touched"

# Global route of the changed nets, straight guides, and the whole top routed again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${round}_congestion.rpt
source $::env(STRAIGHT_GUIDES_TCL)
source $::env(EAST_PIN_GUIDES_TCL)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
