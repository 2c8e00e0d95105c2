# Scan chain stitching shared by the partitions and the top

# Net on scan_in[chain], made where the port has none
proc scan_in_net {block chain} {
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_in [$scan_in_port getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in_port connect $scan_in
  }
  return $scan_in
}

# Flops of one chain in order from scan_in to scan_out
proc stitch_scan_chain {block chain order scan_in scan_out} {
  # A chain must not end on a synchroniser's first stage, whose output would reach scan_out.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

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
