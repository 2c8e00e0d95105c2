# Clock tree path arcs of the top's Liberty view, with the partitions' own latency
# write_timing_model leaves the internal clock latency that each partition's view carries out of
# the top's min_clock_tree_path and max_clock_tree_path arcs, so they ended at a partition's clock
# pin: at FF revision one's view of run 124 gave 216 ps for the earliest sink and 146 ps for the
# latest, where the same session's report_clock_latency with the partitions' latency gives 205 and
# 323 ps (and flat timing's insertion is 342 ps). This rewrites both arcs of each clock that reaches a partition with the
# latencies that report_clock_latency -include_internal_latency finds in the same session.
# Sourced by flow/common/views.tcl after write_timing_model, with the view's file name.

# Earliest and latest latency of a clock, rise and fall, in the library's time unit (ps)
proc clock_latencies {clock internal} {
  sta::redirect_string_begin
  if {$internal} {
    report_clock_latency -clock $clock -include_internal_latency -digits 4
  } else {
    report_clock_latency -clock $clock -digits 4
  }
  set text [sta::redirect_string_end]
  set edge ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge $to
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      if {$edge eq ""} {
        error "clock latency of $clock: a latency line before its edge"
      }
      dict set found $edge [list $early $late]
    }
  }
  if {[dict size $found] != 2} {
    error "clock latency of $clock: [dict size $found] of 2 edges read from report_clock_latency"
  }
  return $found
}

proc rewrite_clock_tree_paths {view} {
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set internal [clock_latencies $name 1]
    if {$internal eq [clock_latencies $name 0]} {
      puts "view_latency: $name as written: no partition's own latency in either bound"
      continue
    }
    set port [get_name [lindex [get_property $clock sources] 0]]
    # Within the clock pin's group: each arc's type, then its cell_rise and cell_fall values
    set in_pin 0
    set type ""
    set edge ""
    set changed 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set in_pin [expr {$pin eq $port}]
        set type ""
        set edge ""
        continue
      }
      if {!$in_pin} {
        continue
      }
      if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> type]} {
        continue
      }
      if {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
        continue
      }
      if {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")[-0-9.]+("\);.*)$} $line -> head tail]} {
        lassign [dict get $internal $edge] early late
        set value [expr {$type eq "min" ? $early : $late}]
        lset lines $index "$head[format %.5f $value]$tail"
        puts "view_latency: $port ${type}_clock_tree_path $edge [format %.2f $value]"
        incr changed
        set edge ""
      }
    }
    if {$changed != 4} {
      error "view_latency: $changed of 4 clock tree path values of $port rewritten in $view"
    }
  }
  set channel [open $view w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
