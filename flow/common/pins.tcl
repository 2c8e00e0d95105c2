# Pin placement helpers for the partitions' edges

# Bits of the named ports, buses in ascending bit order; NAME[LOW:HIGH] names part of a bus
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set low 0
    set high 1000000
    regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> name low high
    set found {}
    set pattern [format {^%s\[(\d+)\]$} $name]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend found [list -1 $bterm_name]
      } elseif {[regexp $pattern $bterm_name -> index] && $index >= $low && $index <= $high} {
        lappend found [list $index $bterm_name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 901 "no port matches $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spread pins evenly along one edge of the die, between two offsets in um
# North and south pins go on M5 and east and west pins on M4, as the top expects.
proc spread_pins {bits edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set count [llength $bits]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach bit $bits {
    set offset [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set layer M5; set location [list $offset $height]; set size {0.024 0.4} }
      south { set layer M5; set location [list $offset 0]; set size {0.024 0.4} }
      east  { set layer M4; set location [list $width $offset]; set size {0.4 0.024} }
      west  { set layer M4; set location [list 0 $offset]; set size {0.4 0.024} }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Every port must have a place on an edge
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set status [lmap bpin [$bterm getBPins] { $bpin getPlacementStatus }]
    if {![llength $status] || "NONE" in $status || "UNPLACED" in $status} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 902 "ports without a pin place: [lrange $missing 0 20]"
  }
}
