# Top clock tree: own trunk down the middle, one tap per partition, delayed branches to the top's registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height 0.27
set site_width 0.054
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx8_ASAP7_75t_R
# The delay cell of the groups' chains, and the cells that may replace the last one in the trim.
# The tree is balanced at SS, and a chain shrinks from SS to FF by its cells' ratio, while the
# trunk's long M7 hops to the south (about 40 ps of wire delay at either corner) do not shrink, so
# the groups behind long chains come early at FF (doc/plan.rst, Clock tree). Revision two's
# chains are of BUFx4 in SLVT, whose delay falls from SS to FF by 1.49 at a chain's light load
# against 1.74 for BUFx2 in RVT (scripts/corner_ratio.py 15 0.3), so for the same delay at SS
# they come about 15% later at FF (TOP_CLOCK_DELAY_CELL, flow/tlu_top/stages.mk).
set delay_cell [expr {[info exists ::env(TOP_CLOCK_DELAY_CELL)] ? $::env(TOP_CLOCK_DELAY_CELL) : "BUFx2_ASAP7_75t_R"}]
# An SLVT chain's last cell may take any of its SLVT kin, whichever comes nearest, since how fast
# each is depends on the load that it drives (a tap or branch buffer and its wire): in the first
# try, with the two nearest as slower cells, slice 0's group stayed 9.5 ps early.
if {[string match *_ASAP7_75t_SL $delay_cell]} {
    set trim_slower {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
    set trim_faster {BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
    set trim_all 1
} else {
    set trim_all 0
    set trim_slower {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
    set trim_faster {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
}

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
set die_top [um [$die yMax]]

# Middle of each strip and channel, north to south
set north_y [expr {([um [$fetch_box yMax]] + $die_top) / 2.0}]
set distribution_y [expr {([um [[lindex $slice_boxes 0] yMax]] + [um [$fetch_box yMin]]) / 2.0}]
set channel_y {}
for {set k 1} {$k < [llength $slices]} {incr k} {
    lappend channel_y [expr {([um [[lindex $slice_boxes $k] yMax]] + [um [[lindex $slice_boxes [expr {$k - 1}]] yMin]]) / 2.0}]
}
set south_y [expr {[um [[lindex $slice_boxes end] yMin]] / 2.0}]
set band_tops [list $die_top [um [$fetch_box yMin]]]
foreach box [lrange $slice_boxes 0 end-1] {
    lappend band_tops [um [$box yMin]]
}
lappend band_tops [um [[lindex $slice_boxes end] yMin]]
set band_names [list north_strip distribution_strip channel1 channel2 channel3 south_strip]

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
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] [expr {round($y / 0.27) * round(0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc band_of {y} {
    global band_names band_tops
    set band [lindex $band_names end]
    foreach name $band_names top $band_tops {
        if {$y < $top} {
            set band $name
        }
    }
    return $band
}

# The top's own registers and clock gates, by the strip or channel they sit in
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    dict lappend sinks [band_of [um [expr {([$box yMin] + [$box yMax]) / 2}]]] $iterm
}

# Trunk from the clk pin down the middle, on large repeaters
# A repeater costs more delay than 90 um of M7, so the trunk hops over the fetch partition and
# then over two slices at a time, and the taps of slices 1 and 3 hang on the passing wire in
# their channels. Groups in channel 1 hang on the trunk's distribution strip buffer.
set root [add_buffer clock_root $trunk_cell $clock_x $north_y $clock_net]
set distribution [add_buffer clock_trunk_distribution_strip $trunk_cell $trunk_x $distribution_y $root]
set channel2 [add_buffer clock_trunk_channel2 $trunk_cell $trunk_x [lindex $channel_y 1] $distribution]
set channel3 [add_buffer clock_trunk_channel3 $trunk_cell $trunk_x [lindex $channel_y 2] $channel2]
set south [add_buffer clock_trunk_south_strip $trunk_cell $trunk_x $south_y $channel3]
set trunk [dict create north_strip $root distribution_strip $distribution channel1 $distribution \
    channel2 $channel2 channel3 $channel3 south_strip $south]

# Partition taps, each beside the partition's clock pin
set groups [dict create]
$fetch_clock disconnect
set tap [add_buffer clock_tap_fetch $tap_cell [pin_x $fetch_clock] $north_y $root]
$fetch_clock connect $tap
dict set groups fetch [list $tap [list $fetch_clock] tlu_fetch]
foreach slice $slices clock $slice_clocks net [list $distribution $distribution $channel2 $channel2] \
        y [concat $distribution_y $channel_y] {
    $clock disconnect
    set tap [add_buffer clock_tap_[$slice getName] $tap_cell [pin_x $clock] $y $net]
    $clock connect $tap
    dict set groups [$slice getName] [list $tap [list $clock] tlu_slice]
}

# Branches to the top's registers from the trunk buffer of each strip and channel
# The flops of a strip or channel share one branch, and each clock gate has a branch of its own,
# so that each group's delay can be set apart: the tree builder does not balance a gated tree
# against the free one. Each group keeps its clock pins as they were before the leaf trees.
# Every branch buffer stands beside its trunk buffer, so that a trunk net joins only those and
# the next trunk buffer. With the gates' branches at the gates, the global router took the
# trunk from the clk pin through the west channel on M5 to reach the descriptor port's gate on
# the way, and slice 3's pin came 180 ps later than estimated.
proc net_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}
set leaf_nets {}
dict for {name group_sinks} $sinks {
    set y [lindex [concat $north_y $distribution_y $channel_y $south_y] [lsearch $band_names $name]]
    set x [expr {$name eq "north_strip" ? $clock_x : $trunk_x}]
    set flops {}
    foreach iterm $group_sinks {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend flops $iterm
            continue
        }
        set gate_name [string map {/ _ \\ {} [ _ ] _ . _} [$inst getName]]
        set branch [add_buffer clock_branch_$gate_name $branch_cell $x $y [dict get $trunk $name]]
        $iterm disconnect
        $iterm connect $branch
        set gated [[$inst findITerm GCLK] getNet]
        lappend leaf_nets [$gated getName]
        dict set groups gate_$gate_name [list $branch [net_sinks $gated] top]
    }
    if {[llength $flops]} {
        set branch [add_buffer clock_branch_$name $branch_cell $x $y [dict get $trunk $name]]
        foreach iterm $flops {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend leaf_nets [$branch getName]
        dict set groups $name [list $branch $flops top]
    }
}

# Leaf trees below the branches, below the clock gates and on cfg_clk
# The register port's gated clock needs its own leaf tree too: left out, its 32 registers hung on
# the bare gate output (181 ps of clock-pin slew at TT, run 108).
set register_clock [[$block findBTerm cfg_clk] getNet]
lappend leaf_nets [$register_clock getName]
foreach iterm [$register_clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Clock wires: horizontal runs on M4, as the branches and leaf trees in the strips route, and
# vertical ones on M7, where the trunk crosses the partitions. With M7 throughout, the routed
# registers were clocked about 100 ps later than balanced (run 108).
set_wire_rc -clock -layers {M4 M7}

# The names go in as one plain string, because the tree builder splits it at spaces and a list
# would brace the escaped names of the strip registers' gated clocks.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -root_buf BUFx8_ASAP7_75t_R -sink_clustering_enable -apply_ndr none
detailed_placement
global_connect

# Insertion delay inside each partition at the slow corner, from its routed netlist
# (partition_latency.tcl); the top aims every partition's range and its own registers at one
# middle.
set inner [dict create]
set file [open $::env(TOP_PARTITION_LATENCY)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 3} {
        dict set inner [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
    }
}
close $file

set_propagated_clock [all_clocks]

# Middle of each group's arrivals at the slow corner, a partition's through its own range
proc group_arrival {group} {
    global groups inner
    estimate_parasitics -placement
    lassign [dict get $groups $group] driver group_sinks kind
    set arrivals [lmap iterm $group_sinks {
        get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    if {$kind eq "top"} {
        return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    lassign [dict get $inner $kind] early late
    return [list [expr {[lindex $arrivals 0] + $early}] [expr {[lindex $arrivals 0] + $late}]]
}
proc middle {range} {
    return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# Balance: delay buffers ahead of each group until its middle is within half a buffer of the latest
# The top's register groups are measured after their leaf trees, so a delay at the branch moves
# every register of the group alike. Each round adds at most seven tenths of what seems to be
# missing, so a group creeps up on the target rather than passing it.
set ranges {}
foreach group [dict keys $groups] {
    dict set ranges $group [group_arrival $group]
    puts [format "Clock: %s %.1f to %.1f ps at the slow corner before balancing" $group {*}[dict get $ranges $group]]
}
set target [tcl::mathfunc::max {*}[lmap range [dict values $ranges] { middle $range }]]
puts [format "Clock: balanced to a middle of %.1f ps" $target]
proc add_delay {group count} {
    global groups delay_cell
    set driver_net [lindex [dict get $groups $group] 0]
    for {set i 0} {$i < $count} {incr i} {
        set driver [[$driver_net getFirstOutput] getInst]
        set box [$driver getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [list [$driver getName]/A] \
            -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clock_delay_${group}_[incr ::delay_count($group)]
    }
}
# A delay buffer comes out again where legalisation or repair left a group late by more than half a
# buffer.
proc last_delay {group} {
    global groups
    set driver [[[lindex [dict get $groups $group] 0] getFirstOutput] getInst]
    return [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
source [file join [file dirname [info script]] .. common remove_buffer.tcl]
proc remove_delay {group} {
    remove_buffer [last_delay $group]
    incr ::delay_count($group) -1
}
proc balance {stage} {
    global groups ranges target
    foreach group [dict keys $groups] {
        if {![info exists ::delay_count($group)]} {
            set ::delay_count($group) 0
        }
        set step 26.0
        for {set round 0} {$round < 10} {incr round} {
            set short [expr {$target - [middle [dict get $ranges $group]]}]
            set before [middle [dict get $ranges $group]]
            if {$short >= $step / 2} {
                set count [expr {max(1, int(0.7 * $short / $step))}]
                add_delay $group $count
                dict set ranges $group [group_arrival $group]
                set step [expr {max(15.0, ([middle [dict get $ranges $group]] - $before) / $count)}]
            } elseif {$short <= -$step / 2 && $::delay_count($group) > 0} {
                remove_delay $group
                dict set ranges $group [group_arrival $group]
            } else {
                break
            }
        }
        puts [format "Clock: %s %.1f to %.1f ps at the slow corner %s, %d delay buffers" $group \
            {*}[dict get $ranges $group] $stage $::delay_count($group)]
    }
}

# Trim: the delay buffer nearest the group takes a slower or a faster cell where that brings the
# group's middle nearer the target, since a whole buffer (about 26 ps) is a quarter of the skew
# limit.
proc trim {} {
    global groups ranges target
    foreach group [dict keys $groups] {
        set short [expr {$target - [middle [dict get $ranges $group]]}]
        if {$::delay_count($group) == 0 || abs($short) < 4.0} {
            continue
        }
        set inst [last_delay $group]
        set name [$inst getName]
        set best_cell [[$inst getMaster] getName]
        set best_range [dict get $ranges $group]
        set cells [expr {$short > 0 ? $::trim_slower : $::trim_faster}]
        foreach cell $cells {
            replace_cell $name $cell
            set range [group_arrival $group]
            if {abs($target - [middle $range]) < abs($target - [middle $best_range])} {
                set best_cell $cell
                set best_range $range
            } elseif {!$::trim_all} {
                break
            }
        }
        if {$best_cell ne [[$inst getMaster] getName]} {
            replace_cell $name $best_cell
        }
        dict set ranges $group $best_range
        puts [format "Clock: %s %.1f to %.1f ps at the slow corner after trimming with %s" $group {*}$best_range $best_cell]
    }
}
balance "after balancing"
detailed_placement
global_connect

# Legalisation moves the delay buffers apart, so the groups are balanced once more, and the
# whole tree is then locked in place, so that repair's hold buffers cannot push it around.
foreach group [dict keys $groups] {
    dict set ranges $group [group_arrival $group]
}
balance "after legalisation"
trim
detailed_placement
global_connect
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# Timing repair with the tree built
# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en and scan_mode are 0 in functional operation and change only while the clocks are
# stopped, and shift times their paths at 10 ns, so setup repair leaves them; hold repair does not.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Repeaters on the long nets
# Placement repair found the nets to the partitions within limits, yet routed, one inverter drove
# a payload bit to all four slices (134 fF, 3.1 ns of slew at u_slice3) and scan_en reached the
# north strip at 1.38 ns (run 108). Nothing repairs after global routing, so the repeaters go in
# here, with M4 and M5 values for signal wires (above M7's, where the long nets cross the
# partitions), 20% of margin, and no wire longer than 150 um left unbuffered. Legalisation then
# moves them from over the partitions into the nearest strip or channel, up to 100 um away, as
# at the placement stage; revision two left four repeaters over the fetch partition beyond the
# default reach (DPL-0036).
set_wire_rc -signal -layers {M4 M5}
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_connect

# The partitions' views leave out their own 5% derate and the top's input slew, since
# write_timing_model ignores derates and the views are written with no input driver. On run 113's
# worst crossing the fetch partition's setup arc was 401.8 ps where flat timing needs 466.1 ps, so
# the views' check arcs are derated by 16% for repair.
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 10 -hold_margin 15 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
global_connect

# Repair and legalisation move the arrivals by a few picoseconds, so the early groups are
# balanced once more.
foreach group [dict keys $groups] {
    dict set ranges $group [group_arrival $group]
}
balance "after repair"
detailed_placement
global_connect

# Arrivals after legalisation at the slow corner
# signoff's clocks check and scripts/clock_insertion.sh judge each corner on its own.
set ranges {}
foreach group [dict keys $groups] {
    dict set ranges $group [group_arrival $group]
    puts [format "Clock: %s %.1f to %.1f ps with the partition's own tree" $group {*}[dict get $ranges $group]]
}
set early [tcl::mathfunc::min {*}[lmap range [dict values $ranges] { lindex $range 0 }]]
set late [tcl::mathfunc::max {*}[lmap range [dict values $ranges] { lindex $range 1 }]]
puts [format "Clock: insertion %.1f ps, skew %.1f ps at the slow corner, estimated" $late [expr {$late - $early}]]
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
