# Setup and hold of the flat design in one mode and corner: sta -no_init -exit scripts/flat_timing.tcl
# with MODE, CORNER, LEVELS and SDC set; prints one line of slacks in ps and, in shift, one line a level for scan_en
set mode $::env(MODE)
set corner $::env(CORNER)
set levels $::env(LEVELS)
set sdc_files $::env(SDC)
set worst {}
set endpoints {}
set latest {}
if {[catch {
    source [file dirname [info script]]/flat_design.tcl

    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "flat_timing: %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    report_checks -path_delay max -group_path_count 5 -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1

    # In shift, scan_en is free and reaches the SE pin of every scan flop through the top's tree
    # and each partition's: worst setup and hold slack of those endpoints, their count, and the
    # latest arrival after the port (the tree's delay), for each level of the hierarchy
    if {$mode eq "shift"} {
        set scan_en [get_ports scan_en]
        foreach side {max min} {
            foreach end [find_timing_paths -from $scan_en -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $end endpoint]]
                set level top
                regexp {^(u_fetch|u_slice[0-9])/} $pin -> level
                set slack [get_property $end slack]
                if {![dict exists $worst $side $level] || $slack < [dict get $worst $side $level]} {
                    dict set worst $side $level $slack
                }
                if {$side eq "max"} {
                    dict set endpoints $level $pin 1
                    set points [get_property $end points]
                    set tree [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    if {![dict exists $latest $level] || $tree > [lindex [dict get $latest $level] 0]} {
                        dict set latest $level [list $tree $pin]
                    }
                }
            }
        }
        foreach level [lsort [dict keys $endpoints]] {
            lassign [dict get $latest $level] tree pin
            puts [format "scan_enable: %s %s endpoints %d setup_ps %.1f hold_ps %.1f tree_ps %.1f at %s" \
                $corner $level [dict size [dict get $endpoints $level]] [dict get $worst max $level] [dict get $worst min $level] $tree $pin]
        }
    }
} message]} {
    puts "flat_timing: $mode $corner did not run: $message"
}
flush stdout
