# Probe of flow/tlu_top/eco_hold_routed.tcl on run 126's fetch partition (6_final.odb), outside the flow:
# with ECO_HOLD_MARGIN at 1e6 and the first three hold endpoints, the script puts HB4xp67 cells on three
# SI pins (2.9 to 64.6 ps, 2.9 to 64.6 ps, 3.9 to 66.1 ps) and names them hold_routed_110845 and on;
# with the setup bound forced to 1e6 ps (regsub on '< 5.0') it leaves all three and removes its cells,
# their slacks back at 2.9, 2.9 and 3.9 ps. remove_buffer joins the load back to u_chooser/_2699_.
# Run: openroad -no_splash -exit -threads 2 runs/126-eco-hold-probe.tcl (from the checkout)
foreach f [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/*_RVT_*_nldm*.lib*] { read_liberty $f }
foreach f [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/*_SLVT_*_nldm*.lib*] { read_liberty $f }
foreach f [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/*_LVT_*_nldm*.lib*] { read_liberty $f }
read_db /var/cache/saola-tlu/rel3-build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.odb
read_sdc /var/cache/saola-tlu/rel3-build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.sdc
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::env(ECO_HOLD_MARGIN) 1e6
proc find_timing_paths_stub {} {}
# run the real script on the first 2 hold endpoints only: wrap find_timing_paths
rename find_timing_paths ftp_orig
proc find_timing_paths {args} { if {[lsearch $args -group_path_count] >= 0} { set r [lrange [ftp_orig {*}$args] 0 2]; foreach e $r { puts "END [get_full_name [[$e path] pin]]" }; return $r } ; return [ftp_orig {*}$args] }
set fh [open ./flow/tlu_top/eco_hold_routed.tcl]; set code [read $fh]; close $fh; regsub {foreach corner .*?\n\}\n} $code {} code; info script ./flow/tlu_top/eco_hold_routed.tcl; eval $code
puts "insts named hold_routed: [llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] hold_routed*]]"
# force the removal path
set p [lindex [get_pins -hierarchical */D] 3]
set made [get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $p] -buffer_name xx -net_name xx_net]]
puts "before remove: [[[$block findITerm [get_full_name $p]] getNet] getName]"
remove_buffer [$block findInst $made]
puts "after remove: [[[$block findITerm [get_full_name $p]] getNet] getName] inst [$block findInst $made]"
report_checks -to $p -path_delay min -format end
