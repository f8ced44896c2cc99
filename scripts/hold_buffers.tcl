source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/../flow/clock_tools.tcl

# ONE CORNER
set corner [required_env LPS_CORNER]
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
set ::clock_tree_built 1
source [required_env LPS_SDC]
set_propagated_clock [all_clocks]

# PARASITICS
read_layout_parasitics

# CLOCK BRANCHES
# A register or SRAM belongs to the first clock gate above its clock pin.
# Above a register with no gate the branch is named after the buffer that
# drives its clock pin.
proc branch_of_net {net} {
  global branch_memo
  set name [$net getName]
  if {[info exists branch_memo($name)]} {
    return $branch_memo($name)
  }
  set branch ""
  set leaf ""
  set current $net
  while {$branch eq ""} {
    set driver [net_driver $current]
    if {$driver eq ""} {
      set branch "ungated [expr {$leaf eq "" ? [$current getName] : $leaf}]"
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub {\.u_cell$} [$inst getName] "" branch
      break
    }
    if {![is_clock_buffer $inst]} {
      set branch "other [$inst getName]"
      break
    }
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    set current [[$inst findITerm A] getNet]
  }
  set branch_memo($name) $branch
  return $branch
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# MEAN REGISTER CLOCK
# The port delays refer to the mean clock arrival at the registers, so a
# port stands for a branch that arrives at that mean.
set sum 0.0
set flops 0
foreach pin [all_registers -clock_pins] {
  if {[is_flop [sta::sta_to_db_inst [$pin instance]]]} {
    set sum [expr {$sum + [latency $pin]}]
    incr flops
  }
}
set mean [expr {$sum / $flops}]
puts [format "hold_buffers: %s: mean register clock %.1f ps over %d flops" $corner $mean $flops]

# The branch and clock latency of a path's launching or capturing cell.
proc clock_of {pin} {
  if {[get_property $pin is_port]} {
    return [list port $::mean]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return [list "unclocked [$inst getName]" ""]
  }
  set sta_pin [sta::find_pin [$inst getName]/[[$clock getMTerm] getName]]
  return [list [branch_of_net [$clock getNet]] [latency $sta_pin]]
}

# HOLD BUFFERS
# Each hold buffer with the worst hold path through it: the launching and
# capturing branches, their clock latencies and the endpoint pin.
set out [open [required_env LPS_OUT] w]
puts $out [join {buffer cell slack launch launch_branch launch_latency capture capture_branch capture_latency pin} \t]
set count 0
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  incr count
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out [join [list $name [get_property $inst ref_name] "" "" "" "" "" "" "" ""] \t]
    continue
  }
  # Reading arrivals can free the path ends, so the path is read first.
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  lassign [clock_of $start] launch_branch launch_latency
  lassign [clock_of $end] capture_branch capture_latency
  set pin [expr {[get_property $end is_port] ? "port" : [get_property $end lib_pin_name]}]
  puts $out [join [list $name [get_property $inst ref_name] [format %.1f $slack] [get_full_name $start] \
    $launch_branch $launch_latency [get_full_name $end] $capture_branch $capture_latency $pin] \t]
}
close $out
puts "hold_buffers: $corner: $count hold buffers"
