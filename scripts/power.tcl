source [file dirname [info script]]/load_design.tcl

# TYPICAL CORNER
foreach file [liberty_files typical] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
set sdc [required_env LPS_SDC]
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_layout_parasitics

# ACTIVITY
set vcd [required_env LPS_VCD]
if {![file exists $vcd]} {
  error "no activity at $vcd"
}
read_vcd -scope [required_env LPS_SCOPE] $vcd
report_activity_annotation

# POWER
# The caller takes the standard cells' share, without the SRAMs.
report_power -digits 6

# CLOCK TREE
# The cells reached from each clock port through buffers, inverters and the
# clock pins of clock gates. The caller holds their power against the Clock
# group, so that the group is known to be the tree and nothing else. Each
# cell keeps its depth from the port, whether a gate is above it, and what
# it drives, for the split below.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list [get_nets [get_full_name $source]] "" 0 0]
  }
}
set tree {}
set sinks {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net parent level gated
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    set clock_pin [expr {[get_property $pin lib_pin_name] eq "CLK"}]
    if {[string match ICG* $cell]} {
      if {!$clock_pin} {
        continue
      }
      set kind gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set kind buffer
    } else {
      if {$clock_pin && [dict exists $registers $name]} {
        set sink [expr {$gated ? "gated" : "free"}]
        if {![info exists sink_of($name)]} {
          set sink_of($name) $sink
          lappend sinks $inst
        }
      } elseif {$cell eq "fakeram_256x128"} {
        set sink sram
      } else {
        set sink other
      }
      if {$parent ne ""} {
        lappend ends($parent) $sink
      }
      continue
    }
    if {[info exists cell_inst($name)]} {
      continue
    }
    lappend tree $name
    set cell_inst($name) $inst
    set cell_kind($name) $kind
    set cell_level($name) $level
    set cell_gated($name) $gated
    set cell_parent($name) $parent
    set children($name) {}
    set ends($name) {}
    if {$parent ne ""} {
      lappend children($parent) $name
    }
    set below [expr {$gated || $kind eq "gate"}]
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      # Dummy loads (clkload*) leave their outputs open.
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && $next ne "NULL"} {
        lappend queue [list $next $name [expr {$level + 1}] $below]
      }
    }
  }
}

proc reach {name} {
  global children ends reached
  if {![info exists reached($name)]} {
    set found $ends($name)
    foreach child $children($name) {
      lappend found {*}[reach $child]
    }
    set reached($name) [lsort -unique $found]
  }
  return $reached($name)
}

# The share of a cell's switching power that charges wire rather than the
# pins on its output nets.
proc wire_share {inst} {
  set wire 0.0
  set total 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set wire [expr {$wire + [$net wire_capacitance [sta::cmd_scene] max]}]
    set total [expr {$total + [$net capacitance [sta::cmd_scene] max]}]
  }
  return [expr {$total > 0.0 ? $wire / $total : 0.0}]
}

# Internal, switching, wire and leakage power of a part, wire being the
# share of switching that charges wire.
proc start_part {part} {
  global split_count split_power split_kinds
  if {![info exists split_count($part)]} {
    set split_count($part) 0
    set split_power($part) 0.0
    set split_kinds($part) {0.0 0.0 0.0 0.0}
  }
}

proc add {part inst} {
  global split_count split_power split_kinds
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
  foreach value [list $internal $switching $leakage $power] {
    if {![string is double -strict $value]} {
      error "no power for [get_full_name $inst]"
    }
  }
  start_part $part
  incr split_count($part)
  set split_power($part) [expr {$split_power($part) + $power}]
  set wire [expr {$switching * [wire_share $inst]}]
  set split_kinds($part) [lmap sum $split_kinds($part) value [list $internal $switching $wire $leakage] {
    expr {$sum + $value}
  }]
  return $power
}

# CLOCK SPLIT
# A cell whose whole fanout ends at SRAM clock pins belongs to the SRAM
# branches, a clock gate in front of an SRAM included. An ungated buffer
# whose whole fanout ends at ungated flops belongs to the free-flop branches.
# The rest of the ungated tree is split by depth. Flops count with their
# instance power, so the parts add up to the Clock and Sequential groups.
set parts {sram_branches free_branches gates gated_buffers free_flops gated_flops}
foreach part $parts {
  start_part $part
}
set levels 0
set tree_power 0.0
foreach name $tree {
  # A dummy load drives nothing, so it goes with the branch that it loads.
  set found [reach $name]
  if {$found eq "" && $cell_parent($name) ne ""} {
    set found [reach $cell_parent($name)]
  }
  if {$found eq "sram"} {
    set part sram_branches
  } elseif {$cell_kind($name) eq "gate"} {
    set part gates
  } elseif {$cell_gated($name)} {
    set part gated_buffers
  } elseif {$found eq "free"} {
    set part free_branches
  } else {
    set part level_$cell_level($name)
    set levels [expr {max($levels, $cell_level($name) + 1)}]
  }
  set cell_part($name) $part
  set tree_power [expr {$tree_power + [add $part $cell_inst($name)]}]
}
foreach inst $sinks {
  add $sink_of([get_full_name $inst])_flops $inst
}
puts [format "clock_tree_cells %d %.9e" [llength $tree] $tree_power]
puts "clock_split_levels $levels"
for {set level 0} {$level < $levels} {incr level} {
  lappend parts level_$level
  start_part level_$level
}
foreach part $parts {
  puts [format "clock_split %s %d %.9e" $part $split_count($part) $split_power($part)]
  puts [format "clock_split_kinds %s %.9e %.9e %.9e %.9e" $part {*}$split_kinds($part)]
}

# HOLD BUFFERS
# The timing repair names its hold buffers hold<n>. They sit on data paths,
# so their power is part of the logic and not of the split above.
start_part hold_buffers
foreach inst [get_cells -quiet hold*] {
  if {[regexp {^hold\d+$} [get_full_name $inst]]} {
    add hold_buffers $inst
  }
}
puts [format "hold_buffers %d %.9e" $split_count(hold_buffers) $split_power(hold_buffers)]
puts [format "hold_buffer_kinds %.9e %.9e %.9e %.9e" {*}$split_kinds(hold_buffers)]
puts "sram_cells [llength [get_cells -quiet -filter "ref_name==fakeram_256x128" *]]"
