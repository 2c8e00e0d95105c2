# Top clock tree: own trunk down the middle, one tap per partition, matched branches to the top's registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height 0.27
set site_width 0.054
set trunk_cell BUFx12f_ASAP7_75t_R
set branch_cell BUFx8_ASAP7_75t_R
set delay_cell BUFx2_ASAP7_75t_R

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Floorplan by query
set fetch ""
set slices {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tlu_fetch { set fetch $inst }
        tlu_slice { lappend slices [list $inst [[$inst getBBox] yMin]] }
    }
}
set slices [lmap entry [lsort -integer -decreasing -index 1 $slices] { lindex $entry 0 }]
set fetch_box [$fetch getBBox]
set slice_boxes [lmap slice $slices { $slice getBBox }]
set slice_east [um [[lindex $slice_boxes 0] xMax]]
set die_top [um [$die yMax]]
set die_east [um [$die xMax]]

# Middle of each strip and channel
set north_y [expr {([um [$fetch_box yMax]] + $die_top) / 2.0}]
set distribution_y [expr {([um [[lindex $slice_boxes 0] yMax]] + [um [$fetch_box yMin]]) / 2.0}]
set channel_y {}
for {set k 1} {$k < [llength $slices]} {incr k} {
    lappend channel_y [expr {([um [[lindex $slice_boxes $k] yMax]] + [um [[lindex $slice_boxes [expr {$k - 1}]] yMin]]) / 2.0}]
}
set south_y [expr {[um [[lindex $slice_boxes end] yMin]] / 2.0}]
set east_x [expr {($slice_east + $die_east) / 2.0}]

# Clock pins of the port and the partitions
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set fetch_clock [$fetch findITerm clk]
set slice_clocks [lmap slice $slices { $slice findITerm clk }]
set trunk_x [pin_x [lindex $slice_clocks 0]]

# One clock buffer, placed at a point on the row grid, driving a new net
proc add_buffer {name cell x y input} {
    global block db row_height site_width
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] \
        [expr {round($y / $row_height) * round($row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Trunk from the clk pin down the middle, one buffer in each strip and channel
set root [add_buffer clock_root $trunk_cell $clock_x $north_y $clock_net]
set trunk [add_buffer clock_trunk_distribution $trunk_cell $trunk_x $distribution_y $root]
set trunk_nets [list $trunk]
foreach y $channel_y k {1 2 3} {
    set trunk [add_buffer clock_trunk_channel$k $trunk_cell $trunk_x $y $trunk]
    lappend trunk_nets $trunk
}

# Partition taps, each at the middle of the partition's north edge
# The fetch partition hangs on the root and slice k on the trunk buffer just above it, so each
# partition's own deep tree starts on a short top branch.
set taps {}
$fetch_clock disconnect
set tap [add_buffer clock_tap_fetch $branch_cell [pin_x $fetch_clock] $north_y $root]
$fetch_clock connect $tap
dict set taps fetch [list $tap [list $fetch_clock]]
foreach slice $slices clock $slice_clocks net $trunk_nets y [concat $distribution_y $channel_y] {
    $clock disconnect
    set name [$slice getName]
    set tap [add_buffer clock_tap_$name $branch_cell [pin_x $clock] $y $net]
    $clock connect $tap
    dict set taps $name [list $tap [list $clock]]
}

# The top's own registers by region
set regions {north_strip {} distribution_strip {} south_strip {} east_column {}}
set distribution_bottom [um [[lindex $slice_boxes 0] yMax]]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_root"} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > [um [$fetch_box yMax]]} {
        dict lappend regions north_strip $iterm
    } elseif {$y > $distribution_bottom} {
        dict lappend regions distribution_strip $iterm
    } elseif {$x > $slice_east} {
        dict lappend regions east_column $iterm
    } else {
        dict lappend regions south_strip $iterm
    }
}

# Matched branches of one trunk level
# Every region hangs on the trunk buffer of the middle channel through three branch buffers, so
# the port registers on all four edges see the same number of stages; the wire between them is
# evened out below.
set middle [lindex $trunk_nets 2]
set routes [dict create \
    north_strip [list [list $trunk_x [lindex $channel_y 0]] [list $trunk_x $distribution_y] [list $clock_x $north_y]] \
    distribution_strip [list [list $trunk_x [lindex $channel_y 1]] [list $trunk_x [lindex $channel_y 0]] [list $trunk_x $distribution_y]] \
    south_strip [list [list $trunk_x [lindex $channel_y 2]] [list $trunk_x $south_y] [list $trunk_x $south_y]] \
    east_column [list [list $east_x [lindex $channel_y 1]] [list $east_x [lindex $channel_y 1]] [list $east_x [lindex $channel_y 1]]]]
set leaf_nets {}
dict for {region sinks} $regions {
    if {![llength $sinks]} {
        continue
    }
    set net $middle
    set stage 0
    foreach point [dict get $routes $region] {
        set net [add_buffer clock_branch_${region}_$stage $branch_cell {*}$point $net]
        incr stage
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaf_nets [$net getName]
    dict set taps $region [list $net $sinks]
}

# Leaf trees below the branches, below the clock gates and on cfg_clk
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend leaf_nets [[[$block findBTerm cfg_clk] getNet] getName]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $leaf_nets -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -root_buf BUFx8_ASAP7_75t_R -sink_clustering_enable -apply_ndr none
detailed_placement
global_connect

# Insertion delay inside each partition, from its slow view
# The view gives the earliest and the latest arrival at the partition's registers and register
# files; the top aims at the middle of that range.
proc partition_latency {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set bounds {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{([^\}]*)\}} $kind]
        if {![regexp $pattern $text -> table]} {
            error "no $kind clock tree latency in $lib"
        }
        regexp {values\("([^"]*)"\)} $table -> values
        lappend bounds [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
    }
    return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}
set inner [dict create fetch [partition_latency $::env(FETCH_VIEWS)/tlu_fetch_slow.lib]]
foreach slice $slices {
    dict set inner [$slice getName] [partition_latency $::env(SLICE_VIEWS)/tlu_slice_slow.lib]
}

# Mean arrival of each group's registers at the slow corner, partitions through their views
set_propagated_clock [all_clocks]
proc group_arrival {group} {
    global taps inner
    estimate_parasitics -placement
    report_checks -path_delay max -corner slow > /dev/null
    set total 0.0
    set count 0
    foreach iterm [lindex [dict get $taps $group] 1] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    if {[dict exists $inner $group]} {
        set mean [expr {$mean + [dict get $inner $group]}]
    }
    return $mean
}

# Balance: delay buffers ahead of each early group until it is within the tolerance of the latest
set tolerance 10.0
set arrivals {}
foreach group [dict keys $taps] {
    dict set arrivals $group [group_arrival $group]
    puts [format "Clock: %s %.1f ps at the slow corner before balancing" $group [dict get $arrivals $group]]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach group [dict keys $taps] {
    set driver_net [lindex [dict get $taps $group] 0]
    for {set added 0} {[dict get $arrivals $group] < $target - $tolerance && $added < 40} {incr added} {
        set driver [[$driver_net getFirstOutput] getInst]
        set box [$driver getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [list [$driver getName]/A] \
            -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clock_delay_${group}_$added
        dict set arrivals $group [group_arrival $group]
    }
    puts [format "Clock: %s %.1f ps at the slow corner, %d delay buffers" $group [dict get $arrivals $group] $added]
}
detailed_placement
global_connect

# Timing repair with the tree built
# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
global_connect

# Arrival of each group after legalisation, at the slow corner
# signoff's clocks check and scripts/clock_insertion.sh judge each corner on its own.
foreach group [dict keys $taps] {
    puts [format "Clock: %s %.1f ps with the partition's own tree" $group [group_arrival $group]]
}
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
