# Top floorplan: partitions, channel keep-outs and pins, all found by query

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Partitions
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tlu_slice"} {
        lappend slices [$inst getName]
        set slice_width [expr {[$master getWidth] / double($dbu)}]
        set slice_height [expr {[$master getHeight] / double($dbu)}]
    }
    if {[$master getName] eq "tlu_fetch"} {
        set fetch [$inst getName]
        set fetch_width [expr {[$master getWidth] / double($dbu)}]
        set fetch_height [expr {[$master getHeight] / double($dbu)}]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || ![info exists fetch]} {
    error "expected u_fetch and four slices, found [llength $slices] slices"
}

# Slices stacked north to south, west of the east column
set south_strip $::env(TOP_SOUTH_STRIP)
set channel $::env(TOP_SLICE_CHANNEL)
set slice_x [snap [expr {$die_width - $::env(TOP_EAST_COLUMN) - $slice_width}] $site_width]
set slice_y {}
foreach name $slices {
    set from_south [expr {[llength $slices] - 1 - [lsearch $slices $name]}]
    set y [snap [expr {$south_strip + $from_south * ($slice_height + $channel)}] $row_height]
    place_macro -macro_name $name -location [list $slice_x $y] -orientation R0 -exact
    dict set slice_y $name $y
}

# Fetch partition above the distribution strip, west edge in line with the slices
set slices_top [expr {[dict get $slice_y [lindex $slices 0]] + $slice_height}]
set fetch_x $slice_x
set fetch_y [snap [expr {$slices_top + $::env(TOP_DISTRIBUTION_STRIP)}] $row_height]
place_macro -macro_name $fetch -location [list $fetch_x $fetch_y] -orientation R0 -exact
set fetch_top [expr {$fetch_y + $fetch_height}]

puts [format "Floorplan: die %.3f x %.3f, slices %.3f x %.3f at x %.3f, fetch %.3f x %.3f at (%.3f, %.3f)" \
    $die_width $die_height $slice_width $slice_height $slice_x $fetch_width $fetch_height $fetch_x $fetch_y]
puts [format "Floorplan: south strip %.3f, distribution strip %.3f, north strip %.3f, east column %.3f, west channel %.3f" \
    [dict get $slice_y [lindex $slices end]] [expr {$fetch_y - $slices_top}] [expr {$die_height - $fetch_top}] \
    [expr {$die_width - $slice_x - $slice_width}] $slice_x]

# Keep-outs in the channels between slices
# Soft, so that clock and repair buffers may still be legalised there while the placer keeps
# the top's own logic in the strips and the east column.
set channel_right [expr {round(($slice_x + $slice_width) * $dbu)}]
for {set k 1} {$k < [llength $slices]} {incr k} {
    set lower [dict get $slice_y [lindex $slices $k]]
    set upper [dict get $slice_y [lindex $slices [expr {$k - 1}]]]
    set bottom [expr {round(($lower + $slice_height) * $dbu)}]
    set top [expr {round($upper * $dbu)}]
    set keepout [odb::dbBlockage_create $block 0 $bottom $channel_right $top]
    $keepout setSoft
    puts [format "Floorplan: channel %d is %.3f um" $k [expr {($top - $bottom) / double($dbu)}]]
}

# Pins
# Spread pins along one edge between low and high, each as near its wanted place as the pitch
# allows, in the order of their wanted places. Positions are on the layer's tracks.
proc spread {wanted low high pitch track offset} {
    set order [lsort -real -index 1 $wanted]
    set first [expr {int(ceil(($low - $offset) / $track))}]
    set last [expr {int(floor(($high - $offset) / $track))}]
    set slots {}
    set previous [expr {$first - $pitch}]
    foreach item $order {
        set slot [expr {max(round(([lindex $item 1] - $offset) / $track), $previous + $pitch)}]
        lappend slots $slot
        set previous $slot
    }
    set next [expr {$last + $pitch}]
    for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
        set slot [expr {min([lindex $slots $i], $next - $pitch)}]
        lset slots $i $slot
        set next $slot
    }
    if {[llength $slots] && [lindex $slots 0] < $first} {
        error "[llength $order] pins do not fit between $low and $high"
    }
    set placed {}
    foreach item $order slot $slots {
        lappend placed [list [lindex $item 0] [expr {$offset + $slot * $track}]]
    }
    return $placed
}

# The x or y of a partition pin, where a top pin should sit
proc partition_pin {instance pin axis} {
    set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $instance/$pin"
    }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc bus_names {port width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}

set vertical_track 0.048
set vertical_offset 0.012
set horizontal_track 0.048
set horizontal_offset 0.012
set pin_pitch 2
set pin_length 0.24
set pin_low 1.0
set pin_high [expr {$die_width - $::env(TOP_PIN_KEEPOUT_EAST) - 0.5}]

# North: AXI read port, each pin above the fetch pin it feeds, and clk with rst_n in the middle
set clock_x [snap [expr {$die_width / 2.0}] 0.048]
set axi {}
lappend axi [list m_axi_arvalid [partition_pin $fetch ar_valid x]]
lappend axi [list m_axi_arready [partition_pin $fetch ar_ready x]]
lappend axi [list m_axi_rvalid [partition_pin $fetch r_valid x]]
lappend axi [list m_axi_rready [partition_pin $fetch r_valid x]]
lappend axi [list m_axi_rlast [partition_pin $fetch r_valid x]]
lappend axi [list {m_axi_rresp[0]} [partition_pin $fetch r_error x]]
lappend axi [list {m_axi_rresp[1]} [partition_pin $fetch r_error x]]
foreach name [concat [bus_names m_axi_arlen 8] [bus_names m_axi_arsize 3] [bus_names m_axi_arburst 2]] {
    lappend axi [list $name [partition_pin $fetch ar_valid x]]
}
for {set i 0} {$i < 40} {incr i} {
    lappend axi [list "m_axi_araddr\[$i\]" [partition_pin $fetch "ar_addr\[$i\]" x]]
}
for {set i 0} {$i < 7} {incr i} {
    lappend axi [list "m_axi_arid\[$i\]" [partition_pin $fetch "ar_id\[$i\]" x]]
    lappend axi [list "m_axi_rid\[$i\]" [partition_pin $fetch "r_id\[$i\]" x]]
}
for {set i 0} {$i < 512} {incr i} {
    lappend axi [list "m_axi_rdata\[$i\]" [partition_pin $fetch "r_data\[$i\]" x]]
}
set west_of_clock {}
set east_of_clock {}
foreach item $axi {
    if {[lindex $item 1] < $clock_x} {
        lappend west_of_clock $item
    } else {
        lappend east_of_clock $item
    }
}
set clock_gap [expr {$pin_pitch * $vertical_track}]
set north [concat \
    [spread $west_of_clock $pin_low [expr {$clock_x - $clock_gap}] $pin_pitch $vertical_track $vertical_offset] \
    [list [list clk $clock_x] [list rst_n [expr {$clock_x + $clock_gap}]]] \
    [spread $east_of_clock [expr {$clock_x + 2 * $clock_gap}] $pin_high $pin_pitch $vertical_track $vertical_offset]]
foreach item $north {
    place_pin -pin_name [lindex $item 0] -layer M5 -location [list [lindex $item 1] $die_height] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# South: flush port, slice k's read data below its own data pins, control pins to the east
set flush {}
foreach name $slices {
    set k [lsearch $slices $name]
    for {set i 0} {$i < 128} {incr i} {
        set bit [expr {128 * $k + $i}]
        lappend flush [list "flush_rd_data\[$bit\]" [expr {[partition_pin $name "flush_data\[$i\]" x] + 0.001 * $k}]]
    }
}
set flush_control [concat flush_ready flush_rd_valid flush_rd_half flush_rd_target [bus_names flush_rd_word 6] \
    flush_rd_data_valid flush_release_valid flush_release_half [bus_names flush_full 2] [bus_names flush_last 2] \
    [bus_names flush_tile 28]]
set position [expr {$pin_high - [llength $flush_control] * $pin_pitch * $vertical_track}]
foreach name $flush_control {
    lappend flush [list $name $position]
    set position [expr {$position + $pin_pitch * $vertical_track}]
}
foreach item [spread $flush $pin_low $pin_high $pin_pitch $vertical_track $vertical_offset] {
    place_pin -pin_name [lindex $item 0] -layer M5 -location [list [lindex $item 1] 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# West: descriptors, level with the fetch partition's own descriptor pins
set descriptor {}
lappend descriptor [list desc_valid [partition_pin $fetch desc_valid y]]
lappend descriptor [list desc_ready [partition_pin $fetch desc_ready y]]
for {set i 0} {$i < 128} {incr i} {
    lappend descriptor [list "desc_data\[$i\]" [partition_pin $fetch "desc_data\[$i\]" y]]
}
foreach item [spread $descriptor [expr {$fetch_y + 1}] [expr {$fetch_top - 1}] $pin_pitch $horizontal_track $horizontal_offset] {
    place_pin -pin_name [lindex $item 0] -layer M4 -location [list 0 [lindex $item 1]] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# East: register port and scan, only at the heights of strips and channels
set bands {}
set slice_bottom [dict get $slice_y [lindex $slices end]]
lappend bands [list 1 [expr {$slice_bottom - 1}] \
    [concat [bus_names scan_in 4] [bus_names scan_out 4]]]
lappend bands [list [expr {$slices_top + 1}] [expr {$fetch_y - 1}] \
    [concat scan_en scan_mode [lrange [bus_names scan_in 12] 4 11] [lrange [bus_names scan_out 12] 4 11]]]
set channel_pins [list \
    [concat [lrange [bus_names scan_in 16] 12 15] [lrange [bus_names scan_out 16] 12 15]] \
    [concat cfg_clk cfg_rst_n cfg_req cfg_write [bus_names cfg_addr 4] [bus_names cfg_wdata 32]] \
    [concat cfg_ack [bus_names cfg_rdata 32] [lrange [bus_names scan_in 24] 16 23] [lrange [bus_names scan_out 24] 16 23]]]
for {set k 1} {$k < [llength $slices]} {incr k} {
    set bottom [expr {[dict get $slice_y [lindex $slices $k]] + $slice_height + 0.5}]
    set top [expr {[dict get $slice_y [lindex $slices [expr {$k - 1}]]] - 0.5}]
    lappend bands [list $bottom $top [lindex $channel_pins [expr {$k - 1}]]]
}
foreach band $bands {
    lassign $band bottom top names
    set step [expr {($top - $bottom) / ([llength $names] + 1)}]
    set wanted {}
    foreach name $names {
        lappend wanted [list $name [expr {$bottom + $step * ([llength $wanted] + 1)}]]
    }
    foreach item [spread $wanted $bottom $top $pin_pitch $horizontal_track $horizontal_offset] {
        place_pin -pin_name [lindex $item 0] -layer M4 -location [list $die_width [lindex $item 1]] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
}
