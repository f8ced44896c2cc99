source [file dirname [info script]]/../scripts/load_design.tcl

# ONE CORNER A SESSION
set corner [required_env LPS_CORNER]
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
read_spef [required_env LPS_SPEF]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [required_env LPS_CONSTRAINTS]/func.sdc
set_propagated_clock [all_clocks]

# NETS OF THE EDIT
# LPS_NETS is the Tcl form of the net search: flop, d_net, start_net,
# row_end_nets.
source [required_env LPS_NETS]
set block [ord::get_db_block]

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc header_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^u_seed_out\.seed_data\\\[([0-9]+)\\\]} [$inst getName] -> bit] && $bit <= 57} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    }
  }
  return $pins
}

# INTO THE FLOP OF BIT 58
set d_pin [get_pins -of_objects [get_nets $d_net] -filter "direction == input"]
set paths [find_timing_paths -path_delay $delay -to $d_pin -sort_by_slack]
puts "timing_reading: $corner $check into [get_full_name $d_pin] slack [slack_of $paths] ps"
report_checks -path_delay $delay -to $d_pin -format full -fields {slew cap fanout} -digits 1

# START AND QUEUE HEAD INTO THE HEADER BITS
set header [header_pins]
puts "timing_reading: [llength $header] header flops"
set paths [find_timing_paths -path_delay $delay -through [get_nets $start_net] -to $header -sort_by_slack]
puts "timing_reading: $corner $check through start_packet ($start_net) into seed_data\[57:0\] slack [slack_of $paths] ps"
report_checks -path_delay $delay -through [get_nets $start_net] -to $header -format full -fields {slew cap fanout} -digits 1
set queue [get_pins -of_objects [get_cells -hierarchical {u_seed_out.g_entry*stored*}] -filter "name == CLK"]
set paths [find_timing_paths -path_delay $delay -from $queue -to $header -sort_by_slack]
puts "timing_reading: $corner $check from the queue head into seed_data\[57:0\] slack [slack_of $paths] ps"
report_checks -path_delay $delay -from $queue -to $header -format full -fields {slew cap fanout} -digits 1

# SOURCES OF THE NEW PATHS
foreach net [concat $start_net $row_end_nets] {
  set paths [find_timing_paths -path_delay $delay -through [get_nets $net] -sort_by_slack]
  puts "timing_reading: $corner $check through $net slack [slack_of $paths] ps"
}
