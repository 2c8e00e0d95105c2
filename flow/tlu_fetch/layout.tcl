# Fetch layout: four columns of macro pairs, the reorder buffer on the south edge and the
# header buffer on the north edge, each pair facing a shared channel

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Pair columns
# Lanes 2p and 2p+1 (bits 128p to 128p+127 of r_data and out_data) share column p, so a
# lane's write data, read data and pins stay in one channel.
set macro_width 8.36
set pair_pitch [expr {floor(($core_x1 - $core_x0) / 4.0 / $site_width) * $site_width}]
set pair_left {}
set channel_spans {}
foreach pair {0 1 2 3} {
  set left [expr {$core_x0 + $pair * $pair_pitch}]
  lappend pair_left $left
  lappend channel_spans [list [expr {$left + $macro_width}] [expr {$left + $pair_pitch - $macro_width}]]
}

# Rows between the two macro rows
set header_height 28.0
set reorder_height 33.6
set header_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $header_height) / $row_height) * $row_height}]
set band_y0 [expr {$core_y0 + $reorder_height}]
set band_y1 $header_y

# Centre span, where the two middle pairs' macros stand back to back
set centre_span [list [lindex $channel_spans 1 1] [lindex $channel_spans 2 0]]
