# Run 119: the top's static drop in the analysis engine's own model, in which each partition's
# power enters at the middle of each of its M6 supply pins, on a top database as drawn and with
# grid shapes added at those middles. A probe, not a check: it writes no verdict, and the added
# shapes are not drawn to the deck's rules (they may touch signal wires and the other net).
#
# openroad -no_init -no_splash -threads 1 -exit runs/119-ir-probe.tcl, with
#   ODB      a top's final database (a sign-off folder's layout/final.odb)
#   POWER    that run's power/instances.tsv (the top's own cells)
#   PARTITION_MW  "master mW ...", each partition's power from its own sign-off run
#   SETRC    the platform's setRC.tcl (resistances by scripts/grid_analysis.tcl, as for
#            scripts/ir_spread.tcl)
#   NET      VDD or VSS;  OUT  the voltage file to write
#   VARIANT  base:  the grid as drawn
#            m9:    the M9 strap of each net within 2.1 um of a pin middle removed, and a VDD
#                   strap (1.6 um) 0.9 um west and a VSS strap 0.9 um east of each middle, as pins
#                   (void: each net has one pin with a box on every M9 strap, and this destroys
#                   it whole, so only the new straps feed the net; see the run's correction)
#            m7:    a VDD M7 strap (0.16 um) 0.2 um west and a VSS one 0.2 um east of each middle,
#                   over the whole height, with V6 to every partition pin row it crosses and V7 to
#                   every M8 strap of its net
#            m9m7:  both
#            tower: for NET alone, at each pin's middle: three V6 cuts arrays, an M7 strap
#                   0.544 um wide, an M8 piece over the pin, V7 and V8, and an M9 strap 1.6 um
#                   wide centred on the middle, as a pin; the least resistance that the
#                   platform's vias give between a middle and a source

set variant $::env(VARIANT)
set net_name $::env(NET)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set top [expr {[[$block getDieArea] yMax] - 261}]

proc find_via {net bottom} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} {
                return $via
            }
        }
    }
    error "no via from $bottom on [$net getName]"
}

# Each net's vias by bottom layer, its M8 straps, and the partitions' M6 pin rows with their middles
set middles {}
foreach n {VDD VSS} {
    set net [$block findNet $n]
    dict set nets $n $net
    foreach layer {M6 M7 M8} {
        dict set vias $n $layer [find_via $net $layer]
    }
    set ys {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    dict set m8ys $n $ys
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        lassign [$inst getOrigin] ox oy
        foreach mpin [[$master findMTerm $n] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set x0 [expr {[$box xMin] + $ox}]
                set x1 [expr {[$box xMax] + $ox}]
                set middle [expr {($x0 + $x1) / 2}]
                lappend rows [list $x0 $x1 [expr {([$box yMin] + [$box yMax]) / 2 + $oy}] $middle]
                if {[lsearch $middles $middle] < 0} {
                    lappend middles $middle
                }
            }
        }
    }
    dict set prows $n $rows
}
puts "probe: pin middles at x [lmap x $middles {expr {$x / double($dbu)}}] um"

proc add_pin {net x0 x1} {
    global m9 top
    odb::dbSBox_create [lindex [$net getSWires] 0] $m9 $x0 261 $x1 $top STRIPE
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $m9 $x0 261 $x1 $top
    $pin setPlacementStatus FIRM
}

if {$variant in {m9 m9m7}} {
    foreach n {VDD VSS} {
        set net [dict get $nets $n]
        set gone {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                foreach x $middles {
                    if {[$box xMax] > $x - 2100 && [$box xMin] < $x + 2100} {
                        lappend gone [list [$box xMin] [$box xMax]]
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
                    continue
                }
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach g $gone {
                    if {$cx > [lindex $g 0] && $cx < [lindex $g 1]} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    foreach g $gone {
                        if {$cx > [lindex $g 0] && $cx < [lindex $g 1]} {
                            odb::dbBPin_destroy $pin
                            break
                        }
                    }
                }
            }
        }
        puts "probe: $n: M9 straps removed at x [lmap g $gone {expr {[lindex $g 0] / double($dbu)}}] um"
        foreach x $middles {
            set centre [expr {$n eq "VDD" ? $x - 900 : $x + 900}]
            add_pin $net [expr {$centre - 800}] [expr {$centre + 800}]
            foreach y [dict get $m8ys $n] {
                odb::dbSBox_create [lindex [$net getSWires] 0] [dict get $vias $n M8] $centre $y STRIPE
            }
        }
    }
}

if {$variant in {m7 m9m7}} {
    foreach n {VDD VSS} {
        set net [dict get $nets $n]
        set wire [lindex [$net getSWires] 0]
        foreach x $middles {
            set cx [expr {$n eq "VDD" ? $x - 200 : $x + 200}]
            odb::dbSBox_create $wire $m7 [expr {$cx - 80}] 2014 [expr {$cx + 80}] [expr {$top - 769}] STRIPE
            set count 0
            foreach row [dict get $prows $n] {
                lassign $row x0 x1 y
                if {$cx > $x0 && $cx < $x1} {
                    odb::dbSBox_create $wire [dict get $vias $n M6] $cx $y STRIPE
                    incr count
                }
            }
            foreach y [dict get $m8ys $n] {
                odb::dbSBox_create $wire [dict get $vias $n M7] $cx $y STRIPE
            }
            puts "probe: $n: M7 strap at x [expr {$cx / double($dbu)}] um with $count V6 arrays"
        }
    }
}

if {$variant eq "tower"} {
    set net [dict get $nets $net_name]
    set wire [lindex [$net getSWires] 0]
    foreach x $middles {
        add_pin $net [expr {$x - 800}] [expr {$x + 800}]
        odb::dbSBox_create $wire $m7 [expr {$x - 272}] 2014 [expr {$x + 272}] [expr {$top - 769}] STRIPE
        set count 0
        foreach row [dict get $prows $net_name] {
            lassign $row x0 x1 y middle
            if {$middle != $x} {
                continue
            }
            foreach dx {-180 0 180} {
                odb::dbSBox_create $wire [dict get $vias $net_name M6] [expr {$x + $dx}] $y STRIPE
                odb::dbSBox_create $wire [dict get $vias $net_name M7] [expr {$x + $dx}] $y STRIPE
            }
            odb::dbSBox_create $wire $m8 [expr {$x - 2000}] [expr {$y - 400}] [expr {$x + 2000}] [expr {$y + 400}] STRIPE
            odb::dbSBox_create $wire [dict get $vias $net_name M8] $x $y STRIPE
            incr count
        }
        puts "probe: $net_name: stack at x [expr {$x / double($dbu)}] um on $count pin middles"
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
