# Clock arrival at every register and register file clock pin, by corner
# The arrival is midway between early and late, as sign-off's port budgets count it.
set macro_cells [::clock_arrival::macros]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies $macro_cells] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals "$clock $corner flops" [sta::time_sta_ui $time]
    }
  }
}
# Register file clock pins, read and write
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set pin [[sta::find_instance [$inst getName]] find_pin $name]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend arrivals "$clock $corner register_files" [sta::time_sta_ui $time]
      }
    }
  }
}

foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "Clock arrival %s: %d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" $key [llength $times] \
    $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}
