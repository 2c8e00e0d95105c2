# Placed timing, utilization and placement picture of the top after legalisation
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set summary [open $reports/place_legal_summary.txt w]

# Slack at each corner: setup binds at the slow one, hold at the fast one
# Paths that end inside a partition are timed against its Liberty view, so its own logic
# beyond the first register is not seen here; flat timing covers it once the views are final.
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        puts $summary "${check}_wns_ps_$corner [format %.1f [worst_slack $side -corner $corner]]"
        puts $summary "${check}_tns_ps_$corner [format %.1f [total_negative_slack $side -corner $corner]]"
    }
}

# Functional paths apart from the scan inputs
# scan_en reaches every scan flop of the top from the east edge within half a period; its tree
# is repaired with the clock tree, so functional paths are reported on their own as well.
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
        lappend functional_starts $port
    }
}
foreach corner {slow fast} {
    set worst [find_timing_paths -path_delay max -from $functional_starts -corner $corner -group_path_count 1]
    puts $summary "functional_setup_wns_ps_$corner [format %.1f [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]]"
}
report_checks -path_delay max -from $functional_starts -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_legal_functional_endpoints.rpt
report_checks -path_delay max -from $functional_starts -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_legal_functional_paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_legal_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_legal_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_legal_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_legal_electrical.rpt

# Cells by region: the strips, the east column and the channels between partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
puts [exec cat $reports/place_legal_summary.txt]

# Shapes for the placement picture: cells by top-level module, macros, pins, die
set shapes [open $reports/place_legal_shapes.txt w]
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
        puts $shapes "pin all [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
}
close $shapes
