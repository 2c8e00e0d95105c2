# Run 121: the IR check's model on a top whose grid reaches the middle of each partition supply
# pin for both nets at once, as a study for a grid change. A probe, not a check: it writes no
# verdict. The stacks variant's shapes are not drawn to the deck's rules and may lie on signal
# wires; the grid variant is flow/tlu_top/eco_grid.tcl, which keeps clear of them.
#
# openroad -no_init -no_splash -threads 1 -exit runs/121-ir-probe.tcl, with the settings of
# runs/119-ir-probe.tcl (ODB, POWER, PARTITION_MW, SETRC, NET, OUT) and
#   VARIANT  base:   the grid as drawn
#            stacks: (a first layout, not held to the deck's rules)
#                    at the middle of every partition M6 supply pin, a stack of its own net:
#                    a V6 and a V7 array 0.5 um wide over the pin's 0.288 um, an M8 piece of
#                    the pin's height from the stack to an M9 strap of the net within 1 um of the
#                    middle, and a V8 array where they overlap. Where no M9 strap of a net lies
#                    over a middle, one 1.6 um wide is added 0.116 um beside the other net's, as
#                    a supply pin over the die's height with V8 to the net's M8 straps. M8 straps
#                    are cut 0.1 um around the pieces of the other net. STACK_HALF and
#                    EXTEND (um): half the stack's width, and how far the M8 piece and the V7
#                    array reach beyond the pin away from the other net's row.
#            grid:   flow/tlu_top/eco_grid.tcl, the same idea held to the technology LEF's
#                    tables and the deck's rules (SCRATCH_DEF: a file it may write)
#   DEF      with grid: a DEF of the changed database to write

set variant $::env(VARIANT)
set net_name $::env(NET)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach name {M6 M7 M8 M9 V6 V7 V8} {
    set layer($name) [$tech findLayer $name]
}
set die [$block getDieArea]

# A via of cut arrays: WIDTH x HEIGHT enclosures on both metals, CUT-sized cuts at PITCH, at
# least MARGIN inside the enclosure
proc array_via {name cut bottom top width height size pitch margin} {
    global block layer
    set via [odb::dbVia_create $block $name]
    odb::dbBox_create $via $layer($bottom) [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
    odb::dbBox_create $via $layer($top) [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
    set columns [expr {int(($width - 2 * $margin - $size) / $pitch) + 1}]
    set rows [expr {int(($height - 2 * $margin - $size) / $pitch) + 1}]
    set x0 [expr {-($columns - 1) * $pitch / 2}]
    set y0 [expr {-($rows - 1) * $pitch / 2}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            odb::dbBox_create $via $layer($cut) [expr {$x - $size / 2}] [expr {$y - $size / 2}] [expr {$x + $size / 2}] [expr {$y + $size / 2}]
        }
    }
    return [list $via [expr {$columns * $rows}]]
}

# One via of each size
proc shared_via {cut bottom top width height size pitch margin} {
    global block
    set name probe_${cut}_${width}_${height}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [lindex [array_via $name $cut $bottom $top $width $height $size $pitch $margin] 0]
    }
    return $via
}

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
puts "probe: [llength $rows] pin rows, middles at x [lmap x $middles {expr {$x / double($dbu)}}] um"

# M9 straps of each net
proc m9_straps {n} {
    global block
    set straps {}
    foreach wire [[$block findNet $n] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $straps
}

proc m8_boxes {n} {
    global block
    set boxes {}
    foreach wire [[$block findNet $n] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

if {$variant eq "stacks"} {
    set half [expr {round($::env(STACK_HALF) * $dbu)}]
    set extension [expr {round($::env(EXTEND) * $dbu)}]
    set reach 1000

    # An M9 strap of each net over or beside each middle
    foreach x $middles {
        foreach n {VDD VSS} {
            set other [expr {$n eq "VDD" ? "VSS" : "VDD"}]
            set near 0
            foreach strap [m9_straps $n] {
                if {[lindex $strap 1] > $x - $reach && [lindex $strap 0] < $x + $reach} {
                    set near 1
                }
            }
            if {$near} {
                continue
            }
            foreach strap [m9_straps $other] {
                lassign $strap s0 s1
                if {$s0 <= $x && $s1 >= $x} {
                    set x1 [expr {$s0 - 116}]
                    set x0 [expr {$x1 - 1600}]
                    set net [$block findNet $n]
                    odb::dbSBox_create [lindex [$net getSWires] 0] $layer(M9) $x0 [$die yMin] $x1 [$die yMax] STRIPE
                    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
                    odb::dbBox_create $pin $layer(M9) $x0 [$die yMin] $x1 [$die yMax]
                    $pin setPlacementStatus FIRM
                    lassign [array_via probe_v8_$n[expr {$x0}] V8 M8 M9 1600 800 40 114 38] strap_via
                    set count 0
                    foreach box [m8_boxes $n] {
                        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                            odb::dbSBox_create [lindex [$net getSWires] 0] $strap_via [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
                            incr count
                        }
                    }
                    puts "probe: $n: M9 strap added at x [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um with $count V8 arrays"
                }
            }
        }
    }

    # Stacks and pieces
    set pieces {}
    foreach row $rows {
        lassign $row n y0 y1 x
        set other [expr {$n eq "VDD" ? "VSS" : "VDD"}]
        set net [$block findNet $n]
        set wire [lindex [$net getSWires] 0]
        set yc [expr {($y0 + $y1) / 2}]
        # Away from the other net's row of the pair
        set direction 1
        foreach partner $rows {
            lassign $partner pn py0 py1 px
            if {$pn ne $n && $px == $x && abs(($py0 + $py1) / 2 - $yc) < 500 && $py0 > $y0} {
                set direction -1
            }
        }
        # The stack's span, clear of the other net's M7 straps by 50 nm
        set a [expr {$x - $half}]
        set b [expr {$x + $half}]
        foreach wire_other [[$block findNet $other] getSWires] {
            foreach box [$wire_other getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box yMin] > $y1 || [$box yMax] < $y0} {
                    continue
                }
                if {[$box xMax] + 50 > $a && [$box xMin] - 50 < $b} {
                    if {[$box xMin] < $x} {
                        set a [expr {[$box xMax] + 50}]
                    } else {
                        set b [expr {[$box xMin] - 50}]
                    }
                }
            }
        }
        # Extension away from the pair, short of the other net's M8 that does not cover the row
        set extend $extension
        foreach box [m8_boxes $other] {
            if {[$box yMax] > $y0 && [$box yMin] < $y1} {
                continue
            }
            if {$direction > 0 && [$box yMin] >= $y1} {
                set extend [expr {min($extend, [$box yMin] - 100 - $y1)}]
            }
            if {$direction < 0 && [$box yMax] <= $y0} {
                set extend [expr {min($extend, $y0 - 100 - [$box yMax])}]
            }
        }
        set extend [expr {max($extend, 0)}]
        set e0 [expr {$direction < 0 ? $y0 - $extend : $y0}]
        set e1 [expr {$direction > 0 ? $y1 + $extend : $y1}]
        set v6 [shared_via V6 M6 M7 [expr {$b - $a}] [expr {$y1 - $y0}] 32 78 11]
        odb::dbSBox_create $wire $v6 [expr {($a + $b) / 2}] $yc STRIPE
        set v7 [shared_via V7 M7 M8 [expr {$b - $a}] [expr {$e1 - $e0}] 32 78 11]
        odb::dbSBox_create $wire $v7 [expr {($a + $b) / 2}] [expr {($e0 + $e1) / 2}] STRIPE
        set best {}
        foreach strap [m9_straps $n] {
            lassign $strap s0 s1
            set o0 [expr {max($s0, $x - $reach)}]
            set o1 [expr {min($s1, $x + $reach)}]
            if {$o1 - $o0 > 200 && ($best eq {} || $o1 - $o0 > [lindex $best 1] - [lindex $best 0])} {
                set best [list $o0 $o1]
            }
        }
        if {$best eq {}} {
            error "no M9 strap of $n within reach of x [expr {$x / double($dbu)}]"
        }
        lassign $best o0 o1
        set p0 [expr {min($o0, $a)}]
        set p1 [expr {max($o1, $b)}]
        odb::dbSBox_create $wire $layer(M8) $p0 $e0 $p1 $e1 STRIPE
        set v8 [shared_via V8 M8 M9 [expr {$o1 - $o0}] [expr {$e1 - $e0}] 40 114 38]
        odb::dbSBox_create $wire $v8 [expr {($o0 + $o1) / 2}] [expr {($e0 + $e1) / 2}] STRIPE
        lappend pieces [list $n $p0 $e0 $p1 $e1]
    }
    puts "probe: [llength $pieces] stacks with M8 pieces"
    set total 0
    foreach via [$block getVias] {
        if {[string match probe_* [$via getName]]} {
            set count 0
            foreach box [$via getBoxes] {
                if {[string match V* [[$box getTechLayer] getName]]} {
                    incr count
                }
            }
            puts "probe: via [$via getName]: $count cuts"
        }
    }

    # M8 straps of the other net cut 0.1 um around each piece, with their vias there
    set cut 0
    foreach n {VDD VSS} {
        set net [$block findNet $n]
        set wire [lindex [$net getSWires] 0]
        foreach piece $pieces {
            lassign $piece pn p0 y0 p1 y1
            if {$pn eq $n} {
                continue
            }
            foreach box [m8_boxes $n] {
                if {[$box yMax] <= $y0 - 100 || [$box yMin] >= $y1 + 100 || [$box xMax] <= $p0 - 100 || [$box xMin] >= $p1 + 100} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 by0 b1 by1
                odb::dbSBox_destroy $box
                if {$b0 < $p0 - 100} {
                    odb::dbSBox_create $wire $layer(M8) $b0 $by0 [expr {$p0 - 100}] $by1 STRIPE
                }
                if {$b1 > $p1 + 100} {
                    odb::dbSBox_create $wire $layer(M8) [expr {$p1 + 100}] $by0 $b1 $by1 STRIPE
                }
                incr cut
            }
        }
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [string match probe_* [$via getName]]} {
                continue
            }
            set bottom [[$via getBottomLayer] getName]
            if {$bottom ni {M7 M8}} {
                continue
            }
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach piece $pieces {
                lassign $piece pn p0 y0 p1 y1
                if {$pn ne $n && $cx > $p0 - 900 && $cx < $p1 + 900 && $cy > $y0 - 500 && $cy < $y1 + 500} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    puts "probe: $cut M8 strap cuts"
}

if {$variant eq "grid"} {
    source [file join [file dirname [info script]] .. flow tlu_top eco_grid.tcl]
    grid_to_pin_middles $::env(SCRATCH_DEF)
    if {[info exists ::env(DEF)]} {
        write_def $::env(DEF)
    }
}

# Resistances and supplies as scripts/ir_spread.tcl sets them; each partition at its own run's
# power, as an instance power, and the top's cells at the top's
source [file join [file dirname [info script]] .. scripts grid_analysis.tcl]
grid_resistance $::env(SETRC)
grid_supplies 0.7
set total [grid_load [list $::env(POWER)] $::env(PARTITION_MW)]
puts [format "probe: %s %s carries %.1f mW" $variant $net_name [expr {$total * 1e3}]]
analyze_power_grid -net $net_name -voltage_file $::env(OUT)
