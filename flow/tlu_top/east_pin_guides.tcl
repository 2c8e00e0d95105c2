# Guides out of the partitions' east-edge pins for the large nets on them (scan_en, scan_mode)
# straight_guides.tcl rebuilds the short nets on those pins. A large net keeps the global router's
# guides, which can run down M7 over the partition and drop vias into the M4 pin through the
# abstract's M5 and M6 obstruction (run 113: four shorts at u_fetch/scan_en). Here the drop moves
# to the first routing column clear of the partition: guides below M7 inside the partition go,
# an M7 run over it that reaches the pin's row moves to that column, with M4 and M6 back to its
# old column where it ends outside the partition, and the pin is reached on M4.
# Run after straight_guides.tcl, at global level, with its procedures and state.

set east_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getGuides]] == 0} {
        continue
    }
    set pins [net_pins $net]
    if {[llength $pins] <= 4 || "east" ni [lmap pin $pins { lindex $pin 3 }]} {
        continue
    }
    foreach pin $pins {
        lassign $pin x y pin_layer kind
        if {$kind ne "east"} {
            continue
        }
        set column [partition_edge_column $x $y]
        set edge_column [expr {$column - 1}]
        set px [cell_x $x]
        set py [cell_y $y]
        set box ""
        foreach inst $sg_partitions {
            set b [$inst getBBox]
            if {$x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$b yMax]} {
                set box $b
            }
        }
        set inside_y0 [cell_y [$box yMin]]
        set inside_y1 [cell_y [expr {[$box yMax] - 1}]]
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            set name [[$guide getLayer] getName]
            set gx0 [cell_x [$g xMin]]
            set gx1 [cell_x [expr {[$g xMax] - 1}]]
            set gy0 [cell_y [$g yMin]]
            set gy1 [cell_y [expr {[$g yMax] - 1}]]
            if {$gx1 > $edge_column || $gy1 < $inside_y0 || $gy0 > $inside_y1} {
                continue
            }
            # An upright run on M3 or M5 here lies in the routing column that straddles the
            # partition's edge; in a narrow east column (revision two) the router puts whole
            # runs there, so they move east like an M7 run instead of being dropped.
            set upright [expr {$name in {M3 M5} && $gy1 > $gy0}]
            if {$name eq "M7" || $upright} {
                if {$name eq "M7" && ($py < $gy0 || $py > $gy1)} {
                    continue
                }
                # The run over the partition moves east of it
                odb::dbGuide_destroy $guide
                add_guide $net $name $column $gy0 $column $gy1
                foreach end [list $gy0 $gy1] {
                    if {$end >= $inside_y0 && $end <= $inside_y1} {
                        continue
                    }
                    add_guide $net M4 $gx0 $end $column $end
                    add_guide $net M6 $gx0 $end $column $end
                    foreach at [list $gx0 $column] {
                        foreach layer {M3 M4 M5 M6} next {M4 M5 M6 M7} {
                            add_guide $net $layer $at $end $at $end $next
                        }
                    }
                }
            } elseif {$name in {M2 M3 M4 M5 M6}} {
                odb::dbGuide_destroy $guide
            }
        }
        add_guide $net M4 $px $py $column $py
        foreach layer {M3 M4 M5 M6} next {M4 M5 M6 M7} {
            add_guide $net $layer $column $py $column $py $next
        }
        incr east_moved
    }
}
puts [format "Guides: %d east-edge pins of large nets reached on M4 from outside the partition" $east_moved]
