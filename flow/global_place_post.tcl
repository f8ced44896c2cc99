# KEEP-OUTS
# The read ports of the SRAMs pull their data flops down into the channels,
# deeper than the legalizer reaches. A cell that global placement leaves in a
# channel keep-out or over an SRAM is lifted to the top of that obstruction.
set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set obstructions {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
}
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach obstruction $obstructions {
    lassign $obstruction left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      $inst setLocation [$box xMin] $top
      incr lifted
      break
    }
  }
}
puts "global_place_post: $lifted cells lifted out of keep-outs"

source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLY PINS
# Port and scan buffers are new since the grid was built.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "global_place_post: [llength $unconnected] supply pins are unconnected, such as [lindex $unconnected 0]"
}

# CONSTRAINTS
# Every endpoint, scan inputs and outputs included, must be constrained.
if {![check_setup -verbose]} {
  error "global_place_post: check_setup found unconstrained or unclocked parts of the design"
}
