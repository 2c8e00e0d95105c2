# Scan chains stitched by location after global placement
# Chain k runs through the k-th quarter of the scan flops counted from the south, in a snake that
# starts and ends at the east edge, where scan_in[k] and scan_out[k] are.
source [file join [file dirname [info script]] scan_chain.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

# Remove a constant driver and any port buffer in front of it
proc drop_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIEHI|TIELO|BUF)} $master_name]} {
      utl::error FLW 930 "[$net getName] is driven by [$inst getName] ($master_name), not by a tie"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        drop_constant_driver $input
      }
    }
  }
}

# Scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / $chain_count}]
set snake_rows [expr {2 * max(1, round($band_height / 10.0))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]

  # Snake through the band, westward first
  set order {}
  set band_count [llength $band]
  for {set row 0} {$row < $snake_rows} {incr row} {
    set row_flops [lrange $band [expr {$row * $band_count / $snake_rows}] [expr {($row + 1) * $band_count / $snake_rows - 1}]]
    if {$row % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $row_flops]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $row_flops]
    }
  }
  set order [lmap entry $order { lindex $entry 0 }]

  # Stitch
  set scan_in [scan_in_net $block $chain]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  drop_constant_driver $scan_out
  stitch_scan_chain $block $chain $order $scan_in $scan_out
}

# Supplies of the cells added since the grid: port buffers, placement repair and the scan_out buffers
global_connect
