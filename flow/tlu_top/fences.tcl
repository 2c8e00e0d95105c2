# Fences for global placement
# Each module of the top goes to the strip next to its ports, and each cell of the top level
# to the strip or channel nearest to the pins and modules it connects, so that global placement
# keeps the top's logic out of the channels and off the partitions. global_place_done.tcl
# removes the fences, so repair and clock buffers can go anywhere on the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Strips and channels by query
set slice_boxes {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tlu_fetch { set fetch_box [$inst getBBox] }
        tlu_slice { lappend slice_boxes [list [$inst getBBox] [[$inst getBBox] yMin]] }
    }
}
set slice_boxes [lmap entry [lsort -integer -decreasing -index 1 $slice_boxes] { lindex $entry 0 }]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set cell_east [expr {$::env(TOP_PIN_REFERENCE_WIDTH) * (1 - $::env(TOP_CELL_KEEPOUT_EAST_PCT) / 100.0)}]
set ::fence_bands [list \
    north_strip [list [um [$fetch_box yMax]] [um [$core yMax]]] \
    distribution_strip [list [um [[lindex $slice_boxes 0] yMax]] [um [$fetch_box yMin]]] \
    south_strip [list [um [$core yMin]] [um [[lindex $slice_boxes end] yMin]]]]
for {set k 1} {$k < [llength $slice_boxes]} {incr k} {
    lappend ::fence_bands channel$k [list [um [[lindex $slice_boxes $k] yMax]] [um [[lindex $slice_boxes [expr {$k - 1}]] yMin]]]
}

# The west channel beside the fetch partition holds the descriptor port, between its pins on
# the west edge and the partition's. It comes last, so that a pin on the partition's north or
# south edge counts for the strip there.
lappend ::fence_bands west_channel [list [um [$fetch_box yMin]] [um [$fetch_box yMax]]]
set fence_east [dict create west_channel [um [$fetch_box xMin]]]

# The core side of the register port sits beside the port in the south strip. From the
# distribution strip its 41 nets to the port (request fields, both handshake levels and the
# response word) ran down the east column from the strip's east end, the most crowded corner of
# the global route (run 109a).
set module_bands {
    u_read_request_port north_strip
    u_read_data_port north_strip
    u_core_reset_sync north_strip
    u_descriptor_port west_channel
    u_distribution distribution_strip
    u_half_scoreboard distribution_strip
    u_core_registers south_strip
    u_register_port south_strip
    u_cfg_reset_sync south_strip
    u_flush_port south_strip
}

# The band nearest to a height
proc nearest_band {y} {
    set best ""
    foreach {name span} $::fence_bands {
        lassign $span low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc box_y {box} {
    return [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each slice's copy of the flush read register, its strip register and that register's clock
# gate go to the band just south of the slice.
set south_of_slice {channel1 channel2 channel3 south_strip}
proc flush_band {name} {
    if {[regexp {^u_flush_port/read_(valid|half|target)\\?\[([0-3])\\?\]} $name -> field slice]} {
        return [lindex $::south_of_slice $slice]
    }
    if {[regexp {^u_flush_port/read_word\\?\[([0-9]+)\\?\]} $name -> bit]} {
        return [lindex $::south_of_slice [expr {$bit / 6}]]
    }
    if {[regexp {^u_flush_port/strip_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
        return [lindex $::south_of_slice [expr {$bit / 128}]]
    }
    if {[regexp {^u_flush_port/g_strip\\?\[([0-3])\\?\]} $name -> slice]} {
        return [lindex $::south_of_slice $slice]
    }
    return ""
}
set ::south_of_slice $south_of_slice

# Bands of the modules' cells
# The flush port's gates are placed by what they connect, like the top-level cells below,
# because those that feed a slice's copy of the read register belong next to it.
set assigned {}
set defaults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    set band [flush_band $name]
    set module [lindex [split $name /] 0]
    if {$band ne ""} {
        dict set assigned $name $band
    } elseif {$module eq "u_flush_port" && ![$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set defaults $name south_strip
    } elseif {[dict exists $module_bands $module]} {
        dict set assigned $name [dict get $module_bands $module]
    }
}

# Bands of the top-level cells, from the pins and assigned cells on their nets
# A cell follows what it drives more than what drives it, so the pins on its output count
# twice. A top-level cell counts for its neighbours only from the pass after its own, so a
# chain of such cells takes its band from the pins at its ends. Nets of more than 12 pins (scan
# enable, test enable, a strip's reset) say nothing about where a cell that reads them belongs,
# and give the cell that drives them one vote, for the band that most of their cells are in. The shared reset stage goes to the distribution strip, between its destinations.
set decided {}
foreach pass {1 2 3 4} {
    set now {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $assigned [$inst getName]]} {
            continue
        }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {([$iterm isOutputSignal] && [$net getName] eq "core_reset_stage")
                    || ([$iterm isInputSignal] && [$net getName] eq "core_sync_rst_n")} {
                lappend votes {*}[lrepeat 20 distribution_strip]
            }
            set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
            set found {}
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    lappend found [nearest_band [box_y [$bpin getBBox]]]
                }
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[[$other_inst getMaster] isBlock]} {
                    lappend found [nearest_band [box_y [$other getBBox]]]
                } elseif {[dict exists $assigned $other_name] && ![dict exists $decided $other_name]} {
                    lappend found [dict get $assigned $other_name]
                } elseif {[dict exists $decided $other_name] && [dict get $decided $other_name] < $pass} {
                    lappend found [dict get $assigned $other_name]
                }
            }
            if {[llength [$net getITerms]] > 12 && ![$iterm isOutputSignal]} {
                continue
            }
            if {[llength [$net getITerms]] > 12 && [llength $found]} {
                set counts {}
                foreach band $found {
                    dict incr counts $band
                }
                set found [list [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
            }
            foreach band $found {
                lappend votes {*}[lrepeat $weight $band]
            }
        }
        if {![llength $votes]} {
            if {$pass == 4} {
                dict set now [$inst getName] [expr {[dict exists $defaults [$inst getName]] ? "south_strip" : "distribution_strip"}]
            }
            continue
        }
        set counts {}
        foreach vote $votes {
            dict incr counts $vote
        }
        dict set now [$inst getName] [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    }
    dict for {name band} $now {
        dict set assigned $name $band
        dict set decided $name $pass
    }
}

# One exclusive fence a band, across the rows' width
set fence_count {}
foreach {name span} $::fence_bands {
    lassign $span low high
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set east [expr {[dict exists $fence_east $name] ? [dict get $fence_east $name] : $cell_east}]
    odb::dbBox_create $region [expr {round($core_west * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict set fence_count $name 0
}
dict for {name band} $assigned {
    [$block findGroup $band] addInst [$block findInst $name]
    dict incr fence_count $band
}
dict for {band count} $fence_count {
    puts "Floorplan: fence $band holds $count cells"
}
