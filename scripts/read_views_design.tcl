source [file dirname [info script]]/load_design.tcl

# OUTLINE
set block [open_block [required_env LPS_DESIGN]]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach {label box} [list die [$block getDieArea] extent [$block getBBox]] {
  puts [format "read_views: %s %.3f %.3f %.3f %.3f" $label \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# PORTS
# A port counts as connected when its net reaches an instance pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  puts "read_views: port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $connected"
}
