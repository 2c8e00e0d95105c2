# Static drop of the top's grid with each partition's current spread along its supply pins
# IR_STEP=pieces: ODB NET PARTITION_MW WORK; IR_STEP=solve: NET POWER SETRC WORK

set net_name $::env(NET)
set work $::env(WORK)

if {$::env(IR_STEP) eq "pieces"} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $net_name]
    set m6 [$tech findLayer M6]

    # Grid landings on M6
    set landings {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6"} {
                lappend landings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }

    # One piece of pin for each landing, cut halfway to the next
    set pieces {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "[$inst getName] is not placed R0"
        }
        lassign [$inst getOrigin] origin_x origin_y
        set rows {}
        set length 0
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                lappend rows [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
                set length [expr {$length + [$box xMax] - [$box xMin]}]
            }
        }
        if {[llength $rows] == 0} {
            error "[$inst getName] has no $net_name pin on M6"
        }
        set watts [expr {[dict get $::env(PARTITION_MW) [$master getName]] * 1e-3}]
        set count 0
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            set xs {}
            foreach landing $landings {
                lassign $landing x y
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    lappend xs $x
                }
            }
            set xs [lsort -integer -unique $xs]
            if {[llength $xs] == 0} {
                error "no grid landing on the $net_name pin of [$inst getName] at y [expr {$y0 / 1000.0}]"
            }
            set cuts [list $x0]
            foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
                lappend cuts [expr {($left + $right) / 2}]
            }
            lappend cuts $x1
            foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
                lappend pieces [list [$inst getName]_piece[incr count] $left $y0 $right $y1 \
                    [expr {$watts * ($right - $left) / double($length)}]]
            }
        }
        puts [format "ir_spread: %s %s: %d pins, %d pieces, %.2f mW" [$inst getName] $net_name [llength $rows] $count [expr {$watts * 1e3}]]
        odb::dbInst_destroy $inst
    }

    # Pieces as blocks of their own, each with its share of the partition's power
    set library [odb::dbLib_create [ord::get_db] pin_pieces $tech]
    set masters {}
    set sig_type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set out [open $work/$net_name.pieces w]
    foreach piece $pieces {
        lassign $piece name x0 y0 x1 y1 watts
        set size "[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"
        if {![dict exists $masters $size]} {
            set master [odb::dbMaster_create $library piece_$size]
            $master setWidth [expr {$x1 - $x0}]
            $master setHeight [expr {$y1 - $y0}]
            $master setType BLOCK
            set mpin [odb::dbMPin_create [odb::dbMTerm_create $master $net_name INOUT $sig_type]]
            odb::dbBox_create $mpin $m6 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            $master setFrozen
            dict set masters $size $master
        }
        set inst [odb::dbInst_create $block [dict get $masters $size] $name]
        $inst setOrigin $x0 $y0
        $inst setPlacementStatus FIRM
        [$inst findITerm $net_name] connect $net
        puts $out "$name\t$watts"
    }
    close $out
    write_db $work/$net_name.odb
    exit
}

# The solver is run on the database read again, since OpenSTA's network misses masters made
# in the same session.
read_db $work/$net_name.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Resistances from the platform's figures, the supplies, and the power of the top's cells from
# sign-off's power check and of the pieces
source [file join [file dirname [info script]] grid_analysis.tcl]
grid_resistance $::env(SETRC)
grid_supplies $::env(VOLTS)
set total [grid_load [list $::env(POWER) $work/$net_name.pieces]]
puts [format "ir_spread: %s carries %.2f mW" $net_name [expr {$total * 1e3}]]

analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
