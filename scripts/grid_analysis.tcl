# Set-up of OpenROAD's power grid analysis on a loaded database, for scripts/ir_spread.tcl and
# the probe of run 119

# grid_resistance SETRC: each layer's and via's resistance from the platform's setRC.tcl, per
# square from its per-micron figures at the layer's width; M8 and M9 have none there and take M7's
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

# grid_supplies VOLTS: the supply nets at VOLTS, the ground nets at 0
proc grid_supplies {volts} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage $volts
        }
        if {[$net getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }
}

# grid_load FILES ?MASTERS?: each instance's power in watts from the last column of the
# tab-separated FILES (instance name first; lines without a number are skipped), or, for an
# instance of a master named in the dict MASTERS, that master's mW; returns the total in watts
proc grid_load {files {masters {}}} {
    set powers {}
    foreach name $files {
        set file [open $name]
        while {[gets $file line] >= 0} {
            set fields [split $line \t]
            if {[string is double -strict [lindex $fields end]]} {
                dict set powers [lindex $fields 0] [lindex $fields end]
            }
        }
        close $file
    }
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $masters $master]} {
            set watts [expr {[dict get $masters $master] * 1e-3}]
        } elseif {[dict exists $powers $name]} {
            set watts [dict get $powers $name]
        } else {
            continue
        }
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set total [expr {$total + $watts}]
    }
    return $total
}
