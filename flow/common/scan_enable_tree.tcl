# Scan enable buffer tree, clustered by location
# scan_en reaches every scan flop and clock gate; the placer's own buffering of it missed setup
# by 76 ps in the fetch (run 012), so its buffers are replaced by a balanced tree: leaf buffers
# over clusters of nearby pins, then levels of strong buffers up to one at the port.
set block [ord::get_db_block]

# Sink pins of a net, through any buffers, which are removed with their nets
proc unbuffered_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [$inst getFirstOutput]
    set next [$output getNet]
    odb::dbInst_destroy $inst
    if {$next ne "NULL"} {
      lappend sinks {*}[unbuffered_sinks $next]
      odb::dbNet_destroy $next
    }
  }
  return $sinks
}

# Items {object x y} split into count groups of near equal size, cut along the wider spread
proc clusters {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first_count / double($count))}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [clusters [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

set port [$block findBTerm scan_en]
set root [$port getNet]
set items {}
set others {}
foreach iterm [unbuffered_sinks $root] {
  $iterm disconnect
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    lappend others $iterm
    continue
  }
  set box [$inst getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $items]

# Buffer at a place, driving a new net
proc tree_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer getFirstOutput] connect [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {$x - $x % $site_width}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Levels from the flops up: a buffer at the centre of each group drives that group
# Leaves take 24 flops and upper levels 8 buffers, which ends in one buffer at the centre
# after four levels for 4,000 to 6,000 flops. Wider groups at the upper levels cost more in
# wire than they save in buffers at the estimated 32 ohm/um.
set level 0
while {[llength $items] > 1} {
  set size [expr {$level == 0 ? 24 : 8}]
  set master [expr {$level == 0 ? "BUFx6f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
  set next_items {}
  set index 0
  foreach group [clusters $items [expr {([llength $items] + $size - 1) / $size}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    set buffer [tree_buffer $master scan_enable_${level}_$index $x $y]
    foreach item $group {
      [lindex $item 0] connect [[$buffer getFirstOutput] getNet]
    }
    lappend next_items [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "Scan enable tree: level $level, [llength $next_items] buffers"
  set items $next_items
  incr level
}

# Root buffer at the port, driving the centre buffer and the clock gates' test enable
# The port's own driver would take about 100 ps into the wire to the centre. The test enable
# reaches the clock gates' SE pins, whose setup is about 95 ps, so it leaves from the root
# rather than from a leaf.
set core [$block getCoreArea]
set port_box [[lindex [$port getBPins] 0] getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
set buffer [tree_buffer BUFx12f_ASAP7_75t_R scan_enable_root $x $y]
set root_net [[$buffer getFirstOutput] getNet]
foreach item $items {
  [lindex $item 0] connect $root_net
}
foreach iterm $others {
  $iterm connect $root_net
}

# Test enable gates beside the port
# They combine scan_en with scan_mode, whose port is on the same edge, and reach the clock
# gates, which are clocked near the root of the tree, so their path is the shortest kept here.
foreach iterm $others {
  set gate [$iterm getInst]
  $gate setLocation [expr {$x - $x % $site_width}] $y
  foreach input [$gate getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || $net eq $root_net} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setLocation [expr {$x - $x % $site_width}] $y
    }
  }
}
[$buffer findITerm A] connect $root
puts "Scan enable tree: $flop_count flops, [llength $others] other pins, [expr {$level + 1}] levels"
global_connect
