# Flat design of the three levels from their final netlists and parasitics, for one corner and mode
# Set before sourcing: corner (SS or FF), mode (func or shift), levels (folder of LEVEL/layout/final.v
# and LEVEL/parasitics/CORNER.spef, as sign-off writes them) and sdc_files.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Kit cells at this corner; the register files have only their typical view
# The kit's clock gates (ICG*) give their CLK to GCLK arc the condition 'ENA + !ENA * SE', which
# OpenSTA leaves false once SE is held at 1, as it is in shift through scan_mode: every register
# behind a clock gate would go untimed in that mode. The sequential cells are read from a copy
# without that condition; the arc's tables are unchanged.
set liberty_work [expr {[info exists ::env(NETLISTS)] ? [file dirname $::env(NETLISTS)] : "/tmp"}]/liberty
file mkdir $liberty_work
foreach threshold {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*]
        if {![llength $found]} {
            error "no $group $threshold Liberty at $corner"
        }
        foreach lib $found {
            if {$group eq "SEQ"} {
                set copy $liberty_work/[regsub {\.gz$} [file tail $lib] {}]
                set text [exec {*}[expr {[file extension $lib] eq ".gz" ? "zcat" : "cat"}] $lib]
                set conditions [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
                if {$conditions == 0} {
                    error "no clock gate condition found in $lib"
                }
                set channel [open $copy w]
                puts -nonewline $channel $text
                close $channel
                set lib $copy
            }
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Netlists, linked at the top
# Where sign-off kept only the final DEF, final_netlist.sh wrote the netlist from it.
foreach level {tlu_slice tlu_fetch tlu_top} {
    set netlist $levels/$level/layout/final.v
    if {![file exists $netlist] && [info exists ::env(NETLISTS)]} {
        set netlist $::env(NETLISTS)/$level.v
    }
    if {![file exists $netlist]} {
        error "no netlist $netlist"
    }
    read_verilog $netlist
}
link_design tlu_top

# Parasitics, one copy for each instance of a partition
# Sign-off's SPEF divides with '|' and keeps the flattened names' '/' bare, while the Verilog
# netlists escape that '/', so with the SPEF as written almost no net inside a level was found.
# Each SPEF is copied with '/' as divider and every '/' in a name escaped.
set parasitics_work [expr {[info exists ::env(NETLISTS)] ? [file dirname $::env(NETLISTS)] : "/tmp"}]/parasitics
file mkdir $parasitics_work
proc read_parasitics {level spef args} {
    global parasitics_work corner
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
        set copy $parasitics_work/${level}_$corner.spef
        exec awk {/^[*]DIVIDER/ { print "*DIVIDER /"; next } /^[*](NAME_MAP|PORTS|D_NET)/ { body = 1 } { if (body) gsub("/", "\\/"); print }} $spef > $copy
        set spef $copy
    }
    sta::redirect_string_begin
    read_spef {*}$args $spef
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set missing [regexp -all {not found} $messages]
    if {$missing} {
        error "$missing names of $spef not found in the netlist, first: [lindex [split [string trim $messages] \n] 0]"
    }
}
read_parasitics tlu_top $levels/tlu_top/parasitics/$corner.spef
read_parasitics tlu_fetch $levels/tlu_fetch/parasitics/$corner.spef -path u_fetch
foreach k {0 1 2 3} {
    read_parasitics tlu_slice $levels/tlu_slice/parasitics/$corner.spef -path u_slice$k
}

# Unconnected outputs, such as unread register file data, count here too
sta::redirect_string_begin
report_parasitic_annotation
puts "flat_design: [string trim [sta::redirect_string_end]]"

# Constraints of the mode, with the tree built
set clock_tree_built 1
if {$mode eq "func"} {
    set functional_mode 1
}
if {$mode eq "shift"} {
    set clk_period 10000
    set cfg_clk_period 10000
}
foreach sdc $sdc_files {
    source $sdc
}
set_propagated_clock [all_clocks]

# Scan inputs held as sign-off's func mode holds them, so chains are timed in shift alone
if {$mode eq "func"} {
    set scan_inputs [get_ports -quiet scan_in*]
    if {[llength $scan_inputs]} {
        set_case_analysis 0 $scan_inputs
    }
}
