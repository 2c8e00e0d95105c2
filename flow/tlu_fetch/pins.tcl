# Fetch pins: AXI north, output beat south, descriptors west, scan east
source $::env(COMMON_DIR)/pins.tcl
source $::env(LEVEL_DIR)/layout.tcl

set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set middle [expr {$width / 2.0}]
lassign $centre_span centre_left centre_right

# North and south pins stay out of the eastmost 5% of the width, as on the top's own edges.
set east_limit [expr {0.95 * $width - 1.0}]

# Clock at the middle of the north edge
spread_pins clk north [expr {$middle - 0.2}] [expr {$middle + 0.2}]

# Read data over its lane's half of a channel, north; output beat likewise, south
set read_bits [port_bits r_data]
set out_bits [port_bits out_data]
foreach lane {0 1 2 3 4 5 6 7} {
  lassign [lindex $channel_spans [expr {$lane / 2}]] channel_left channel_right
  set half [expr {($channel_right - $channel_left) / 2.0}]
  set from [expr {$channel_left + ($lane % 2) * $half + 0.5}]
  set to [expr {min($from + $half - 1.0, $east_limit)}]
  set first [expr {64 * $lane}]
  spread_pins [lrange $read_bits $first [expr {$first + 63}]] north $from $to
  spread_pins [lrange $out_bits $first [expr {$first + 63}]] south $from $to
}

# Read control and read address over the centre, north
spread_pins [port_bits {rst_n r_valid r_id r_error}] north [expr {$centre_left + 0.5}] [expr {$middle - 0.5}]
spread_pins [port_bits {ar_valid ar_ready ar_addr ar_id}] north [expr {$middle + 0.5}] [expr {$centre_right - 0.5}]

# Output beat control and credits under the centre, south
set control_bits [port_bits {out_valid out_header out_slice out_target out_half out_position_last}]
lappend control_bits {*}[port_bits {out_pass_last out_tile out_error out_color slice_pop half_freed}]
spread_pins $control_bits south [expr {$centre_left + 0.5}] [expr {$centre_right - 0.5}]

# Descriptors, west, beside the band between the macro rows
spread_pins [port_bits {desc_valid desc_ready desc_data}] west [expr {$band_y0 + 1.0}] [expr {$band_y1 - 1.0}]

# Scan, east, beside the same band
spread_pins [port_bits {scan_in scan_out scan_en scan_mode}] east [expr {$band_y0 + 1.0}] [expr {$band_y1 - 1.0}]

check_pins_placed
