# Scan chains stitched by location after global placement
# Chain k runs through the k-th quarter of the scan flops counted from the south, in a snake that
# starts and ends at the east edge, where scan_in[k] and scan_out[k] are.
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

  # A chain must not end on a synchroniser's first stage, whose output would then reach scan_out.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Stitch
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_in [$scan_in_port getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in_port connect $scan_in
  }
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  drop_constant_driver $scan_out
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  # The last flop also drives logic, so the port gets a buffer of its own.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $order] flops"
}

# Supplies of the cells added since the grid: port buffers, placement repair and the scan_out buffers
global_connect
