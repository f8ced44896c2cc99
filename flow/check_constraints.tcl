# LIBRARIES AND NETLIST
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(LPS_SYNTH_ODB)

# UNMATCHED NAMES
# Each query of the SDC is wrapped, and each of its patterns must find
# something, or the flow stops.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command lps_$command
  proc $command {args} [format {
    set options [lrange $args 0 end-1]
    if {[lsearch -regexp $options {^-(of_objects|filter)$}] < 0} {
      foreach pattern [lindex $args end] {
        if {![llength [lps_%1$s -quiet {*}$options $pattern]]} {
          lappend ::unmatched "%1$s $pattern"
        }
      }
    }
    return [lps_%1$s {*}$args]
  } $command]
}
source $::env(LPS_SDC)
if {[llength $unmatched]} {
  error "check_constraints: [llength $unmatched] names in $::env(LPS_SDC) match nothing: [join $unmatched {; }]"
}
puts "check_constraints: every name in $::env(LPS_SDC) matches"
