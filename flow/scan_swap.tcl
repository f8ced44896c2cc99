# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name. odb can't swap masters with different pins, so each flop is rebuilt.
# The scan pins stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($cell has no SDFH$drive)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell] && ![string match SDFH* $cell]} {
    lappend refused "[$inst getName] ($cell)"
  }
}

# Any other register (a negative-edge or reset flop, a latch) would stay out of
# the chains, so it stops the flow here.
if {[llength $refused]} {
  error "scan_swap: [llength $refused] registers have no scan equivalent: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFH"
