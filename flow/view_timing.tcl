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
# ASAP7 has one set of extraction rules, a single model that serves every
# corner, so lps_ss.spef and lps_ff.spef carry the same RC and only the cell
# libraries tell the corners apart. Stop if the rules ever hold more models,
# since each corner would then need its own index.
set rules $platform/rcx_patterns.rules
set channel [open $rules]
set header [read $channel 4096]
close $channel
if {![regexp -line {^DensityRate\s+(\d+)} $header -> models] || $models != 1} {
  error "$rules does not hold exactly one extraction model"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/lps_$tag.spef
read_spef $views/lps_$tag.spef

# FUNCTIONAL MODE
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [required_env LPS_SDC]
set_propagated_clock [all_clocks]

# LIBERTY
# The model holds the tree's latency, not a source latency. write_timing_model
# leaves out the SDC's derates and clock uncertainty, so its arcs are nominal
# at the corner and the chip's own margins apply on top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lps_$tag -cell_name lps $views/lps_$tag.lib
