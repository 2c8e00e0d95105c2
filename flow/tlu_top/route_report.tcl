# Timing, electrical limits and clock arrivals of the top on its global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set reports $::env(REPORTS_DIR)
set summary [open $reports/route_summary.txt w]

# Slack at each corner
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        set line [format "Route: %s %s wns_ps %.1f tns_ps %.1f" $corner $check \
            [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
        puts $line
        puts $summary $line
    }
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/route_setup_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/route_hold_paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_hold_paths_fast.rpt

# Slew and capacitance against the libraries' limits
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.rpt
set slew_count 0
set cap_count 0
set file [open $reports/route_electrical.rpt]
set section ""
foreach line [split [read $file] "\n"] {
    if {[string match "max slew*" $line]} { set section slew }
    if {[string match "max capacitance*" $line]} { set section cap }
    if {[regexp {\(VIOLATED\)} $line]} {
        if {$section eq "slew"} { incr slew_count } elseif {$section eq "cap"} { incr cap_count }
    }
}
close $file
puts $summary "Route: slew violations $slew_count, capacitance violations $cap_count"
puts "Route: slew violations $slew_count, capacitance violations $cap_count"

# Clock arrivals at the slow corner: the top's registers, and each partition's pin plus its own
# range (partition_latency.tcl)
set inner [dict create]
set file [open $::env(TOP_PARTITION_LATENCY)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 3} {
        dict set inner [lindex $line 0] [lrange $line 1 2]
    }
}
close $file
set top_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[string match tlu_* [get_property [get_cells -of_objects $pin] ref_name]]
            || [get_property [get_property $pin clocks] full_name] ne "clk"} {
        continue
    }
    lappend top_arrivals [get_property $pin arrival_max_rise]
}
set early [tcl::mathfunc::min {*}$top_arrivals]
set late [tcl::mathfunc::max {*}$top_arrivals]
set mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set line [format "Route: top registers on clk %.1f to %.1f ps, mean %.1f, at the slow corner" $early $late $mean]
puts $line
puts $summary $line
foreach inst [get_cells -filter "ref_name=~tlu_*"] {
    set pin_arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
    lassign [dict get $inner [get_property $inst ref_name]] first last
    set early [expr {min($early, $pin_arrival + $first)}]
    set late [expr {max($late, $pin_arrival + $last)}]
    set line [format "Route: %s clock pin %.1f ps, registers %.1f to %.1f ps" [get_full_name $inst] $pin_arrival \
        [expr {$pin_arrival + $first}] [expr {$pin_arrival + $last}]]
    puts $line
    puts $summary $line
}
set line [format "Route: insertion %.1f ps, skew %.1f ps at the slow corner, on the global route" $late [expr {$late - $early}]]
puts $line
puts $summary $line

# Port registers: the top's registers on paths from and to the ports of clk, against the mean
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property [get_property $path endpoint] full_name]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property [get_property $path startpoint] full_name]
}
set clock_pins {}
foreach name [lsort -unique $port_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match tlu_* [get_property [get_cells -of_objects $pin] ref_name]]
            || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
        if {[get_property [get_property $clock_pin clocks] full_name] eq "clk"} {
            lappend clock_pins $clock_pin
        }
    }
}
set port_pins $clock_pins
set deviation 0.0
set worst ""
foreach pin [lsort -unique $port_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) > $deviation} {
        set deviation [expr {abs($arrival - $mean)}]
        set worst [get_full_name $pin]
    }
}
set line [format "Route: %d port registers, farthest %.1f ps from the mean at the slow corner (%s)" \
    [llength [lsort -unique $port_pins]] $deviation $worst]
puts $line
puts $summary $line
close $summary
