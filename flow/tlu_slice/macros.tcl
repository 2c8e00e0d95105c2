# Tile memory macros, placed by pair from the flush word's halves
source $::env(LEVEL_DIR)/layout.tcl

# Macros by index
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  utl::error FLW 910 "expected 4 tile memory macros, found [llength $macros]"
}

# Two pairs on the south edge
# In each pair the west macro is mirrored so that both pin edges face the channel.
foreach pair {0 1} {
  set left [lindex $pair_left $pair]
  set west [lindex $macros $pair]
  set east [lindex $macros [expr {$pair + 2}]]
  place_macro -macro_name $west -location [list $left $core_y0] -orientation MY
  place_macro -macro_name $east -location [list [expr {$left + $macro_width + $channel_width}] $core_y0] -orientation R0
}
