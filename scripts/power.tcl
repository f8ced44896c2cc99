source [file dirname [info script]]/load_design.tcl

# TYPICAL CORNER
foreach file [liberty_files typical] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
set spef [required_env LPS_SPEF]
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
set sdc [required_env LPS_SDC]
set ::clock_tree_built 1
source $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ACTIVITY
set vcd [required_env LPS_VCD]
if {![file exists $vcd]} {
  error "no activity at $vcd"
}
read_vcd -scope [required_env LPS_SCOPE] $vcd
report_activity_annotation

# POWER
# The caller takes the standard cells' share, without the SRAMs.
report_power -digits 6
