source [file dirname [info script]]/power.tcl

# Standard-cell power of the whole design in W, without the SRAMs.
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc centre {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open [required_env LPS_BUDGET] w]

# CELL TABLE
# Every tree cell, flop and hold buffer with its part and power, for the
# budgets that are summed outside.
puts $out "cells\tname\tpart\tcell\tinternal\tswitching\twire\tleakage\ttotal"
proc cell_row {channel name part} {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set wire [expr {$switching * [wire_share $inst]}]
  puts $channel [join [list cells $name $part [get_property $inst ref_name] $internal $switching $wire $leakage $total] \t]
}
foreach name $tree {
  cell_row $out $name $cell_part($name)
}
foreach inst $sinks {
  set name [get_full_name $inst]
  if {$sink_of($name) eq "free"} {
    cell_row $out $name free_flops
  }
}
foreach inst [get_cells -quiet hold*] {
  if {[regexp {^hold\d+$} [get_full_name $inst]]} {
    cell_row $out [get_full_name $inst] hold_buffers
  }
}

# MEAN REGISTER CLOCK
set sum 0.0
set count 0
foreach inst $sinks {
  set sum [expr {$sum + [latency [get_pins [get_full_name $inst]/CLK]]}]
  incr count
}
set mean [expr {$sum / $count}]
puts $out [format "mean\t%.1f\t%d" $mean $count]

# FREE FLOPS ON THE UNGATED TREE
# The nearest ungated buffer of the register tree to each free flop, its
# clock arrival at its output and the distance, had the flop no subtree of
# its own. The cost of hanging the flop there is its clock pin and the wire
# over that distance at the clock nets' mean capacitance per micron.
set candidates {}
foreach name $tree {
  if {[string match level_* $cell_part($name)] && $cell_kind($name) eq "buffer"} {
    lappend candidates $name
  }
}
set wire_cap 0.0
set wire_length 0.0
foreach name $tree {
  if {$cell_part($name) ne "free_branches"} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
  set wire_cap [expr {$wire_cap + [$net wire_capacitance [sta::cmd_scene] max]}]
  lassign [centre $name] x y
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [centre [get_full_name [get_cells -of_objects $pin]]] load_x load_y
    set wire_length [expr {$wire_length + (abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
  }
}
puts $out [format "free_wire\t%.6e\t%.1f" $wire_cap $wire_length]
foreach inst $sinks {
  set name [get_full_name $inst]
  if {$sink_of($name) ne "free"} {
    continue
  }
  lassign [centre $name] x y
  set best ""
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  lassign $best candidate distance
  set output [get_pins -of_objects [get_cells $candidate] -filter "direction==output"]
  set pin_cap [get_property [lindex [get_lib_pins */[get_property $inst ref_name]/CLK] 0] capacitance]
  puts $out [format "free\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f\t%s" $name [latency [get_pins $name/CLK]] $candidate \
    [get_property [get_cells $candidate] ref_name] [latency $output] $distance $pin_cap]
}

# SMALLER CELLS
# Each variant swaps cells for smaller ones in this session and reads the
# standard-cell power again with the same activity and wires. It gives the worst slew at the
# pins that the swapped cells drive and the clock latency at the register
# clock pins among them, before and after. The cells are put back after
# each variant.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc smaller {master steps floor} {
  global sizes
  if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix]} {
    return $master
  }
  set index [lsearch -exact $sizes $size]
  set lowest [lsearch -exact $sizes $floor]
  if {$index < 0 || $lowest < 0} {
    return $master
  }
  return [lindex $sizes [expr {max($lowest, $index - $steps)}]]$suffix
}

# A swapped cell loses its activity, and the wires of its nets lose their
# parasitics, so both are read again.
proc refresh {} {
  if {[info exists ::env(LPS_ESTIMATE)] && $::env(LPS_ESTIMATE) ne ""} {
    estimate_parasitics -$::env(LPS_ESTIMATE)
  } else {
    read_spef [required_env LPS_SPEF]
  }
  read_vcd -scope [required_env LPS_SCOPE] [required_env LPS_VCD]
}

# Over the pins that the cells drive: the worst slew, and the worst slew and
# the earliest and latest latency at register clock pins.
proc loads {names} {
  set worst 0.0
  set worst_register 0.0
  set early ""
  set late ""
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {[get_property $pin is_register_clock]} {
        set worst_register [expr {max($worst_register, $slew)}]
        set value [latency $pin]
        set early [expr {$early eq "" ? $value : min($early, $value)}]
        set late [expr {$late eq "" ? $value : max($late, $value)}]
      }
    }
  }
  return [list $worst $worst_register $early $late]
}

proc variant {channel title names steps floor} {
  set before [cell_power]
  set loads_before [loads $names]
  set swapped {}
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    set target [smaller $master $steps $floor]
    if {$target ne $master} {
      replace_cell $name $target
      lappend swapped [list $name $master]
    }
  }
  refresh
  set after [cell_power]
  set loads_after [loads $names]
  foreach entry $swapped {
    replace_cell {*}$entry
  }
  refresh
  set restored [cell_power]
  if {abs($restored - $before) > 1e-9} {
    error [format "%s: %.6e W after the cells were put back, %.6e W before" $title $restored $before]
  }
  puts $channel [join [concat variant [list $title] [llength $swapped] $before $after $loads_before $loads_after] \t]
}

set free_branch {}
set gated {}
set taps {}
foreach name $tree {
  if {$cell_kind($name) ne "buffer"} {
    continue
  }
  switch -glob -- $cell_part($name) {
    free_branches {lappend free_branch $name}
    gated_buffers {lappend gated $name}
    sram_branches {
      if {[string match *_clock_tap $name]} {
        lappend taps $name
      }
    }
  }
}
variant $out "free-flop branches to BUFx4f" $free_branch 99 BUFx4f
foreach size {BUFx12f BUFx8 BUFx6f BUFx4f} {
  variant $out "gated buffers at most $size" $gated 99 $size
}
variant $out "SRAM taps to BUFx4f" $taps 99 BUFx4f
close $out
puts "clock_budget: written to [required_env LPS_BUDGET]"
