source [file join [file dirname [info script]] clock_tools.tcl]

# CLOCK AND TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_register_clock grt
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
