# Fetch pins, revision two: revision one's places on the north, south and west edges, and the
# east pins moved with the edge
source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Revision one's pins by edge
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REVISION_ONE_FLOORPLAN)
set reference_block [[$reference getChip] getBlock]
set reference_die [$reference_block getDieArea]
set places [dict create north {} south {} east {} west {}]
foreach bterm [$reference_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list \
    north [expr {[$reference_die yMax] / double($dbu) - $y}] \
    south [expr {$y - [$reference_die yMin] / double($dbu)}] \
    east [expr {[$reference_die xMax] / double($dbu) - $x}] \
    west [expr {$x - [$reference_die xMin] / double($dbu)}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
  dict lappend places $edge [list $x $y [$bterm getName] [[$box getTechLayer] getName] $size]
}
odb::dbDatabase_destroy $reference

# North and south pins stay out of the eastmost 5% of the narrower width. Revision one's pins
# beyond it are spread again, in order, together with as many pins west of it as it takes to
# leave two M5 tracks a pin.
set east_limit [expr {0.95 * $width - 1.0}]
set least_pitch 0.096
foreach edge {north south} {
  set row [lsort -real -index 0 [dict get $places $edge]]
  set inside 0
  foreach place $row {
    if {[lindex $place 0] <= $east_limit} {
      incr inside
    }
  }
  set first $inside
  while {$first > 0 && $first < [llength $row]} {
    set from [lindex $row $first 0]
    if {($east_limit - $from) / ([llength $row] - $first) >= $least_pitch} {
      break
    }
    incr first -1
  }
  if {$first < [llength $row]} {
    set from [lindex $row $first 0]
    spread_pins [lmap place [lrange $row $first end] { lindex $place 2 }] $edge $from $east_limit
    puts "Pins on the $edge edge: [expr {[llength $row] - $first}] spread again from x $from to $east_limit"
  }
  dict set places $edge [lrange $row 0 [expr {$first - 1}]]
}

# Every other pin at revision one's place, east pins on the new edge
foreach edge {north south east west} {
  foreach place [dict get $places $edge] {
    lassign $place x y name layer size
    if {$edge eq "east"} {
      set x $width
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}

check_pins_placed
