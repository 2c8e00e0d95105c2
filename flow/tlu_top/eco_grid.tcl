# The top's grid down to the middle of each partition supply pin, on the routed database.
#
# Sign-off's IR check gives each partition its power at the middle of each of its M6 supply
# pins, so a pin's current meets the top's grid at one point (runs 114, 119). This draws, for
# each partition at the x of its pin middles, a VDD and a VSS M9 strap side by side over the
# partitions' height, and at each pin row a stack onto the pin at its middle: M7 pieces with V6
# arrays onto the pin, an M8 piece with V7 arrays over them that reaches the M9 strap of its
# net, and a V8 array there (run 121 probed it in the check's own model). It moves no cell and
# touches no signal wire: the M7 pieces keep clear of every M7 shape, and the top routes signals
# on M2 to M7 only, so M8 and M9 carry supplies alone.
#
# Sizes in nm, held to the technology LEF's tables and the deck's rules: M7 pieces of the
# technology's M7 widths, 80 nm clear of other M7 (72 nm for wide M7); M8 pieces and M9 straps
# under 500 nm wide, which may stand 40 nm apart, 500 nm from the 800 nm M8 straps and 1,000 nm
# from the 1.6 um M9 straps. The grid's own M9 straps within 2 um of a middle stop 1 um short
# of the new pair, and its M8 straps stop 500 nm short of every piece.
#
# source after read_db; then grid_to_pin_middles SCRATCH_DEF, where SCRATCH_DEF is a file that
# it may write (the routed DEF, from which it reads the signal wires on M7).
#
# The top's closing ECO runs it in its report stage (flow/tlu_top/eco_report.tcl), before the
# final database is written. Run 121 first applied it to both tops' routed databases as a probe
# (runs/121-ir-probe.tcl, VARIANT=grid) and checked its shapes on clips with the kit's deck.

proc grid_via {cut bottom top width height size pitch margin} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name grid_${cut}_${width}_${height}
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    foreach layer [list $bottom $top] {
        odb::dbBox_create $via [$tech findLayer $layer] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
    }
    set columns [expr {int(($width - 2 * $margin - $size) / $pitch) + 1}]
    set rows [expr {int(($height - 2 * $margin - $size) / $pitch) + 1}]
    set x0 [expr {-($columns - 1) * $pitch / 2}]
    set y0 [expr {-($rows - 1) * $pitch / 2}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            odb::dbBox_create $via [$tech findLayer $cut] [expr {$x - $size / 2}] [expr {$y - $size / 2}] [expr {$x + $size / 2}] [expr {$y + $size / 2}]
        }
    }
    return $via
}

proc grid_boxes {net layer {shape {}}} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && ($shape eq {} || [$box getWireShapeType] eq $shape)} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc grid_to_pin_middles {scratch_def} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach name {M7 M8 M9} {
        set layer($name) [$tech findLayer $name]
    }
    set w9 480
    set g9 120
    set h8 480
    set inset 16
    set clear 500
    set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]

    # Partition pin rows: net, y range, middle
    set rows {}
    set middles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        lassign [$inst getOrigin] ox oy
        foreach n {VDD VSS} {
            foreach mpin [[$master findMTerm $n] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set middle [expr {([$box xMin] + [$box xMax]) / 2 + $ox}]
                    lappend rows [list $n [expr {[$box yMin] + $oy}] [expr {[$box yMax] + $oy}] $middle]
                    if {[lsearch $middles $middle] < 0} {
                        lappend middles $middle
                    }
                }
            }
        }
    }
    if {$rows eq {}} {
        error "grid: no partition supply pin on M6"
    }

    # Signal wires on M7, read from the routed DEF (segments with the default 32 nm width)
    write_def $scratch_def
    set signal_m7 {}
    set file [open $scratch_def]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            set in_nets 0
        }
        if {!$in_nets} {
            continue
        }
        foreach {- x0 y0 x1 y1} [regexp -all -inline {M7 \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line] {
            if {$x1 eq "*"} {
                set x1 $x0
            }
            if {$y1 eq "*"} {
                set y1 $y0
            }
            lappend signal_m7 [list [expr {min($x0, $x1) - 16}] [expr {min($y0, $y1) - 16}] [expr {max($x0, $x1) + 16}] [expr {max($y0, $y1) + 16}]]
        }
    }
    close $file
    if {$signal_m7 eq {}} {
        error "grid: no signal wire on M7 in $scratch_def"
    }

    # A VDD and a VSS M9 strap at each middle over the height of its partitions
    set new_m9 {}
    set spans {}
    foreach x $middles {
        set span0 {}
        set span1 {}
        foreach row $rows {
            lassign $row n y0 y1 rx
            if {$rx == $x} {
                set span0 [expr {$span0 eq {} ? $y0 : min($span0, $y0)}]
                set span1 [expr {$span1 eq {} ? $y1 : max($span1, $y1)}]
            }
        }
        set span0 [expr {$span0 - 300}]
        set span1 [expr {$span1 + 300}]
        foreach n {VDD VSS} {
            set net [dict get $nets $n]
            set wire [lindex [$net getSWires] 0]
            set gone {}
            set remnants {}
            foreach box [grid_boxes $net M9] {
                if {[$box xMax] <= $x - 2000 || [$box xMin] >= $x + 2000} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 by0 b1 by1
                lappend gone [list $b0 $by0 $b1 $by1]
                odb::dbSBox_destroy $box
                foreach {r0 r1} [list $by0 [expr {$span0 - 1000}] [expr {$span1 + 1000}] $by1] {
                    if {$r1 - $r0 > 2000} {
                        odb::dbSBox_create $wire $layer(M9) $b0 $r0 $b1 $r1 STRIPE
                        lappend remnants [list $layer(M9) $b0 $r0 $b1 $r1]
                    }
                }
            }
            # Their vias to M8 within the span go with them
            foreach w [$net getSWires] {
                foreach box [$w getWires] {
                    if {![$box isVia]} {
                        continue
                    }
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
                        continue
                    }
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    foreach g $gone {
                        if {$cx > [lindex $g 0] && $cx < [lindex $g 2] && $cy > $span0 - 1000 && $cy < $span1 + 1000} {
                            odb::dbSBox_destroy $box
                            break
                        }
                    }
                }
            }
            # The net's supply pin is made again without the boxes of the straps that went
            set kept {}
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    foreach box [$pin getBoxes] {
                        set keep 1
                        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                        foreach g $gone {
                            if {$cx > [lindex $g 0] && $cx < [lindex $g 2] && [$box yMax] > $span0 - 1000 && [$box yMin] < $span1 + 1000} {
                                set keep 0
                            }
                        }
                        if {$keep} {
                            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                    odb::dbBPin_destroy $pin
                }
            }
            set x0 [expr {$n eq "VDD" ? $x - $g9 / 2 - $w9 : $x + $g9 / 2}]
            set x1 [expr {$x0 + $w9}]
            odb::dbSBox_create $wire $layer(M9) $x0 $span0 $x1 $span1 STRIPE
            lappend kept [list $layer(M9) $x0 $span0 $x1 $span1] {*}$remnants
            set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
            foreach box $kept {
                odb::dbBox_create $pin {*}$box
            }
            $pin setPlacementStatus FIRM
            dict set new_m9 $x $n [list $x0 $x1]
        }
        dict set spans $x [list $span0 $span1]
        puts [format "Grid: M9 pair at %.3f um over y %.3f to %.3f um" [expr {$x / 1000.0}] [expr {$span0 / 1000.0}] [expr {$span1 / 1000.0}]]
    }

    # A stack at the middle of each pin row
    set pieces {}
    set counts {}
    foreach row $rows {
        lassign $row n y0 y1 x
        set net [dict get $nets $n]
        set wire [lindex [$net getSWires] 0]
        # The M8 piece lies on the row's side away from the other net's row of its pair
        set up 1
        foreach partner $rows {
            lassign $partner pn py0 py1 px
            if {$pn ne $n && $px == $x && abs($py0 - $y0) < 500 && $py0 > $y0} {
                set up 0
            }
        }
        if {$up} {
            lassign [list [expr {$y0 + $inset}] [expr {$y0 + $inset + $h8}]] e0 e1
        } else {
            lassign [list [expr {$y1 - $inset - $h8}] [expr {$y1 - $inset}]] e0 e1
        }
        lassign [list [expr {min($y0, $e0)}] [expr {max($y1, $e1)}]] m0 m1
        set blocks $signal_m7
        foreach any {VDD VSS} {
            foreach box [grid_boxes [dict get $nets $any] M7] {
                lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        # Up to three M7 pieces within 0.8 um of the middle, each of the widest M7 width that
        # fits (544, 416, 288 or 160 nm) nearest the middle; else one within 1.5 um, and where
        # signal M7 covers that too, one within 3 or 6 um, the M8 piece reaching out to it
        set placed {}
        foreach {most reach} {3 800 1 1500 1 3000 1 6000} {
            while {[llength $placed] < $most} {
                set found {}
                foreach width {544 416 288 160} {
                    for {set d 0} {$d <= $reach - $width / 2 && $found eq {}} {incr d 16} {
                        foreach step [lsort -unique [list $d -$d]] {
                            set a [expr {$x - $width / 2 + $step}]
                            set free 1
                            foreach box [concat $blocks $placed] {
                                lassign $box bx0 by0 bx1 by1
                                if {$bx1 + 80 > $a && $bx0 - 80 < $a + $width && $by1 + 80 > $m0 && $by0 - 80 < $m1} {
                                    set free 0
                                    break
                                }
                            }
                            if {$free} {
                                set found [list $a $m0 [expr {$a + $width}] $m1]
                                break
                            }
                        }
                    }
                    if {$found ne {}} {
                        break
                    }
                }
                if {$found eq {}} {
                    break
                }
                lappend placed $found
            }
            if {$placed ne {}} {
                break
            }
        }
        if {$placed eq {}} {
            error [format "grid: no room for an M7 piece at x %.3f y %.3f um" [expr {$x / 1000.0}] [expr {$y0 / 1000.0}]]
        }
        dict incr counts [llength $placed]
        lassign [dict get $new_m9 $x $n] s0 s1
        set p0 $s0
        set p1 $s1
        foreach piece $placed {
            lassign $piece a - b -
            set width [expr {$b - $a}]
            odb::dbSBox_create $wire $layer(M7) $a $m0 $b $m1 STRIPE
            odb::dbSBox_create $wire [grid_via V6 M6 M7 $width [expr {$y1 - $y0}] 32 78 11] [expr {($a + $b) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            odb::dbSBox_create $wire [grid_via V7 M7 M8 $width $h8 32 78 11] [expr {($a + $b) / 2}] [expr {($e0 + $e1) / 2}] STRIPE
            set p0 [expr {min($p0, $a)}]
            set p1 [expr {max($p1, $b)}]
        }
        odb::dbSBox_create $wire $layer(M8) $p0 $e0 $p1 $e1 STRIPE
        odb::dbSBox_create $wire [grid_via V8 M8 M9 $w9 $h8 40 114 38] [expr {($s0 + $s1) / 2}] [expr {($e0 + $e1) / 2}] STRIPE
        lappend pieces [list $n $p0 $e0 $p1 $e1]
    }

    # The grid's M8 straps stop 500 nm short of every piece, with their vias there
    set cut 0
    foreach n {VDD VSS} {
        set net [dict get $nets $n]
        set wire [lindex [$net getSWires] 0]
        foreach piece $pieces {
            lassign $piece pn p0 y0 p1 y1
            foreach box [grid_boxes $net M8 STRIPE] {
                if {[$box yMax] - [$box yMin] != 800} {
                    continue
                }
                if {[$box yMax] <= $y0 - $clear || [$box yMin] >= $y1 + $clear || [$box xMax] <= $p0 - $clear || [$box xMin] >= $p1 + $clear} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 by0 b1 by1
                odb::dbSBox_destroy $box
                if {$b0 < $p0 - $clear} {
                    odb::dbSBox_create $wire $layer(M8) $b0 $by0 [expr {$p0 - $clear}] $by1 STRIPE
                }
                if {$b1 > $p1 + $clear} {
                    odb::dbSBox_create $wire $layer(M8) [expr {$p1 + $clear}] $by0 $b1 $by1 STRIPE
                }
                incr cut
            }
        }
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [string match grid_* [$via getName]] || [[$via getBottomLayer] getName] ni {M7 M8}} {
                continue
            }
            foreach piece $pieces {
                lassign $piece pn p0 y0 p1 y1
                if {[$box xMax] > $p0 - $clear && [$box xMin] < $p1 + $clear && [$box yMax] > $y0 - $clear && [$box yMin] < $y1 + $clear} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }

    # V8 from each new M9 strap to the M8 straps of its net that still cross it
    set joined 0
    foreach x $middles {
        lassign [dict get $spans $x] span0 span1
        foreach n {VDD VSS} {
            set net [dict get $nets $n]
            lassign [dict get $new_m9 $x $n] s0 s1
            foreach box [grid_boxes $net M8] {
                if {[$box yMax] - [$box yMin] == 800 && [$box xMin] <= $s0 && [$box xMax] >= $s1 && [$box yMin] > $span0 && [$box yMax] < $span1} {
                    odb::dbSBox_create [lindex [$net getSWires] 0] [grid_via V8 M8 M9 $w9 800 40 114 38] [expr {($s0 + $s1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
                    incr joined
                }
            }
        }
    }
    puts "Grid: [llength $pieces] pin rows stacked (rows by number of M7 pieces: $counts); $cut M8 straps cut; $joined V8 arrays from the new M9 straps to M8 straps"
}
