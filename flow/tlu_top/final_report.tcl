# Final slack at each corner, with the extracted parasitics read for each corner
# The stock report reads the SPEF once, for the first corner only.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set summary [open $::env(REPORTS_DIR)/final_summary.txt w]
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set line [format "Final: %s %s wns_ps %.1f tns_ps %.1f" $corner $check \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        puts $line
        puts $summary $line
    }
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/final_hold_paths.rpt
