source [file dirname [info script]]/load_design.tcl
read_design [required_env LPS_DESIGN]

# COUNT BY THRESHOLD VOLTAGE
set count(L) 0
set count(R) 0
set count(SL) 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    error "cell [$inst getName] of [$master getName] has no known threshold voltage"
  }
  incr count($vt)
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
  error "no standard cells in the design"
}

# LIMIT
set limit 32.0
set share [expr {100.0 * $count(SL) / $total}]
puts [format "vt_mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $total $count(L) $count(R) $count(SL) $share $limit]
if {$share > $limit} {
  puts "vt_mix: FAIL"
  exit 1
}
puts "vt_mix: PASS"
