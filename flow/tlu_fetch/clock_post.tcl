# Fetch clock tree: wide tree nets split, then the partitions' own post-tree steps
# The gated banks (line, sum, data and response registers) spread over the fetch's whole width,
# and the tree builder gave some of their leaf nets 24 flops across up to 125 um, against its
# 40 um cluster diameter. After routing, 21 flops of one such leaf saw 78 ps of clock slew at TT
# against 60, and a 60 um wide net of the register tree left 159 flops 61 ps after the mean
# arrival against 47 (runs 020 and 300). Each such net whose loads span more than that diameter
# is cut along its longer side into parts that don't, and each part gets a copy of the net's
# driver beside it, on the same parent net, so the tree keeps its depth. The nets right below the
# clock gates are left whole, since a gate is too weak to drive copies far apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {40.0 * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets, and nets whose driver hangs on another tree buffer rather than on a clock gate or the port
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $buffer_master} {
    continue
  }
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $buffer_master} {
      incr buffer_loads
    }
  }
  set parent [[$driver getInst] findITerm A]
  set parent_driver [[$parent getNet] getFirstOutput]
  set below_buffer [expr {$parent_driver ne "NULL" && [[$parent_driver getInst] getMaster] eq $buffer_master}]
  if {$buffer_loads == 0 || $below_buffer} {
    lappend wide_nets $net
  }
}

set index 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[load_centre $iterm]]
    }
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span_limit} {
    continue
  }

  # Parts of equal count along the longer side
  set parts [expr {int(ceil(($dx + $dy) / $span_limit))}]
  set loads [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set x [mean [lmap load $part { lindex $load 1 }]]
    if {$first == 0} {
      set buffer $driver
    } else {
      set buffer [odb::dbInst_create $block $buffer_master clock_split_$index]
      set part_net [odb::dbNet_create $block clock_split_${index}_net]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer getFirstOutput] connect $part_net
      foreach load $part {
        [lindex $load 0] connect $part_net
      }
      incr index
    }
    set y [mean [lmap load $part { lindex $load 2 }]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts [format "Clock net %s: loads over %.1f x %.1f um split into %d" [$net getName] \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $parts]
}
detailed_placement

source $::env(COMMON_DIR)/clock_post.tcl
