# Clock insertion delay and skew on flat timing, from the clk pin to every flop and SRAM clock pin
# sta -no_init -exit scripts/clock_insertion.tcl with CORNER, LEVELS and SDC set
set mode func
set corner $::env(CORNER)
set levels $::env(LEVELS)
set sdc_files $::env(SDC)
set insertion_limit 590.0
set skew_limit 100.0
set sram_pins_wanted 64

if {[catch {
    source [file dirname [info script]]/flat_design.tcl
    report_checks -path_delay max > /dev/null

    # Sinks: flops clocked by clk, and both clock pins of every register file
    set sinks {}
    set flop_count 0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
            incr flop_count
        }
    }
    set sram_count 0
    foreach cell [get_cells -hierarchical *] {
        if {[string match fakeregfile* [get_property $cell ref_name]]} {
            foreach name {rclk wclk} {
                lappend sinks [get_pins [get_full_name $cell]/$name]
                incr sram_count
            }
        }
    }

    # Late arrival of the rising edge at each sink
    set latest {}
    set earliest {}
    set unclocked {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $sinks] || $latest eq ""} {
        error "no clocked sinks"
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clock_insertion: %s: %d flops and %d SRAM clock pins, %d unclocked" $corner $flop_count $sram_count [llength $unclocked]]
    puts [format "clock_insertion: %s: latest %.1f ps at %s" $corner {*}$latest]
    puts [format "clock_insertion: %s: earliest %.1f ps at %s" $corner {*}$earliest]

    set failures {}
    if {$sram_count != $sram_pins_wanted} {
        lappend failures "$sram_count SRAM clock pins, not $sram_pins_wanted"
    }
    if {[llength $unclocked]} {
        lappend failures "unclocked: [lrange $unclocked 0 4]"
    }
    if {[lindex $latest 0] > $insertion_limit} {
        lappend failures [format "insertion %.1f ps over %.0f" [lindex $latest 0] $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
    }
    puts [format "clock_insertion: %s: insertion %.1f ps, skew %.1f ps: %s" $corner [lindex $latest 0] $skew \
        [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]]
} message]} {
    puts "clock_insertion: $corner: FAIL: did not run: $message"
}
flush stdout
