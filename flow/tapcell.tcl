# ROWS
# Rows are cut around the SRAMs, and the rows under the channel keep-outs
# are removed, so that no tap or endcap is left where no cell may stand.
cut_rows \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "tapcell: $removed rows removed under channel keep-outs"

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# Rows beside the SRAMs and in their channels are short. Each must hold a tap,
# or its cells are too far from one.
set dbu [$block getDbUnitsPerMicron]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14.0 * $dbu} continue
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend bare [$row getName]
  }
}
if {[llength $bare]} {
  error "tapcell: [llength $bare] rows under 14 um have no tap: [lrange $bare 0 9]"
}
