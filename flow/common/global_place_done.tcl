# After global placement: scan chains by location, then the scan enable tree
source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(COMMON_DIR)/scan_enable_tree.tcl
