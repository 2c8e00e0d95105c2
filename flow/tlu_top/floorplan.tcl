# Top floorplan: partitions, channel keep-outs and pins, all found by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc snap {value step} {
    return [format %.3f [expr {round($value / $step) * $step}]]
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

# Slices stacked north to south, u_slice0 at the top, west edges on the west channel
# Origins lie on the partitions' grid, where their pin tracks meet the top's.
set grid_x $::env(TOP_PARTITION_GRID_X)
set grid_y $::env(TOP_PARTITION_GRID_Y)
set south_strip $::env(TOP_SOUTH_STRIP)
set channel $::env(TOP_SLICE_CHANNEL)
set west_x [snap $::env(TOP_WEST_CHANNEL) $grid_x]
set slice_pitch [snap [expr {$slice_height + $channel}] $grid_y]
set slice_y {}
foreach name $slices {
    set from_south [expr {[llength $slices] - 1 - [lsearch $slices $name]}]
    set y [snap [expr {$south_strip + $from_south * $slice_pitch}] $grid_y]
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
    dict set slice_y $name $y
}

# Fetch partition above the distribution strip
set slices_top [expr {[dict get $slice_y [lindex $slices 0]] + $slice_height}]
set fetch_y [snap [expr {$slices_top + $::env(TOP_DISTRIBUTION_STRIP)}] $grid_y]
place_macro -macro_name $fetch -location [list $west_x $fetch_y] -orientation R0 -exact
set fetch_top [expr {$fetch_y + $fetch_height}]
set slice_east [expr {$west_x + $slice_width}]

puts [format "Floorplan: die %.3f x %.3f, slices %.3f x %.3f at x %.3f, fetch %.3f x %.3f at y %.3f" \
    $die_width $die_height $slice_width $slice_height $west_x $fetch_width $fetch_height $fetch_y]
puts [format "Floorplan: south strip %.3f, distribution strip %.3f, north strip %.3f, east column %.3f, west channel %.3f, east of fetch %.3f" \
    [dict get $slice_y [lindex $slices end]] [expr {$fetch_y - $slices_top}] [expr {$die_height - $fetch_top}] \
    [expr {$die_width - $slice_east}] $west_x [expr {$die_width - $west_x - $fetch_width}]]

# Channels between slices
set channels {}
for {set k 1} {$k < [llength $slices]} {incr k} {
    lappend channels [list [expr {[dict get $slice_y [lindex $slices $k]] + $slice_height}] \
        [dict get $slice_y [lindex $slices [expr {$k - 1}]]]]
}
foreach span $channels k {1 2 3} {
    puts [format "Floorplan: channel %d is %.3f um" $k [expr {[lindex $span 1] - [lindex $span 0]}]]
}

# East keep-out
# Revision two gives the eastmost 5% of the first revision's width to the neighbour, so no row
# reaches into it here either: rows end at that line, and the short pieces left beside the
# slices are removed with the other short rows at tapcell.
set reference_width $::env(TOP_PIN_REFERENCE_WIDTH)
set cell_east [expr {$reference_width * (1 - $::env(TOP_CELL_KEEPOUT_EAST_PCT) / 100.0)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= round($cell_east * $dbu)} {
        continue
    }
    set site [$row getSite]
    set site_step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {int(floor((round($cell_east * $dbu) - $origin_x) / double($site_step)))}]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_step
    }
    incr cut
}
puts [format "Floorplan: %d rows end at x %.3f, west of the eastmost %s%%" $cut $cell_east $::env(TOP_CELL_KEEPOUT_EAST_PCT)]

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

proc bus_names {port low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}

# M5 tracks for north and south pins, M4 tracks for east and west pins
set vertical_track 0.048
set vertical_offset 0.012
set horizontal_track 0.048
set horizontal_offset 0.012
set pin_pitch 2
set pin_length 0.24
set pin_margin 1.0

# North and south pins lie west of the first revision's eastmost 5%.
set reference_width $::env(TOP_PIN_REFERENCE_WIDTH)
set pin_low $pin_margin
set pin_high [expr {$reference_width * (1 - $::env(TOP_PIN_KEEPOUT_EAST_PCT) / 100.0) - $pin_margin}]

# Revision two: every pin where the first revision's pin order puts it, east pins on the new edge
if {[info exists ::env(TOP_PIN_FILE)] && $::env(TOP_PIN_FILE) ne ""} {
    set file [open $::env(TOP_PIN_FILE)]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {[llength $line] != 5 || [lindex $line 0] ni {north south east west}} {
            continue
        }
        lassign $line edge name x y layer
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location [list $x $die_height] -pin_size [list 0.024 $pin_length] }
            south { place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list 0.024 $pin_length] }
            west { place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list $pin_length 0.024] }
            east { place_pin -pin_name $name -layer $layer -location [list $die_width $y] -pin_size [list $pin_length 0.024] }
        }
    }
    puts "Floorplan: pins from $::env(TOP_PIN_FILE)"
    return
}

# North: AXI read port above the fetch pins it feeds, with clk at the middle and rst_n beside it
set clock_x [expr {$vertical_offset + round(($reference_width / 2.0 - $vertical_offset) / $vertical_track) * $vertical_track}]
set axi {}
foreach pair {{m_axi_arvalid ar_valid} {m_axi_arready ar_ready} {m_axi_rvalid r_valid} {m_axi_rready r_valid}
              {m_axi_rlast r_valid} {m_axi_rresp[0] r_error} {m_axi_rresp[1] r_error}} {
    lassign $pair port pin
    lappend axi [list $port [partition_pin $fetch $pin x]]
}
foreach name [concat [bus_names m_axi_arlen 0 7] [bus_names m_axi_arsize 0 2] [bus_names m_axi_arburst 0 1]] {
    lappend axi [list $name [partition_pin $fetch ar_valid x]]
}
foreach {port pin width} {m_axi_araddr ar_addr 40 m_axi_arid ar_id 7 m_axi_rid r_id 7 m_axi_rdata r_data 512} {
    for {set i 0} {$i < $width} {incr i} {
        lappend axi [list "$port\[$i\]" [partition_pin $fetch "$pin\[$i\]" x]]
    }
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
puts [format "Floorplan: clk at x %.3f on the north edge" $clock_x]

# South: slice k's flush data under its own flush_data pins, the four slices' copies of a bit
# side by side, and the flush control pins east of them
set flush {}
foreach name $slices {
    set k [lsearch $slices $name]
    for {set i 0} {$i < 128} {incr i} {
        set bit [expr {128 * $k + $i}]
        lappend flush [list "flush_rd_data\[$bit\]" [expr {[partition_pin $name "flush_data\[$i\]" x] + 0.001 * $k}]]
    }
}
set flush_control [concat flush_ready flush_rd_valid flush_rd_half flush_rd_target [bus_names flush_rd_word 0 5] \
    flush_rd_data_valid flush_release_valid flush_release_half [bus_names flush_full 0 1] [bus_names flush_last 0 1] \
    [bus_names flush_tile 0 27]]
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
foreach item [spread $descriptor [expr {$fetch_y + $pin_margin}] [expr {$fetch_top - $pin_margin}] \
        $pin_pitch $horizontal_track $horizontal_offset] {
    place_pin -pin_name [lindex $item 0] -layer M4 -location [list 0 [lindex $item 1]] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# East: register port and scan, only at the heights of strips and channels
# Each slice's chains leave through the band below it and the fetch partition's through the
# north strip. The register port sits at the east end of the south strip, so its pins and its
# chain 3 are in that band; scan enable, test mode and chains 1 and 2 are at the distribution
# strip, whose east end is crowded with the payload bus.
set slice_bottom [dict get $slice_y [lindex $slices end]]
set bands {}
lappend bands [list $pin_margin [expr {$slice_bottom - $pin_margin}] \
    [concat scan_in\[0\] scan_out\[0\] [bus_names scan_in 20 23] [bus_names scan_out 20 23] \
        scan_in\[3\] scan_out\[3\] cfg_clk cfg_rst_n cfg_req cfg_write [bus_names cfg_addr 0 3] \
        [bus_names cfg_wdata 0 31] cfg_ack [bus_names cfg_rdata 0 31]]]
lappend bands [list {*}[lindex $channels 2] [concat [bus_names scan_in 16 19] [bus_names scan_out 16 19]]]
lappend bands [list {*}[lindex $channels 1] [concat [bus_names scan_in 12 15] [bus_names scan_out 12 15]]]
lappend bands [list {*}[lindex $channels 0] [concat [bus_names scan_in 8 11] [bus_names scan_out 8 11]]]
lappend bands [list $slices_top $fetch_y \
    [concat scan_en scan_mode scan_in\[1\] scan_out\[1\] scan_in\[2\] scan_out\[2\]]]
lappend bands [list $fetch_top $die_height [concat [bus_names scan_in 4 7] [bus_names scan_out 4 7]]]
foreach band $bands {
    lassign $band bottom top names
    set bottom [expr {$bottom + $pin_margin}]
    set top [expr {$top - $pin_margin}]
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

# Every port must have a place
set missing {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin place: [lrange $missing 0 20]"
}
