# After global placement: fences off, port buffers, then the top's own scan chains by location
# The fences served global placement only. Repair and clock buffers join no group, and an
# exclusive fence would push them out of the strips.
set block [ord::get_db_block]
set fenced 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr fenced
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
puts "Fences removed from $fenced cells"

# Port buffers
# The flow buffers the ports ahead of global placement, where they would join no fence, so the
# top does it here instead, with each buffer starting at its pin.
buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]

source [file join [file dirname [info script]] scan_stitch.tcl]
