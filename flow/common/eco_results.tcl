# Final results of a closing ECO, shared by the slice and the top

# Database, constraints, DEF and netlist
proc write_final_results {} {
  global_connect
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}

# Parasitics, read for each corner
# Read once into several corners, the fast corner's hold was 6 ps off sign-off's.
proc read_final_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Timing by corner, then clock pins over 60 ps at the typical corner, where sign-off judges
# clock slew
proc report_final_timing {} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -scenes slow -fields {slew cap} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap} -digits 1

  set over 0
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set text [sta::redirect_string_end]
    regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall
    if {max($rise, $fall) > 60} {
      puts "Clock slew over 60 ps: [string trim $text]"
      incr over
    }
  }
  puts "Clock pins over 60 ps at TT: $over"
}
