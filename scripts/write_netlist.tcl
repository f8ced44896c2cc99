source [file dirname [info script]]/load_design.tcl

# Physical-only cells have no function, and the simulation has no model for them.
read_design [required_env LPS_DESIGN]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [required_env LPS_NETLIST]
