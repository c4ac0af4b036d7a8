# Clock tree: wire values, and the SRAM clock pins held out of the tree

# The tree is routed from M4 up, mostly on M5. The platform's clock wire
# value (51 ohm/um) is that of the lowest layers and would price every
# branch too slow.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which can clock them
# well ahead of the registers that they talk to. Their clock pins leave the
# clock net while the tree is built, and each SRAM gets a leaf buffer of its
# own after it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend ::sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins held out"
