# Beyond flow/tlu_fetch/clock_post.tcl: routed leaves judged by their slew at TT and cut at the widest gaps
# Clock leaves with far-apart sinks
# The tree builder left a few leaves of the gated branches with sinks up to 137 um apart, whose
# far clock pins see up to 88 ps of slew at TT against sign-off's 60. Such a leaf is cut at the
# widest gap between its sinks until every group spans at most 40 um, and each group gets a
# buffer of its own on the leaf's parent net, so the tree keeps its depth.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    utl::error FLW 950 "cannot read the slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc sink_groups {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [sink_groups [lrange $sorted 0 $cut-1] $span] [sink_groups [lrange $sorted $cut end] $span]]
}

set clock_slew_target 50
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[typical_slew $pin] > $clock_slew_target} {
    dict set leaves [get_full_name [$pin net]] [$pin net]
  }
}

set split 0
set split_nets {}
dict for {name leaf} $leaves {
  set net [sta::sta_to_db_net $leaf]
  set leaf_buffer [[$net getFirstOutput] getInst]
  lappend split_nets $leaf [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
    [get_pins -of_objects $leaf -filter "direction == output"]] -filter "direction == input"]]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks [expr {40 * $microns}]]

  # The group nearest the leaf buffer keeps it, and the buffer moves to its centre.
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set centre [lindex $centres $index]
    if {$index == $nearest} {
      $leaf_buffer setLocation {*}$centre
      continue
    }
    set buffer [odb::dbInst_create $block $master clock_split_$split]
    set clock_net [odb::dbNet_create $block clock_split_${split}_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer getFirstOutput] connect $clock_net
    foreach sink $group {
      [lindex $sink 0] connect $clock_net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend split_nets [get_nets -of_objects [get_pins clock_split_$split/Y]]
    incr split
  }
  puts "Clock leaf $name: [llength $sinks] sinks in [llength $groups] groups"
}
puts "Clock leaves split: [dict size $leaves], $split buffers added"

# The split nets lose their extraction, and a net without one is timed without wire: their
# arrivals would then read up to 30 ps early at SS. Until they are routed, each gets the wire
# of its pins' half perimeter, at the platform's M5 capacitance.
set wire_capacitance [expr {[est::layer_capacitance [[ord::get_db_tech] findLayer M5] [sta::cmd_scene]] * 1e9}]
foreach split_net [lsort -unique $split_nets] {
  set xs {}
  set ys {}
  foreach iterm [[sta::sta_to_db_net $split_net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  set_load [expr {$length * $wire_capacitance}] $split_net
}

# Data slew
# A hold buffer on a register-file input and two wide shift selects in the aligner and the
# unpack, with 32 and 42 gates each, were 4 to 16 ps over Liberty's 320 ps. The margin keeps
# the repaired nets clear of the limit after their wires are routed again.
repair_design -slew_margin 10 -cap_margin 10
