# Straight routing guides for the nets that cross the slices, after global routing
#
# The global router (CUGR) counts every partition pin as an overflow, since the pin lies in a
# routing cell that the partition's abstract obstructs from M1 to M6. It rips up and routes again
# every net that touches a partition pin, and several hundred of them end up round the slices on
# M3/M5 through the west channel or the east column instead of straight over the slices on M7,
# where M7 is three quarters free (runs 109 and 110). This hook gives each such net new guides
# for the detailed router: one M7 column over the slices, a via stack at each cell pin, an M5
# stub out of each partition pin into the channel, and M4/M6 in the pin's own channel or strip
# between the pin and the column. Columns are chosen near the pins' middle where M7 has room.
#
# A net is taken when its guides are longer than its pins' bounding box by more than half and by
# more than 30 um, its pins span at least one slice from north to south, and it has no top-level
# port and no pin on a partition's east edge (the scan chains, which run in the east column by
# design).

# The flow sources its hooks inside a procedure; this script keeps its state at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "straight_guides: no routing cell grid in the block; global routing has not run"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set sg_gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {$sg_gcell != [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]} {
    error "straight_guides: routing cells are not square"
}
set columns [llength $grid_x]
set rows [llength $grid_y]
set layer_names {M1 M2 M3 M4 M5 M6 M7}
foreach name $layer_names {
    set sg_layer($name) [$tech findLayer $name]
}

# Partitions
set sg_slices {}
set sg_partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sg_partitions $inst
        if {[[$inst getMaster] getName] eq "tlu_slice"} {
            lappend sg_slices [$inst getBBox]
        }
    }
}
if {[llength $sg_slices] == 0} {
    error "straight_guides: no slice found"
}

proc cell_x {x} { return [expr {int($x / $::sg_gcell)}] }
proc cell_y {y} { return [expr {int($y / $::sg_gcell)}] }

# Pins of a net: {x y layer kind} with kind cell, north, south or east (partition edges)
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![[$inst getMaster] isBlock]} {
            lappend pins [list $x $y M1 cell]
            continue
        }
        set ibox [$inst getBBox]
        set pin_layer ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin_layer [[$shape getTechLayer] getName]
            }
        }
        if {[$box xMax] >= [$ibox xMax] - 10} {
            set kind east
        } elseif {[$box yMax] >= [$ibox yMax] - 10} {
            set kind north
        } elseif {[$box yMin] <= [$ibox yMin] + 10} {
            set kind south
        } else {
            set kind inside
        }
        lappend pins [list $x $y $pin_layer $kind]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    [[$box getTechLayer] getName] port]
            }
        }
    }
    return $pins
}

# Length of a net's guides along their long side, in dbu, less one routing cell each
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) - $::sg_gcell}]
        if {$span > 0} {
            incr length $span
        }
    }
    return $length
}

# Does the pins' north-south span cover a whole slice?
proc crosses_slice {ymin ymax} {
    foreach box $::sg_slices {
        if {$ymin <= [$box yMin] && $ymax >= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Nets to straighten, and the short nets on the partitions' east-edge pins
set chosen {}
set east_nets {}
set skipped_port 0
set skipped_east 0
set skipped_inside 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getGuides]] == 0} {
        continue
    }
    set pins [net_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    if {"east" in [lmap pin $pins { lindex $pin 3 }] && [llength $pins] <= 4} {
        lappend east_nets [list $net $pins]
        continue
    }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    if {![crosses_slice $ymin $ymax]} {
        continue
    }
    set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $ymax - $ymin}]
    set excess [expr {[guide_length $net] - $box_length}]
    if {$excess <= 0.5 * $box_length || $excess <= 30 * $dbu} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        incr skipped_port
        continue
    }
    set kinds [lmap pin $pins { lindex $pin 3 }]
    if {"east" in $kinds} {
        incr skipped_east
        continue
    }
    if {"inside" in $kinds} {
        incr skipped_inside
        continue
    }
    lappend chosen [list $net $pins $excess]
}

# M7 use of the remaining guides in each routing cell, to place the new columns where M7 has room
array set sg_m7_use {}
set chosen_ids [lmap entry $chosen { [lindex $entry 0] getId }]
foreach net [$block getNets] {
    if {[$net getId] in $chosen_ids} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "M7"} {
            continue
        }
        set box [$guide getBox]
        for {set cx [cell_x [$box xMin]]} {$cx <= [cell_x [expr {[$box xMax] - 1}]]} {incr cx} {
            for {set cy [cell_y [$box yMin]]} {$cy <= [cell_y [expr {[$box yMax] - 1}]]} {incr cy} {
                incr sg_m7_use($cx,$cy)
            }
        }
    }
}
# M7 tracks of each routing column that the supply straps leave free: a track is lost where it
# comes within a track's half width and the wide-wire spacing (0.072 um) of a strap
set m7_layer $sg_layer(M7)
set m7_pitch [$m7_layer getPitch]
set m7_offset [$m7_layer getOffset]
set m7_keep [expr {[$m7_layer getWidth] / 2 + round(0.072 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
                    && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
array set sg_m7_free {}
for {set cx 0} {$cx < $columns} {incr cx} {
    set free 0
    set first [expr {int(ceil(double($cx * $sg_gcell - $m7_offset) / $m7_pitch))}]
    for {set track $first} {$track * $m7_pitch + $m7_offset < ($cx + 1) * $sg_gcell} {incr track} {
        set x [expr {$track * $m7_pitch + $m7_offset}]
        set blocked 0
        foreach strap $straps {
            if {$x > [lindex $strap 0] - $m7_keep && $x < [lindex $strap 1] + $m7_keep} {
                set blocked 1
                break
            }
        }
        incr free [expr {!$blocked}]
    }
    set sg_m7_free($cx) $free
}

# Room left in three columns centred on cx over rows cy0..cy1: free tracks less guides, at the
# tightest row
proc column_room {cx cy0 cy1} {
    set room 1000
    for {set cy $cy0} {$cy <= $cy1} {incr cy} {
        set left 0
        foreach x [list [expr {$cx - 1}] $cx [expr {$cx + 1}]] {
            set used [expr {[info exists ::sg_m7_use($x,$cy)] ? $::sg_m7_use($x,$cy) : 0}]
            incr left [expr {$::sg_m7_free($x) - $used}]
        }
        set room [expr {min($room, $left)}]
    }
    return $room
}

# A guide over routing cells cx0..cx1, cy0..cy1: a wire on one layer, or a via to the layer above
proc add_guide {net name cx0 cy0 cx1 cy1 {via_to ""}} {
    set g $::sg_gcell
    if {$via_to eq ""} {
        set via_to $name
    }
    set x0 [expr {min($cx0, $cx1)}]
    set x1 [expr {max($cx0, $cx1)}]
    set y0 [expr {min($cy0, $cy1)}]
    set y1 [expr {max($cy0, $cy1)}]
    odb::dbGuide_create $net $::sg_layer($name) $::sg_layer($via_to) [odb::new_Rect [expr {$x0 * $g}] [expr {$y0 * $g}] \
        [expr {($x1 + 1) * $g}] [expr {($y1 + 1) * $g}]] 0
}

# New guides, longest excess first
set chosen [lsort -real -decreasing -index 2 $chosen]
set straightened 0
set saved 0
foreach entry $chosen {
    lassign $entry net pins excess
    # The cell rows each pin is reached from, outside the partitions: a north pin from the two rows
    # above its partition's edge, a south pin from the two below
    set reach {}
    foreach pin $pins {
        lassign $pin x y pin_layer kind
        set cx [cell_x $x]
        set cy [cell_y $y]
        switch $kind {
            north { set out [expr {$cy + 2}] }
            south { set out [expr {$cy - 2}] }
            default { set out $cy }
        }
        lappend reach [list $cx $cy $out $pin_layer $kind]
    }
    set outs [lmap r $reach { lindex $r 2 }]
    set cy0 [tcl::mathfunc::min {*}$outs]
    set cy1 [tcl::mathfunc::max {*}$outs]
    # Column: the pins' middle, or up to six cells aside where three columns have more M7 room
    set xs [lsort -integer [lmap r $reach { lindex $r 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set middle [expr {max(1, min($columns - 2, $middle))}]
    set best $middle
    set best_room [column_room $middle $cy0 $cy1]
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set cx [expr {$middle + $step}]
        if {$cx < 1 || $cx >= $columns - 1} {
            continue
        }
        set room [column_room $cx $cy0 $cy1]
        if {$room > $best_room + 1} {
            set best $cx
            set best_room $room
        }
    }
    set before [guide_length $net]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    # Three columns wide, so that the detailed router can take any free track near the middle
    add_guide $net M7 [expr {$best - 1}] $cy0 [expr {$best + 1}] $cy1
    for {set cy $cy0} {$cy <= $cy1} {incr cy} {
        incr sg_m7_use($best,$cy)
    }
    foreach r $reach {
        lassign $r cx cy out pin_layer kind
        if {$kind eq "cell"} {
            # Via stack from the cell pin
            foreach name {M1 M2 M3 M4 M5 M6} next {M2 M3 M4 M5 M6 M7} {
                add_guide $net $name $cx $cy $cx $cy $next
            }
        } else {
            # Partition pin on M5: a stub out into the channel, then up
            add_guide $net M5 $cx $cy $cx $out
        }
        # Across the pin's channel or strip to the column, on M4 or M6
        foreach at [list $cx $best] {
            add_guide $net M4 $at $out $at $out M5
            add_guide $net M5 $at $out $at $out M6
            add_guide $net M6 $at $out $at $out M7
        }
        add_guide $net M4 $cx $out $best $out
        add_guide $net M6 $cx $out $best $out
    }
    incr straightened
    incr saved [expr {$before - [guide_length $net]}]
}
puts [format "Guides: %d nets straightened over the slices, %.0f um of guides saved; left as routed: %d with a top port, %d with an east-edge pin, %d with a pin inside a partition" \
    $straightened [expr {double($saved) / $dbu}] $skipped_port $skipped_east $skipped_inside]

# East-edge pins: the partitions' scan pins on M4 lie under the abstracts' M5 and M6 obstruction,
# and the global router had the detailed router drop vias into them from M7 over the partition
# (46 shorts in run 110). Each short net on such a pin is guided out of the pin on M4 to the first
# routing column clear of the partition, and runs north or south in that column on M3, M5 or M7.
proc partition_edge_column {x y} {
    foreach inst $::sg_partitions {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return [expr {[cell_x [$box xMax]] + 1}]
        }
    }
    error "straight_guides: east-edge pin at ($x, $y) is on no partition"
}
set east_count 0
foreach entry $east_nets {
    lassign $entry net pins
    set column 0
    foreach pin $pins {
        lassign $pin x y pin_layer kind
        if {$kind eq "east"} {
            set column [expr {max($column, [partition_edge_column $x $y])}]
        }
    }
    if {$column >= $columns} {
        error "straight_guides: no routing column east of the partition for [$net getName]"
    }
    set rows_used [lmap pin $pins { cell_y [lindex $pin 1] }]
    set cy0 [tcl::mathfunc::min {*}$rows_used]
    set cy1 [tcl::mathfunc::max {*}$rows_used]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach name {M3 M5 M7} {
        add_guide $net $name $column $cy0 $column $cy1
    }
    foreach pin $pins {
        lassign $pin x y pin_layer kind
        set cx [cell_x $x]
        set cy [cell_y $y]
        if {$kind eq "cell"} {
            foreach name {M1 M2 M3 M4 M5 M6} next {M2 M3 M4 M5 M6 M7} {
                add_guide $net $name $cx $cy $cx $cy $next
            }
        } elseif {$kind eq "port"} {
            # A port on the die's east edge, east of the column: on its own layer, then M4
            add_guide $net $pin_layer $cx $cy $cx $cy
            foreach name {M3 M4 M5} next {M4 M5 M6} {
                add_guide $net $name $cx $cy $cx $cy $next
            }
        } elseif {$kind ne "east"} {
            error "straight_guides: [$net getName] has a partition pin of kind $kind beside an east-edge pin"
        }
        # On M4 from the pin (or the cell) to the column, then up or down the column
        add_guide $net M4 $cx $cy $column $cy
        if {$kind in {cell port}} {
            add_guide $net M6 $cx $cy $column $cy
        }
        foreach name {M3 M4 M5 M6} next {M4 M5 M6 M7} {
            add_guide $net $name $column $cy $column $cy $next
        }
    }
    incr east_count
}
puts [format "Guides: %d short nets on the partitions' east-edge pins guided out on M4" $east_count]
