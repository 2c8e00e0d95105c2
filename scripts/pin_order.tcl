# Pin order for hand-off: openroad -exit -no_init scripts/pin_order.tcl, with ODB and OUT set
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
    # Supply pins are the M9 straps, which follow the grid and not the pin order
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {$box eq ""} {
        error "pin [$bterm getName] is not placed"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list north [expr {[$die yMax] - $y}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list west [expr {$x - [$die xMin]}]] \
        [list east [expr {[$die xMax] - $x}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    set layer [[$box getTechLayer] getName]
    lappend pins [list $edge $x $y [$bterm getName] $layer]
}

# North and south from west to east, west and east from north to south
set out [open $::env(OUT) w]
puts $out "# pin order of [$block getName], written by scripts/pin_order.tcl from $::env(ODB)"
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach edge {north east south west} {
    set on_edge [lsearch -all -inline -index 0 $pins $edge]
    if {$edge in {north south}} {
        set on_edge [lsort -integer -index 1 $on_edge]
    } else {
        set on_edge [lsort -integer -decreasing -index 2 $on_edge]
    }
    foreach pin $on_edge {
        lassign $pin side x y name layer
        puts $out [format "%s %s %.3f %.3f %s" $side $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer]
    }
}
close $out
