# Setup and hold of the flat design in one mode and corner: sta -no_init -exit scripts/flat_timing.tcl
# with MODE, CORNER, LEVELS and SDC set; prints one line of slacks in ps
set mode $::env(MODE)
set corner $::env(CORNER)
set levels $::env(LEVELS)
set sdc_files $::env(SDC)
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
} message]} {
    puts "flat_timing: $mode $corner did not run: $message"
}
flush stdout
