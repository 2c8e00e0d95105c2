# Revision two: revision one's floorplan script in the narrower die, then every pin where revision
# one's pin order puts it, the east ones on the new edge
set pin_file $::env(TOP_PIN_FILE)
unset ::env(TOP_PIN_FILE)
source [file join [file dirname [info script]] .. tlu_top floorplan.tcl]

# Every pin is drawn again from the file, by odb: place_pin moves a pin off a track that another
# pin held earlier in the session, even after that pin has gone.
# Pins are FIRM, as place_pin leaves them, because the placement stage's pin step (place_pins)
# moves every pin that is only PLACED.
set file [open $pin_file]
set lines [split [read $file] "\n"]
close $file
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set length [expr {round($pin_length * $dbu)}]
set placed 0
foreach line $lines {
    if {[llength $line] != 5 || [lindex $line 0] ni {north south east west}} {
        continue
    }
    lassign $line edge name x y layer
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set layer [$tech findLayer $layer]
    set half [expr {[$layer getWidth] / 2}]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set top [expr {round($die_height * $dbu)}]
    set right [expr {round($die_width * $dbu)}]
    switch $edge {
        north { set box [list [expr {$x - $half}] [expr {$top - $length}] [expr {$x + $half}] $top] }
        south { set box [list [expr {$x - $half}] 0 [expr {$x + $half}] $length] }
        west { set box [list 0 [expr {$y - $half}] $length [expr {$y + $half}]] }
        east { set box [list [expr {$right - $length}] [expr {$y - $half}] $right [expr {$y + $half}]] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
}
puts "Floorplan: $placed pins from $pin_file"
