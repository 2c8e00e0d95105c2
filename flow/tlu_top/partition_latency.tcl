# Clock arrival at a partition's flops and register file clock pins at the slow corner, from its
# routed netlist and parasitics: sta -no_init -exit with PARTITION, VIEWS and OUTPUT set
set partition $::env(PARTITION)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Routed views, or else early views with the global route's estimate
if {[file exists $views/6_final.v]} {
    read_verilog $views/6_final.v
    link_design $partition
    read_spef $views/6_final.spef
} else {
    read_verilog $views/$partition.v
    link_design $partition
    read_spef $views/${partition}_slow.spef
}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$partition.sdc
# The clock pin is driven as the top drives it, by its tap buffer beside the pin. The partition's
# constraints drive every input, clk too, with a BUFx2, whose slow edge on the tree's root read
# each partition about 70 ps later inside than flat timing finds it, so the top clocked the
# partitions that much before its own registers (run 500: top registers 470 to 529 ps at SS,
# fetch 405 to 470 ps, slices 423 to 504 ps; skew 123.7 ps).
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

# Latest rising arrival at every sink
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set files 0
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
        foreach name {rclk wclk} {
            lappend arrivals [get_property [get_pins [get_full_name $cell]/$name] arrival_max_rise]
        }
        incr files
    }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set output [open $::env(OUTPUT) w]
puts $output [format "%s %.1f %.1f %d %d %.1f" $partition [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $files $mean]
close $output
puts [format "Latency: %s %.1f to %.1f ps, mean %.1f, at the slow corner over %d clock pins, %d register files" \
    $partition [lindex $arrivals 0] [lindex $arrivals end] $mean [llength $arrivals] $files]
