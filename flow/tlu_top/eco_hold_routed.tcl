# Hold once more, on the routed extraction
# The check round's hold repair (flow/tlu_slice/eco_hold.tcl) runs with the placement estimate
# switched on (flow/tlu_top/eco_check.tcl), and re-estimates the nets it looks at. On run 402's
# check round it found the reset synchroniser's output to core_reset_stage at -0.9 ps on the
# routed extraction, estimated it at +14.0 ps and changed nothing, and the reroute left -1.4 ps;
# repair_timing, run again after the extraction is read again, does the same. So the extraction
# is read again here for every net that it holds (the nets this round made keep their
# estimates), and each endpoint still under the hold margin gets a delay cell ahead of its pin,
# the smallest of HB1 to HB4 that brings it within the margin, unless that takes its setup slack
# under 5 ps. Where every endpoint is within the margin, as on revision one, nothing changes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
}
puts "ECO hold on the routed extraction read again:"
report_worst_slack -min -digits 1

proc hold_routed_slack {pin min_max} {
  set ends [find_timing_paths -to $pin -path_delay $min_max]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_routed 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  # Pin objects throughout, since the registers' names hold brackets that a pattern would read
  set pin [[$end path] pin]
  set pin_name [get_full_name $pin]
  set before [sta::time_sta_ui [$end slack]]
  set inst "NULL"
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  }
  if {$inst eq "NULL"} {
    puts [format "ECO hold: %s at %.1f ps is not a pin of a top cell; left" $pin_name $before]
    continue
  }
  set location [$inst getLocation]
  # insert_buffer takes -buffer_name as a stem and makes it unique with a number of its own, so
  # the cell is named by what it returns
  set stem hold_routed_[incr hold_routed]
  set name [get_full_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
    -location [list [expr {[lindex $location 0] / $microns}] [expr {[lindex $location 1] / $microns}]] \
    -buffer_name $stem -net_name ${stem}_net]]
  set chosen [lindex $hold_cells 0]
  foreach cell $hold_cells {
    if {$cell ne $chosen} {
      replace_cell $name $cell
    }
    set hold [hold_routed_slack $pin min]
    set setup [hold_routed_slack $pin max]
    if {$setup < 5.0} {
      # One step too far: back to the previous cell
      set previous [lindex $hold_cells [expr {max(0, [lsearch -exact $hold_cells $cell] - 1)}]]
      replace_cell $name $previous
      set chosen $previous
      break
    }
    set chosen $cell
    if {$hold >= $hold_margin} {
      break
    }
  }
  puts [format "ECO hold: %s from %.1f ps to %.1f ps with %s %s (setup %.1f ps)" $pin_name $before \
    [hold_routed_slack $pin min] $chosen $name [hold_routed_slack $pin max]]
}
puts "ECO hold: $hold_routed delay cells on the routed extraction"
