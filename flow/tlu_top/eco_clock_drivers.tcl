# Clock drivers swapped to another threshold flavour of the same cell, in the ECO's check round
# ECO_CLOCK_DRIVERS names a file (flow/LEVEL/clock_drivers.txt) of lines 'driver REGISTER MASTER':
# the buffer that drives REGISTER's clock pin takes MASTER, a cell of the same footprint. '#'
# starts a comment. The swap keeps every pin and location, so the loads and the wires stay.
set swaps {}
set file [open $::env(ECO_CLOCK_DRIVERS)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] ne "driver" || [llength $line] != 3} {
    error "clock drivers: unread line '$line' in $::env(ECO_CLOCK_DRIVERS)"
  }
  lappend swaps [lindex $line 1] [lindex $line 2]
}
close $file
if {![llength $swaps]} {
  error "clock drivers: no line in $::env(ECO_CLOCK_DRIVERS)"
}

foreach {register master_name} $swaps {
  set cell [get_cells -quiet $register]
  if {[llength $cell] != 1} {
    error "clock drivers: no register $register"
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "clock drivers: $register has no clock net"
  }
  set driver_pin [[$clock_pin getNet] getFirstOutput]
  if {$driver_pin eq "NULL"} {
    error "clock drivers: the clock net of $register has no driver"
  }
  set driver [$driver_pin getInst]
  set old [$driver getMaster]
  set new [[ord::get_db] findMaster $master_name]
  if {$new eq "NULL"} {
    error "clock drivers: no cell $master_name"
  }
  if {![string match BUF* [$old getName]] || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "clock drivers: [$driver getName] ([$old getName]) cannot take $master_name"
  }
  set before [get_property [get_pins $register/CLK] arrival_max_rise]
  replace_cell [get_cells [$driver getName]] $master_name
  set after [get_property [get_pins $register/CLK] arrival_max_rise]
  puts [format "Clock drivers: %s from %s to %s, %s clock %.1f to %.1f ps" [$driver getName] [$old getName] \
    $master_name $register $before $after]
}
