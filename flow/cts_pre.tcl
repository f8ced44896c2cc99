# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# BUFFERS ON THE CLOCK PIN
# Placement repair buffers the long net from the clock pin like any other.
# Such a buffer keeps the tree's root away from the pin and adds a stage, so
# it is taken out and the tree starts at the pin.
set port_net [[$block findBTerm clk_core] getNet]
set removed 0
while {1} {
  set buffer ""
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer eq ""} {
    break
  }
  set output [[$buffer findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "lps: $removed buffers taken off the clock pin"

# CLOCK GATES
# The wrapper instantiates ICGx1 in RVT. On the clock path the gates take the
# size and threshold voltage of the tree's buffers.
set gate_master [[ord::get_db] findMaster $::env(LPS_CLOCK_GATE)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne [$gate_master getName]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "lps: $swapped clock gates now [$gate_master getName]"

# NAMES ENDING IN AN INDEX
# An instance named like a bus bit (scan_out_buffer[15]) is not found again
# when sign-off reads the parasitics of the netlist that it writes, so the
# index is made part of the name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)\[(\d+)\]$} [$inst getName] -> stem index]} {
    $inst rename ${stem}_$index
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers. Each SRAM's clock pin and the clock pin of the
# gate in front of it are taken off their nets here, and cts_post.tcl hangs
# the gate back on the register tree with a buffer between it and the SRAM.
source [file join [file dirname [info script]] clock_tools.tcl]
set ::lps_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "SRAM [$inst getName] has no clock gate in front of it"
  }
  set gate [$driver getInst]
  lappend ::lps_sram_clocks [list [$inst getName] [$net getName] [$gate getName]]
  $pin disconnect
  [$gate findITerm CLK] disconnect
}
puts "lps: [llength $::lps_sram_clocks] SRAM clock pins and their gates taken off the tree"
