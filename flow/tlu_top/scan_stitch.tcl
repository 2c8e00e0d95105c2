# Beyond flow/common/scan_stitch.tcl: chains by clock, rows from scan_out, own drop_constant_driver (removes the tie net)
# Top scan chains 0 to 3, stitched by location after global placement
# Chain 3 holds the cfg_clk flops (the register port) and shifts on cfg_clk; chains 0 to 2 share
# the clk flops in thirds from the south, so no chain mixes the two clocks.
source [file join [file dirname [info script]] .. common scan_chain.tcl]
set block [ord::get_db_block]

# The clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                return [clock_source [$pin getNet]]
            }
        }
    }
    return ""
}

# Remove the constant that drove a scan output in the netlist, with any port buffer in front of it
proc drop_constant_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(TIEHI|TIELO|BUF)} $master_name]} {
            utl::error FLW 940 "[$net getName] is driven by [$inst getName] ($master_name), not by a tie"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_constant_driver $input
        }
    }
    odb::dbNet_destroy $net
}

# Scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch $source {
        clk { lappend core_flops $entry }
        cfg_clk { lappend register_flops $entry }
        default { utl::error FLW 941 "[$inst getName] is clocked from '$source'" }
    }
}
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $core_count / 3}] [expr {($chain + 1) * $core_count / 3 - 1}]]
}
lappend chains $register_flops

# Snake through rows of about 10 um, from the row farthest from the chain's scan_out pin to the
# nearest, so the last flop sits near that pin on the east edge and its path to the port is short
set band_um 10.0
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < 4} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_row [expr {int(([$pin_box yMin] + [$pin_box yMax]) / 2 / ($band_um * $dbu))}]
    set rows {}
    foreach entry [lindex $chains $chain] {
        dict lappend rows [expr {int([lindex $entry 2] / ($band_um * $dbu))}] $entry
    }
    set row_order [lmap row [dict keys $rows] { list $row [expr {abs($row - $pin_row)}] }]
    set row_order [lmap entry [lsort -integer -decreasing -index 1 $row_order] { lindex $entry 0 }]
    set order {}
    set eastward [expr {[llength $row_order] % 2}]
    foreach row $row_order {
        set row_flops [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set row_flops [lreverse $row_flops]
        }
        lappend order {*}[lmap entry $row_flops { lindex $entry 0 }]
        set eastward [expr {!$eastward}]
    }

    # Stitch
    set scan_in [scan_in_net $block $chain]
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out_port getNet]
    if {$constant ne "NULL"} {
        $scan_out_port disconnect
        drop_constant_driver $constant
    }
    set scan_out [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out_port connect $scan_out
    stitch_scan_chain $block $chain $order $scan_in $scan_out
}
