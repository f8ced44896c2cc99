source [file dirname [info script]]/load_design.tcl

# The scan-enable tree in one SDC at one corner: the report to one scan
# flop's SE pin, the worst setup and hold slack over every SE pin and clock
# gate test enable that scan_en reaches, and the worst slew and capacitance
# over the tree's nets. Written for the run record; sign-off makes the
# checks themselves.

# ONE SDC AT ONE CORNER
set corner [required_env LPS_CORNER]
set spef [required_env LPS_SPEF]
read_corner_design $corner [required_env LPS_DESIGN] $spef
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source [required_env LPS_SDC]
set_propagated_clock [all_clocks]

# THE TREE
# From the scan_en port through buffers and inverters to the pins that are
# not theirs.
set port_net [get_nets -quiet scan_en]
if {[llength $port_net] != 1 || "scan_en" ni [get_full_name [get_ports -quiet -of_objects $port_net]]} {
  error "no net scan_en on the scan_en port"
}
set nets {}
set leaves {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend nets $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend queue [get_nets -of_objects $out]
      }
    } else {
      lappend leaves $pin
    }
  }
}

set se_pins {}
set gate_pins {}
set other {}
foreach pin $leaves {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match SDFH* $ref] && $name eq "SE"} {
    lappend se_pins $pin
  } elseif {[string match ICG* $ref] && $name eq "SE"} {
    lappend gate_pins $pin
  } else {
    lappend other "[get_full_name $pin] ($ref)"
  }
}
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $se_pins] != [llength $scan_flops]} {
  error "scan_en reaches [llength $se_pins] SE pins of [llength $scan_flops] scan flops"
}

set out [required_env LPS_OUT]
set channel [open $out w]
puts $channel "shift mode, $corner corner"
puts $channel "constraints [file normalize [required_env LPS_SDC]]"
puts $channel "design [file normalize [required_env LPS_DESIGN]]"
puts $channel "parasitics [file normalize $spef]"
puts $channel "tree: [llength $nets] nets, [llength $se_pins] scan flop SE pins, [llength $gate_pins] clock gate test enables, [llength $other] other loads"
foreach name $other {
  puts $channel "  other load $name"
}

# SLACK OVER THE LEAVES
# A pin that no path reaches has an infinite slack; it is counted as untimed.
proc worst_over {pins property} {
  set worst ""
  set untimed 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      incr untimed
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return [list $untimed $worst]
}

set summary {}
foreach {label pins} [list "SE pins" $se_pins "test enables" $gate_pins] {
  foreach {check property} {setup slack_max hold slack_min} {
    lassign [worst_over $pins $property] untimed worst
    set timed [expr {[llength $pins] - $untimed}]
    if {$worst eq ""} {
      set line "$label $check: none of [llength $pins] timed"
    } else {
      set line [format "%s %s: %d of %d timed, worst slack %.1f ps at %s" $label $check $timed [llength $pins] {*}$worst]
    }
    puts $channel $line
    lappend summary "scan_enable_tree: $corner $line"
  }
}

# SLEW AND CAPACITANCE OVER THE NETS
# Each net's check as the timer makes it, against the library's limits; the
# worst of the tree is kept with its report. A net with no check is listed
# as unchecked, and the line says so.
proc net_check {net flag} {
  sta::redirect_string_begin
  report_check_types -net $net $flag -verbose
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    return {}
  }
  if {![regexp {Slack\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "$flag check on [get_full_name $net] not read:\n$text"
  }
  return [list $slack $text]
}

foreach flag {-max_slew -max_capacitance} {
  set worst ""
  set violated 0
  set unchecked {}
  foreach net $nets {
    set check [net_check $net $flag]
    if {$check eq ""} {
      lappend unchecked [get_full_name $net]
      continue
    }
    if {[lindex $check 0] < 0} {
      incr violated
    }
    if {$worst eq "" || [lindex $check 0] < [lindex $worst 0]} {
      set worst [linsert $check 1 [get_full_name $net]]
    }
  }
  if {$worst eq ""} {
    error "no [string range $flag 1 end] check on any net of the tree"
  }
  set line [format "%s over %d nets: %d violated, %d unchecked, least slack %.2f on net %s" \
    [string range $flag 1 end] [llength $nets] $violated [llength $unchecked] [lindex $worst 0] [lindex $worst 1]]
  puts $channel $line
  foreach name $unchecked {
    puts $channel "  unchecked net $name"
  }
  puts $channel [string trim [lindex $worst 2]]
  lappend summary "scan_enable_tree: $corner $line"
}

# ONE SCAN FLOP'S SE PIN
# LPS_FLOP names it; without it, the SE pin with the least hold slack.
if {[info exists ::env(LPS_FLOP)] && $::env(LPS_FLOP) ne ""} {
  set flop $::env(LPS_FLOP)
} else {
  lassign [worst_over $se_pins slack_min] untimed worst
  if {$worst eq ""} {
    error "no SE pin is timed for hold, and LPS_FLOP names no flop"
  }
  regsub {/SE$} [lindex $worst 1] {} flop
}
set pin [get_pins $flop/SE]
puts $channel ""
puts $channel "report_checks -to $flop/SE"
close $channel
foreach delay {max min} {
  report_checks -path_delay $delay -to $pin -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out
}
lappend summary "scan_enable_tree: $corner flop $flop"
puts [join $summary \n]
