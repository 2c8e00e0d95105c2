# Clock wires estimated on M5, where they are routed, rather than the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Register file clocks off the tree
# The tree builder puts macro clock pins on a tree of their own, which lands far from the
# flops; clock_post.tcl hangs them on leaves of the register tree.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Register file clocks: [llength $::register_file_clocks] pins taken off the tree"
