source [file dirname [info script]]/load_design.tcl

# TYPICAL CORNER
foreach file [liberty_files typical] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
set spef [required_env LPS_SPEF]
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
set sdc [required_env LPS_SDC]
set ::clock_tree_built 1
source $sdc
read_spef $spef
set_propagated_clock [all_clocks]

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

proc add {part inst} {
  global split_count split_power
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string is double -strict $power]} {
    error "no power for [get_full_name $inst]"
  }
  if {![info exists split_count($part)]} {
    set split_count($part) 0
    set split_power($part) 0.0
  }
  incr split_count($part)
  set split_power($part) [expr {$split_power($part) + $power}]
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
  set split_count($part) 0
  set split_power($part) 0.0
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
  set tree_power [expr {$tree_power + [add $part $cell_inst($name)]}]
}
foreach inst $sinks {
  add $sink_of([get_full_name $inst])_flops $inst
}
puts [format "clock_tree_cells %d %.9e" [llength $tree] $tree_power]
puts "clock_split_levels $levels"
for {set level 0} {$level < $levels} {incr level} {
  lappend parts level_$level
  if {![info exists split_count(level_$level)]} {
    set split_count(level_$level) 0
    set split_power(level_$level) 0.0
  }
}
foreach part $parts {
  puts [format "clock_split %s %d %.9e" $part $split_count($part) $split_power($part)]
}
puts "sram_cells [llength [get_cells -quiet -filter "ref_name==fakeram_256x128" *]]"
