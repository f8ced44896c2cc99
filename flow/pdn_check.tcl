# GRID CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# SRAM SUPPLY PINS
# Each SRAM's M4 supply pins must meet the M5 straps through vias.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "pdn_check: the $net pins of [$inst getName] reach no strap"
    }
    puts "pdn_check: [$inst getName] $net has $vias vias to M5"
  }
}
