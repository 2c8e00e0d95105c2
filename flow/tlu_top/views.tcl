# The top's Liberty view at one corner and its LEF (flow/common/views.tcl), then its clock tree
# path arcs with the partitions' own latency (flow/tlu_top/view_latency.tcl)
source [file join [file dirname [info script]] .. common views.tcl]
source [file join [file dirname [info script]] view_latency.tcl]
rewrite_clock_tree_paths $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
