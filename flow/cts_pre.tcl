# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers. Their clock pins are taken off the net here and
# hung back on the register tree in cts_post.tcl.
set ::lps_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::lps_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "lps: [llength $::lps_sram_clocks] SRAM clock pins taken off the tree"
