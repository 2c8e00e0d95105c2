# Slice pins: payload, control and status north, flush port south, scan east
source $::env(COMMON_DIR)/pins.tcl
source $::env(LEVEL_DIR)/layout.tcl

set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$width / 2.0}]

# North and south pins stay out of the eastmost 5% of the width, as on the top's own edges.
set east_limit [expr {0.95 * $width - 1.0}]

# Clock at the middle of the north edge
spread_pins clk north [expr {$middle - 0.2}] [expr {$middle + 0.2}]

# Payload bus and control, north
# The shared bus runs straight down over the four slices, so the bit order is the bus's own.
set west_bits [port_bits {rst_n slice_id}]
lappend west_bits {*}[port_bits in_data[0:255]]
lappend west_bits {*}[port_bits {in_valid in_header}]
set east_bits [port_bits {in_target in_half in_position_last}]
lappend east_bits {*}[port_bits in_data[256:511]]
lappend east_bits {*}[port_bits {in_pop done_valid done_half done_position_last error_pulse}]
spread_pins $west_bits north 1.0 [expr {$middle - 0.5}]
spread_pins $east_bits north [expr {$middle + 0.5}] $east_limit

# Flush data, south, below the channel that reads each half
set flush_bits [port_bits flush_data]
foreach half {0 1} {
  lassign [lindex $channel_spans $half] from to
  spread_pins [lrange $flush_bits [expr {64 * $half}] [expr {64 * $half + 63}]] south [expr {$from + 1.0}] [expr {$to - 1.0}]
}

# Flush requests, south, between the macro pairs
# The read address register feeds both pairs, and the south strip sends the requests up from below.
spread_pins [port_bits {flush_valid flush_half flush_target flush_word}] south [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# Scan, east
# Chain k is stitched through the k-th quarter of the height from the south, so its pins sit there.
set quarter [expr {$height / 4.0}]
foreach chain {0 1 2 3} {
  set bits [list scan_in\[$chain\] scan_out\[$chain\]]
  if {$chain == 1} { lappend bits scan_en }
  if {$chain == 2} { lappend bits scan_mode }
  spread_pins $bits east [expr {$chain * $quarter + 2.0}] [expr {($chain + 1) * $quarter - 2.0}]
}
check_pins_placed
