# Repeaters part way along the nets that a repair has just made, where a load lies far from its
# driver
# The check round's slew repair times the nets that it makes on the placement estimate. On run
# 410 it put a BUFx24 (wire14263) beside the driver of the scan enable's net in channel 2, and its
# far load sat 179 um down revision two's 3.3 um east column; routed on M3 there, that pin's slew
# was 0.3226 ns at SS against 0.32. A buffer at the driver does not shorten the wire. So each net
# driven by a cell that the repair added, with loads more than far_repeater_um from the driver,
# gets one more buffer, halfway from the driver to the middle of those far loads, driving them
# alone. 120 um is two thirds of the length at which that BUFx24 reached the limit. Where the
# halfway point lies over a partition, points from 0.3 to 0.7 of the way are tried, and a net whose
# every point lies over a partition is reported and left as it is. Legalisation then moves the
# buffer to the nearest free site.
#
# far_repeaters {cells_before} {buffer_cell} {far_um} -> number of buffers inserted
# cells_before: dict whose keys are the names of the cells before the repair
proc far_repeaters {cells_before buffer_cell far_um} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend boxes [$inst getBBox]
    }
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added $inst
    }
  }
  set inserted 0
  foreach inst $added {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    lassign [$output getAvgXY] ok dx dy
    if {!$ok} {
      puts "Far repeaters: [$inst getName] has no placed output pin; left as it is"
      continue
    }
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok && abs($x - $dx) + abs($y - $dy) > $far_um * $microns} {
        lappend far $iterm
        incr sx $x
        incr sy $y
      }
    }
    if {![llength $far]} {
      continue
    }
    set cx [expr {double($sx) / [llength $far]}]
    set cy [expr {double($sy) / [llength $far]}]
    set place {}
    foreach fraction {0.5 0.4 0.6 0.3 0.7} {
      set px [expr {round($dx + $fraction * ($cx - $dx))}]
      set py [expr {round($dy + $fraction * ($cy - $dy))}]
      set over 0
      foreach box $boxes {
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set over 1
          break
        }
      }
      if {!$over} {
        set place [list $px $py]
        break
      }
    }
    set far_names [lmap iterm $far { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    if {![llength $place]} {
      puts "Far repeaters: [$net getName] from [$inst getName] to $far_names lies over a partition all the way; left as it is"
      continue
    }
    set pins {}
    foreach iterm $far name $far_names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "Far repeaters: no timing pin for $name"
      }
      lappend pins $pin
    }
    lassign $place px py
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "Far repeaters: no timing net for [$net getName]"
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins \
      -location [list [expr {double($px) / $microns}] [expr {double($py) / $microns}]] -buffer_name far_repeater]
    incr inserted
    puts [format "Far repeaters: %s at (%.1f, %.1f) on %s from %s at (%.1f, %.1f), driving %s" \
      [get_full_name $buffer] [expr {double($px) / $microns}] [expr {double($py) / $microns}] \
      [$net getName] [$inst getName] [expr {double($dx) / $microns}] [expr {double($dy) / $microns}] $far_names]
  }
  return $inserted
}
