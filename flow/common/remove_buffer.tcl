# Takes a one-input buffer or delay cell (pins A and Y) out of the netlist again and joins its
# loads to its input net; used by the top's clock balancing and its ECO's routed hold repair
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
