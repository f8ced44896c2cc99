source [file join [file dirname [info script]] .. scripts load_design.tcl]

# ONE CORNER
set corner [required_env LPS_CORNER]
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db [required_env LPS_DESIGN]
set views [required_env LPS_VIEWS]
set tag [dict get {slow ss fast ff} $corner]

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/lps_$tag.spef
read_spef $views/lps_$tag.spef

# FUNCTIONAL MODE
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [required_env LPS_SDC]
set_propagated_clock [all_clocks]

# LIBERTY
# The model holds the tree's latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lps_$tag -cell_name lps $views/lps_$tag.lib
