# Register file clocks on the register tree, then timing repair against the tree's port budgets
set block [ord::get_db_block]

# Leaves reached from a clock net through the tree's buffers: nets that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each register file gets a buffer beside its clock pins, on the level above the nearest leaf
# Hung on a leaf itself, with its wire and pin load, it was clocked 50 to 70 ps after the flops.
set leaves_of {}
set pins_of {}
foreach entry $::register_file_clocks {
  lassign $entry iterm net
  dict lappend pins_of [list [$iterm getInst] $net] $iterm
}
set index 0
dict for {key iterms} $pins_of {
  lassign $key inst net
  if {![dict exists $leaves_of $net]} {
    set leaves {}
    foreach leaf [lsort -unique [tree_leaves $net]] {
      if {[$leaf getFirstOutput] eq "NULL"} {
        continue
      }
      lappend leaves [list $leaf {*}[centre [[[$leaf getFirstOutput] getInst] getBBox]]]
    }
    dict set leaves_of $net $leaves
  }
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $net] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no register leaf for [$inst getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] register_file_clock_$index]
  set clock_net [odb::dbNet_create $block register_file_clock_${index}_net]
  [$buffer findITerm A] connect $parent
  [$buffer getFirstOutput] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Register file clocks of %s from %s, whose leaf is %.1f um away" [$inst getName] [$parent getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
detailed_placement
global_connect

# Port budgets from the built tree
# at_mean_arrival now gives each port delay a reference pin at the registers' mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Setup and hold repair at both corners, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(COMMON_DIR)/clock_report.tcl
