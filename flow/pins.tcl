set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set lanes $::env(LPS_LANES)

# Ports of one name, bus bits in index order.
proc ports_named {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bus index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "pins: no port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spread pins evenly from first to last, as {name target} pairs.
proc spread {names first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set targets {}
  set i 0
  foreach name $names {
    lappend targets [list $name [expr {$first + $i * $step}]]
    incr i
  }
  return $targets
}

# Put each pin on the track nearest its target, in order of target and at
# least two tracks from the one before.
proc place_on_tracks {targets layer side edge offset pitch} {
  set gap [expr {2 * $pitch}]
  set length 0.192
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set previous -1e9
  foreach entry [lsort -real -index 1 $targets] {
    lassign $entry name target
    set track [expr {$offset + round(($target - $offset) / $pitch) * $pitch}]
    if {$track < $previous + $gap - 1e-6} {
      set track [expr {$previous + $gap}]
    }
    set previous $track
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list $edge $track] -pin_size [list $length $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $edge $track] -pin_size [list $length $width] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $track $edge] -pin_size [list $width $length] -force_to_die_boundary }
    }
  }
}

# WEST EDGE
set seed_bottom [expr {$core_bottom + $sram_height + 2.0}]
set seed [concat [ports_named seed_valid] [ports_named seed_first] [ports_named seed_ready] [ports_named seed_data]]
set seed_top [expr {$seed_bottom + 0.192 * ([llength $seed] - 1)}]
set west [spread $seed $seed_bottom $seed_top]
lappend west [list rst_n [expr {$seed_top + 3.0}]]
lappend west [list dec_error [expr {$seed_top + 5.0}]]
set decision [concat [ports_named dec_ready] [ports_named dec_valid] [ports_named dec_first] [ports_named dec_data]]
lappend west {*}[spread $decision [expr {$seed_top + 7.0}] [expr {$core_top - 2.0}]]
place_on_tracks $west M4 west 0 0.012 0.048

# NORTH EDGE
# Lane k takes bits 160k to 160k+159 over its own part of the width, lane 0
# at the west. Bits of lanes that are not built are spread over the whole edge.
set lane_width [expr {($core_right - $core_left) / $lanes}]
set sample_data [ports_named smp_data]
set north {}
set unused {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits [lrange $sample_data [expr {160 * $lane}] [expr {160 * $lane + 159}]]
  if {$lane < $lanes} {
    set first [expr {$core_left + $lane * $lane_width + 1.0}]
    lappend north {*}[spread $bits $first [expr {$first + $lane_width - 2.0}]]
  } else {
    lappend unused {*}$bits
  }
}
if {[llength $unused]} {
  lappend north {*}[spread $unused [expr {$core_left + 0.5}] [expr {$core_right - 0.5}]]
}
# The handshake sits at the centre, next to the lane clock gates.
set handshake [concat [ports_named smp_valid] [ports_named smp_ready] [ports_named smp_first] [ports_named smp_frame]]
set centre [expr {($core_left + $core_right) / 2}]
lappend north {*}[spread $handshake [expr {$centre - 2.0}] [expr {$centre + 2.0}]]
place_on_tracks $north M5 north $die_height 0.012 0.048

# EAST EDGE
# The clock enters at the south-east corner, beside the open column east of
# the SRAM row. Chain k's scan input and output stand together.
set east [list [list clk_core [expr {$core_bottom + 1.0}]]]
set scan [ports_named scan_en]
foreach input [ports_named scan_in] output [ports_named scan_out] {
  lappend scan $input $output
}
lappend east {*}[spread $scan [expr {$core_bottom + $sram_height + 2.0}] [expr {$core_bottom + $sram_height + 2.0 + 0.576 * ([llength $scan] - 1)}]]
place_on_tracks $east M4 east $die_width 0.012 0.048

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
