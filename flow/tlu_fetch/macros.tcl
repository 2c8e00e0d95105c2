# Header buffer and reorder buffer macros, placed by lane
source $::env(LEVEL_DIR)/layout.tcl

# Macros by kind and lane
set header_macros {}
set reorder_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend header_macros [$inst getName]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend reorder_macros [$inst getName]
  }
}
set header_macros [lsort -dictionary $header_macros]
set reorder_macros [lsort -dictionary $reorder_macros]
if {[llength $header_macros] != 8 || [llength $reorder_macros] != 8} {
  utl::error FLW 911 "expected 8 + 8 macros, found [llength $header_macros] + [llength $reorder_macros]"
}

# Lane k in column k/2
# The even lane's macro is mirrored so that both pin edges of a pair face the channel.
foreach lane {0 1 2 3 4 5 6 7} {
  set pair [expr {$lane / 2}]
  lassign [lindex $channel_spans $pair] channel_left channel_right
  if {$lane % 2 == 0} {
    set x [expr {$channel_left - $macro_width}]
    set orientation MY
  } else {
    set x $channel_right
    set orientation R0
  }
  place_macro -macro_name [lindex $reorder_macros $lane] -location [list $x $core_y0] -orientation $orientation
  place_macro -macro_name [lindex $header_macros $lane] -location [list $x $header_y] -orientation $orientation
}
