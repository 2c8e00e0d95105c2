# Placed timing, utilization and picture of a partition after global placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Slack over both corners: setup binds at the slow one, hold at the fast one
set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# Functional paths apart from scan enable
# scan_en reaches every scan flop; before placement repair builds its tree, its unbuffered fanout
# hides the functional paths, so those are reported on their own.
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend functional_starts $port
  }
}
set functional_paths [find_timing_paths -path_delay max -from $functional_starts -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set functional_tns 0.0
foreach path $functional_paths {
  set functional_tns [expr {$functional_tns + [get_property $path slack]}]
}
set worst_functional [find_timing_paths -path_delay max -from $functional_starts -group_path_count 1]
set functional_wns [get_property [lindex $worst_functional 0] slack]
puts $summary "functional_wns_ps [format %.1f $functional_wns]"
puts $summary "functional_tns_ps [format %.1f $functional_tns]"
puts $summary "functional_failing_endpoints [llength $functional_paths]"
report_checks -path_delay max -from $functional_starts -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_functional_endpoints.rpt
report_checks -path_delay max -from $functional_starts -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_functional_paths.rpt

# Worst paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Utilization over the core: cells, taps and macros by their outline, fill excluded
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary "cells $cell_count"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $summary
puts [exec cat $reports/place_summary.txt]

# Shapes for the placement picture: cells by top-level module, macros, pins, die
set shapes [open $reports/place_shapes.txt w]
set die [$block getDieArea]
puts $shapes "die outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set group [$master getName]
  } else {
    set kind cell
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
  }
  puts $shapes "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $shapes "pin all [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]"
  }
}
close $shapes
