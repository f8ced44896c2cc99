# TIMING AT THE SLOW CORNER
# The placed database with its flow SDC, read as the flow reads it.
source $::env(FLOW_HOME)/scripts/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The flow leaves scan_en free. Sign-off's functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]

puts "\n== setup and hold over both corners"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# WORST PATHS BY UNIT
# A unit is the first part of the endpoint's name (u_scaler, g_lane[2] ...).
# The 5000 worst endpoints are grouped, with those under 100 ps counted.
set worst [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [lindex [split [string map {\\ {}} $endpoint] ./] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit top
  }
  set slack [$path_end slack]
  if {![dict exists $worst $unit]} {
    dict set worst $unit $slack
    dict set count $unit 0
  }
  if {$slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {[sta::time_sta_ui $slack] < 100} {
    dict incr count $unit
  }
}
puts "\n== worst setup slack by unit (slow corner)"
foreach unit [lsort [dict keys $worst]] {
  puts [format "%-24s worst %7.1f ps, %5d endpoints under 100 ps" $unit [sta::time_sta_ui [dict get $worst $unit]] [dict get $count $unit]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# LANE CLOCK GATES
# The accept (smp_valid with the registered smp_ready) must open the lane
# input gates in the cycle of the beat.
set lane_gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
puts "\n== smp_valid to the lane clock gates"
report_checks -path_delay max -corner slow -from [get_ports smp_valid] -to $lane_gates -format full_clock_expanded -fields {fanout cap slew}
