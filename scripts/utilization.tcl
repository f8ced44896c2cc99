source [file dirname [info script]]/load_design.tcl

# AREAS
# Utilization counts standard cells, taps and macros over the core, and
# leaves out fill and decap. The placed-cell count leaves out taps as well.
proc measure {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set used [expr {$used + [$master getWidth] / $units * [$master getHeight] / $units}]
    if {![$master isBlock] && ![string match TAPCELL* $name]} {
      incr cells
    }
  }
  if {$core_area <= 0} {
    error "[$block getName] has no core area"
  }
  return [list [expr {100.0 * $used / $core_area}] $cells]
}

# LIMITS
# The floorplan starts at 54%, and the final layout should hold about
# 50,000 placed cells.
set start_target 54.0
set start_tolerance 1.0
set cells_target 50000
set cells_tolerance 0.15

lassign [measure [open_block [required_env LPS_FLOORPLAN]]] start start_cells
lassign [measure [open_block [required_env LPS_DESIGN]]] final cells
puts [format "utilization: start %.1f%% (%.0f%% +- %.0f), final %.1f%%" \
  $start $start_target $start_tolerance $final]
puts [format "utilization: %d placed cells at the floorplan, %d in the final layout (%d +- %.0f%%)" \
  $start_cells $cells $cells_target [expr {100 * $cells_tolerance}]]

set failed 0
if {abs($start - $start_target) > $start_tolerance} {
  puts "utilization: starting utilization is off target"
  set failed 1
}
if {abs($cells - $cells_target) > $cells_tolerance * $cells_target} {
  puts "utilization: placed-cell count is off target"
  set failed 1
}
if {$failed} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
