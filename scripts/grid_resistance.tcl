# Resistance of each layer and via for OpenROAD's power grid analysis, from the platform's
# setRC.tcl: per square from its per-micron figures at each layer's width; M8 and M9 have none
# there and take M7's. Sourced by scripts/ir_spread.tcl and by the probe of run 119.
# grid_resistance SETRC: sets them on the loaded technology
proc grid_resistance {setrc} {
    set tech [ord::get_db_tech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set file [open $setrc]
    set text [read $file]
    close $file
    foreach {- name ohms} [regexp -all -inline -- {-layer (M\d) -resistance (\S+)} $text] {
        set layer [$tech findLayer $name]
        set square($name) [expr {$ohms * 1e3 * [$layer getWidth] / double($dbu)}]
        $layer setResistance $square($name)
    }
    foreach name {M8 M9} {
        [$tech findLayer $name] setResistance $square(M7)
    }
    foreach {- name ohms} [regexp -all -inline -- {-via (V\d) -resistance (\S+)} $text] {
        [$tech findLayer $name] setResistance [expr {$ohms * 1e3}]
    }
    foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
        if {[[$tech findLayer $name] getResistance] <= 0} {
            error "no resistance for $name in $setrc"
        }
    }
}
