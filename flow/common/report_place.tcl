# Placed timing, utilization and picture, after global placement or, with PLACE_REPORT=legal, of
# the top after legalisation
source $::env(SCRIPTS_DIR)/load.tcl
set legal [expr {[info exists ::env(PLACE_REPORT)] && $::env(PLACE_REPORT) eq "legal"}]
if {$legal} {
  load_design 3_place.odb 3_place.sdc
  set prefix place_legal
} else {
  load_design 3_3_place_gp.odb 2_floorplan.sdc
  set prefix place
}
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set summary [open $reports/${prefix}_summary.txt w]

# Slack, setup binding at the slow corner and hold at the fast one
# At the top, paths that end inside a partition are timed against its Liberty view, so its own
# logic beyond the first register is not seen here. Flat timing covers it once the views are final.
if {$legal} {
  foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
      puts $summary "${check}_wns_ps_$corner [format %.1f [worst_slack $side -corner $corner]]"
      puts $summary "${check}_tns_ps_$corner [format %.1f [total_negative_slack $side -corner $corner]]"
    }
  }
} else {
  puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
}

# Functional paths apart from the scan inputs
# scan_en reaches every scan flop. In a partition its unbuffered fanout hides the functional paths
# until placement repair builds its tree, and the top repairs its tree with the clock tree, so the
# functional paths are reported on their own.
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend functional_starts $port
  }
}
if {$legal} {
  foreach corner {slow fast} {
    set worst [find_timing_paths -path_delay max -from $functional_starts -corner $corner -group_path_count 1]
    puts $summary "functional_setup_wns_ps_$corner [format %.1f [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]]"
  }
  set endpoint_count 20
  set path_count 5
} else {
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
  set endpoint_count 40
  set path_count 10
}
report_checks -path_delay max -from $functional_starts -group_path_count $endpoint_count -endpoint_path_count 1 -format end > $reports/${prefix}_functional_endpoints.rpt
report_checks -path_delay max -from $functional_starts -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $reports/${prefix}_functional_paths.rpt

# Worst paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/${prefix}_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt

# Region bounds at the top: the strips, the east column and the channels between partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$legal} {
  set fetch_box ""
  set slice_boxes {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      tlu_fetch { set fetch_box [$inst getBBox] }
      tlu_slice { lappend slice_boxes [$inst getBBox] }
    }
  }
  set slice_east [[lindex $slice_boxes 0] xMax]
  set slices_top [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMax }]]
  set slices_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMin }]]
}

# Utilization over the core: cells, taps and macros by their outline, fill excluded
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set regions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {!$legal} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$fetch_box yMax]} {
    set region north_strip
  } elseif {$y >= $slices_top && $y < [$fetch_box yMin]} {
    set region distribution_strip
  } elseif {$y < $slices_bottom} {
    set region south_strip
  } elseif {$x >= $slice_east && $y < $slices_top} {
    set region east_column
  } else {
    set region channels
  }
  dict incr regions $region
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary "cells $cell_count"
dict for {region count} $regions {
  puts $summary "cells_$region $count"
}
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $summary
puts [exec cat $reports/${prefix}_summary.txt]

# Shapes for the placement picture: cells by top-level module, macros, pins, die
# Pins drawn larger on the top's die (nm)
set pin_margin [expr {$legal ? 300 : 100}]
set shapes [open $reports/${prefix}_shapes.txt w]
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
    puts $shapes "pin all [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]"
  }
}
close $shapes
