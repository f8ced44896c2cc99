# KEEP-OUTS
# The read ports of the SRAMs pull their data flops down into the channels,
# deeper than the legalizer reaches. A cell that global placement leaves in a
# channel keep-out or on an SRAM is lifted to the first row above it.
set block [ord::get_db_block]
set obstructions {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstructions [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstructions [$inst getBBox]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach obstruction $obstructions {
    if {$x <= [$obstruction xMin] || $x >= [$obstruction xMax] || $y <= [$obstruction yMin] || $y >= [$obstruction yMax]} continue
    foreach row $rows {
      lassign $row row_y row_left row_right
      if {$row_y >= [$obstruction yMax] && $x > $row_left && $x < $row_right} {
        $inst setLocation [$box xMin] $row_y
        incr lifted
        break
      }
    }
    break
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
