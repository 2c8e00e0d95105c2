# Trim round of the top's closing ECO, on the check round's routed database: setup on the routed
# extraction, cells sized up or swapped only, and only the nets of the cells that change or move
# routed again. The two rounds before it route the whole top again from its guides, which moves
# a path by tens of ps between its repair and its extraction (run 409: the check round repaired
# the south strip's reset to u_flush_port/flush_tile[24] to +3.1 ps, and it routed to -3.8 ps);
# here the rest of the routing stays as it is, so what is repaired is what is judged.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints as in the rounds before (flow/tlu_top/eco.tcl)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en scan_mode}]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_trim_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_trim_start.spef
}
puts "ECO trim start:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup with the views' check arcs derated as in the rounds before; a resized cell keeps its
# nets' routed parasitics, which the trim's own routing then changes only at its pins
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap"
puts "ECO trim after the edits:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only resized cells may move: every other cell is locked through legalisation
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets of every cell that changed its master or its place lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO trim: [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_trim_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_trim_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
