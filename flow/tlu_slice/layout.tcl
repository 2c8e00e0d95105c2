# Tile memory layout: two pairs of macros on the south edge, each pair facing a shared channel

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# Macro pairs
# Pair 0 holds macros 0 and 2 (flush_data[63:0]), pair 1 macros 1 and 3 (flush_data[127:64]),
# so each half of a flush word is read from one channel. Pairs sit at a quarter and three
# quarters of the width, leaving 22 um at each side and 44 um between them for the decode logic.
set macro_width 8.36
set channel_width 20.0
set pair_width [expr {2 * $macro_width + $channel_width}]
set pair_left {}
foreach quarter {1 3} {
  set centre [expr {$core_x0 + $quarter * ($core_x1 - $core_x0) / 4.0}]
  set left [expr {$centre - $pair_width / 2.0}]
  lappend pair_left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]
}

# Channel of each pair, where its pins face
set channel_spans {}
foreach left $pair_left {
  lappend channel_spans [list [expr {$left + $macro_width}] [expr {$left + $macro_width + $channel_width}]]
}
