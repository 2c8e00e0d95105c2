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

source [file join [file dirname [info script]] .. common remove_buffer.tcl]

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_routed 0
# The endpoints first, since a change to the netlist invalidates the path ends that STA found;
# pin objects throughout, since the registers' names hold brackets that a pattern would read
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend hold_ends [list [[$end path] pin] [sta::time_sta_ui [$end slack]]]
}
foreach hold_end $hold_ends {
  lassign $hold_end pin before
  set pin_name [get_full_name $pin]
  set inst "NULL"
  # By the cell object, since the database escapes the brackets in its names
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    set inst [sta::sta_to_db_inst $cell]
  }
  if {$inst eq "NULL"} {
    puts [format "ECO hold: %s at %.1f ps is not a pin of a top cell; left" $pin_name $before]
    continue
  }
  # The delay cell goes beside the pin, which for a partition's pin is on the partition's edge
  # rather than at the instance's origin (run 126: u_slice3/scan_in[2] got its cell at the
  # slice's south-west corner)
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  # insert_buffer takes -buffer_name as a stem and makes it unique with a number of its own, so
  # the cell is named by what it returns
  set stem hold_routed_[incr hold_routed]
  set name [get_full_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name $stem -net_name ${stem}_net]]
  # The smallest cell that brings hold within the margin, or the largest that keeps setup at
  # 5 ps or more; none if even the smallest takes setup under 5 ps
  set chosen ""
  foreach cell $hold_cells {
    if {$chosen ne ""} {
      replace_cell $name $cell
    }
    if {[hold_routed_slack $pin max] < 5.0} {
      if {$chosen ne ""} {
        replace_cell $name $chosen
      }
      break
    }
    set chosen $cell
    if {[hold_routed_slack $pin min] >= $hold_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffer [[ord::get_db_block] findInst $name]
    incr hold_routed -1
    puts [format "ECO hold: %s at %.1f ps left, since a delay cell takes its setup under 5 ps" $pin_name \
      [hold_routed_slack $pin min]]
    continue
  }
  puts [format "ECO hold: %s from %.1f ps to %.1f ps with %s %s (setup %.1f ps)" $pin_name $before \
    [hold_routed_slack $pin min] $chosen $name [hold_routed_slack $pin max]]
}
puts "ECO hold: $hold_routed delay cells on the routed extraction"
