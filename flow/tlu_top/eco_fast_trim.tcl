# Fast-corner trim of the top's register groups, for skew through the partitions on flat timing
# The clock stage (flow/tlu_top/clock.tcl) balances the groups at the slow corner only. A chain of
# delay buffers shrinks more from SS to FF than the partitions' own trees and the trunk's wire do,
# so a group behind a long chain comes early at the fast corner: on flat timing of run 115 the
# read data port's registers (7 delay buffers after the north strip's 12) came at 237.9 ps at FF,
# and slice 3's register files at 340.8 ps, 102.9 ps apart against the 100 ps limit (97.5 at SS).
#
# ECO_FAST_TRIM names a file (flow/LEVEL/fast_trim.txt) whose lines give 'floor PS', the earliest
# clock arrival at FF that a trimmed group may have (the latest sink on flat timing, less the
# 100 ps limit and a few ps to spare), and 'group NAME REGISTER', a group and one register of it;
# '#' starts a comment. The last delay buffer of the group's chain takes the next
# slower cell until the register's clock reaches the floor at FF, and no further, since every step
# also delays the group at SS, about three times as much. Timed here on the top with the
# partitions' views: the register's clock comes at the same time as on flat timing (237.9 ps at
# FF in run 115), since it does not pass through a partition.
set trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
# Revision two's chains are of BUFx4 in SLVT (TOP_CLOCK_DELAY_CELL), and the clock stage's trim may
# have given their last cell any of these. Such a cell takes whichever of them is the earliest at
# SS that reaches the floor at FF, or else the latest at FF; their delay falls from SS to FF by
# less than that of the RVT cells, so each picosecond gained at FF costs less at SS.
set kin_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_L}

# Clock arrival at a register's clock pin at one corner, from the capture side of its hold check
proc trim_clock_arrival {register corner} {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay min -to [get_pins $register/D] -format full_clock_expanded -digits 1
    set report [sta::redirect_string_end]
    set arrival ""
    foreach line [split $report "\n"] {
        if {[string first "$register/CLK" $line] >= 0} {
            set arrival [lindex $line 1]
        }
    }
    if {![string is double -strict $arrival]} {
        error "fast trim: no clock arrival found at $register/CLK"
    }
    return $arrival
}

set floor ""
set trims {}
if {[info exists ::env(ECO_FAST_TRIM)] && $::env(ECO_FAST_TRIM) ne ""} {
    set file [open $::env(ECO_FAST_TRIM)]
    foreach line [split [read $file] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            floor { set floor [lindex $line 1] }
            group { lappend trims [lindex $line 1] [lindex $line 2] }
            default { error "fast trim: unread line '$line' in $::env(ECO_FAST_TRIM)" }
        }
    }
    close $file
    if {[llength $trims] && ![string is double -strict $floor]} {
        error "fast trim: no floor in $::env(ECO_FAST_TRIM)"
    }
}
if {[llength $trims]} {
    foreach {group register} $trims {
        # The chain's last buffer is the one that drives no other buffer of the chain
        set chain {}
        foreach inst [$block getInsts] {
            if {[string match clock_delay_${group}_* [$inst getName]]} {
                lappend chain $inst
            }
        }
        set last ""
        foreach inst $chain {
            set feeds_chain 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] >= 0} {
                    set feeds_chain 1
                }
            }
            if {!$feeds_chain} {
                set last $inst
            }
        }
        if {$last eq ""} {
            error "fast trim: group $group has no delay buffer"
        }
        set name [$last getName]
        set fast [trim_clock_arrival $register fast]
        set slow [trim_clock_arrival $register slow]
        puts [format "Fast trim: %s: %s at %.1f ps at FF, %.1f ps at SS, last delay buffer %s (%s)" \
            $group $register $fast $slow $name [[$last getMaster] getName]]
        set master [[$last getMaster] getName]
        set step [lsearch -exact $trim_cells $master]
        if {$step < 0 && [lsearch -exact $kin_cells $master] >= 0 && $fast < $floor} {
            set best ""
            foreach cell $kin_cells {
                replace_cell $name $cell
                set cell_fast [trim_clock_arrival $register fast]
                set cell_slow [trim_clock_arrival $register slow]
                puts [format "Fast trim: %s: %s would give %.1f ps at FF, %.1f ps at SS" $group $cell $cell_fast $cell_slow]
                set reaches [expr {$cell_fast >= $floor}]
                if {$best eq ""} {
                    set better 1
                } elseif {$reaches != [lindex $best 1]} {
                    set better $reaches
                } elseif {$reaches} {
                    set better [expr {$cell_slow < [lindex $best 3]}]
                } else {
                    set better [expr {$cell_fast > [lindex $best 2]}]
                }
                if {$better} {
                    set best [list $cell $reaches $cell_fast $cell_slow]
                }
            }
            replace_cell $name [lindex $best 0]
            set fast [trim_clock_arrival $register fast]
            set slow [trim_clock_arrival $register slow]
            puts [format "Fast trim: %s: %s now at %.1f ps at FF, %.1f ps at SS" $group [lindex $best 0] $fast $slow]
        } elseif {$step < 0 && $fast < $floor} {
            error "fast trim: group $group ends on $master, which no trim list holds"
        }
        while {$fast < $floor && $step >= 0 && $step + 1 < [llength $trim_cells]} {
            incr step
            replace_cell $name [lindex $trim_cells $step]
            set fast [trim_clock_arrival $register fast]
            set slow [trim_clock_arrival $register slow]
            puts [format "Fast trim: %s: %s now at %.1f ps at FF, %.1f ps at SS" $group [lindex $trim_cells $step] $fast $slow]
        }
        if {$fast < $floor} {
            puts [format "Fast trim: %s: still %.1f ps under the floor of %.1f ps at FF" $group [expr {$floor - $fast}] $floor]
        }
    }
}

# The port budgets count from a register at the mean clock arrival, which the constraints pick
# when they are read (at_mean_arrival), and the trimmed groups move it, so the constraints are
# read again, and then the extraction, since loads set after it are timed wrongly until then.
if {[llength $trims]} {
    source $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
    }
    puts "Fast trim: constraints and extraction read again"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
