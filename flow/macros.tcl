# SRAMS
# One row along the south edge, from the west edge eastwards: the tree store
# pair, then the vector store banks in pairs. In each pair the first SRAM is
# mirrored so that both pin edges face the channel between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# The pair pitch comes with the outline (flow/outline.mk). It keeps every
# pair on the site and M5 track grid.
set pair_pitch $::env(LPS_PAIR_PITCH)
set channel [expr {$pair_pitch - 2 * $sram_width}]
set mouth 8.1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc bank_order {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![string match "*${pattern}*" $name]} continue
    set tail [string range $name [expr {[string last $pattern $name] + [string length $pattern]}] end]
    set index [lmap number [regexp -all -inline {\d+} $tail] {scan $number %d}]
    lappend found [list $index $name]
  }
  return [lmap entry [lsort -index 0 -dictionary $found] {lindex $entry 1}]
}

set tree [bank_order tree_store]
set vector [bank_order vector_store]
if {[llength $tree] != 2 || [llength $vector] != 6} {
  error "macros: expected 2 tree store and 6 vector store SRAMs, found [llength $tree] and [llength $vector]"
}

set pair 0
foreach {first second} [concat $tree $vector] {
  set x [expr {$core_left + $pair * $pair_pitch}]
  place_macro -macro_name $first -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name $second -location [list [expr {$x + $sram_width + $channel}] $core_bottom] -orientation R0

  # CHANNEL BLOCKAGE
  # Only the mouth of the channel takes cells, for the read data flops. The
  # blockage ends on a row edge, so no row is left half blocked.
  set left [expr {round(($x + $sram_width) * $dbu)}]
  set right [expr {round(($x + $sram_width + $channel) * $dbu)}]
  set top [expr {[$core yMin] + int(($sram_height - $mouth) * $dbu / $row_height) * $row_height}]
  odb::dbBlockage_create $block $left [$core yMin] $right $top
  incr pair
}

# EAST COLUMN
# The column between the last pair and the east core edge carries the clock
# from the corner pin. Logic placed there sat 80 um from its leaf buffer and
# missed the clock slew limit at TT (runs/eco.rst), so global placement keeps
# out of it up to the SRAM row's top. The blockage is soft, so the clock and
# repair buffers can still be legalized there.
set east_left [expr {round(($core_left + $pair * $pair_pitch) * $dbu)}]
set east_top [expr {[$core yMin] + int(ceil($sram_height * $dbu / $row_height)) * $row_height}]
set east [odb::dbBlockage_create $block $east_left [$core yMin] [$core xMax] $east_top]
$east setSoft

# LEGALITY
# Each SRAM must be fixed, inside the core, on the manufacturing grid and
# clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: $name overlaps $other_name"
    }
  }
  lappend placed [list $name $box]
}
