# Early views of a partition from its clocked or globally routed database, one corner a session:
# openroad -exit with PARTITION, DATABASE, CORNER, OUTPUT, FLOW_HOME and PROJECT_ROOT set
set partition $::env(PARTITION)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(DATABASE)
source $platform/setRC.tcl

# Constraints without the input driver, as the final views are written
set ::clock_tree_built 1
set ::timing_view 1
source $::env(PROJECT_ROOT)/constraints/$partition.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Parasitics extracted from a routed database, as the final stage does, or else estimated from
# the global route where the database has one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set source extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output/${partition}_$corner.spef
    read_spef $output/${partition}_$corner.spef
} else {
    set source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    estimate_parasitics -$source -spef_file $output/${partition}_$corner.spef
}
puts "Views: $partition at $corner from [file tail $::env(DATABASE)] with $source parasitics"

write_timing_model -library_name ${partition}_$corner $output/${partition}_$corner.lib
if {$corner ne "slow"} {
    exit
}
write_verilog $output/$partition.v

# Abstract
# The routed partition has shapes on every layer from M1 to M6, and the final abstract obstructs
# each of them. Before routing M3 and M4 may hold little or nothing, so an obstruction over the
# outline stands in on every such layer missing from the written abstract.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set lef $output/$partition.lef
write_abstract_lef -bloat_occupied_layers $lef.new
set file [open $lef.new]
set text [read $file]
close $file
set obstructed {}
if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $body] {
        lappend obstructed $layer
    }
}
set added {}
foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $obstructed} {
        lappend added [format "    LAYER %s ;\n     RECT  0 0 %g %g ;" $layer \
            [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]]
    }
}
if {[llength $added]} {
    if {[llength $obstructed]} {
        regsub {\n  END\nEND } $text "\n[join $added \n]\n  END\nEND " text
    } else {
        regsub {\nEND } $text "\n  OBS\n[join $added \n]\n  END\nEND " text
    }
}
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.new
puts "Views: abstract obstructs [concat $obstructed] as written, added [lmap entry $added { lindex $entry 1 }]"
