source [file join [file dirname [info script]] .. scripts load_design.tcl]

# ONE MODE
# The committed SDC measures the tree when it is read, so the written copy
# carries the reference pins as numbers and names that stand alone.
set mode [required_env LPS_MODE]
foreach file [liberty_files slow] {
  read_liberty $file
}
read_db [required_env LPS_DESIGN]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [required_env LPS_CONSTRAINTS]/$mode.sdc
write_sdc -no_timestamp [required_env LPS_VIEWS]/lps_$mode.sdc

# ABSTRACT
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers [required_env LPS_VIEWS]/lps.lef
}
