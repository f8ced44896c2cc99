source [file dirname [info script]]/load_design.tcl

# ONE MODE AT ONE CORNER
# A session loads one corner only. With several corners loaded, the fast
# view can take the slow delays and hide a hold miss.
set corner [required_env LPS_CORNER]
set mode [required_env LPS_MODE]
set delay [dict get {slow max fast min} $corner]
set spef [required_env LPS_SPEF]
read_corner_design $corner [required_env LPS_DESIGN] $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [required_env LPS_CONSTRAINTS]/$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST PATH
set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
if {[llength $ends] == 0} {
  error "no timed path in $mode at $corner"
}
# report_checks deletes the path ends found here, so take what is needed first.
set worst [lindex $ends 0]
set endpoint [get_property $worst endpoint]
set slack [get_property $worst slack]

set out [required_env LPS_OUT]
set channel [open $out w]
puts $channel "$mode mode, $corner corner, [dict get {max setup min hold} $delay]"
puts $channel "design [file normalize [required_env LPS_DESIGN]]"
puts $channel "parasitics [file normalize $spef]"
puts $channel ""
close $channel
report_checks -path_delay $delay -to $endpoint -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out

puts [format "worst_paths: %s %s %s slack %.1f ps at %s" $mode $corner $delay $slack [get_full_name $endpoint]]
