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
# group, so that the group is known to be the tree and nothing else.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets [get_full_name $source]]
  }
}
set tree [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $tree $name]} {
      continue
    }
    dict set tree $name $inst
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      # Dummy loads (clkload*) leave their outputs open.
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && $next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}
set tree_power 0.0
foreach inst [dict values $tree] {
  set tree_power [expr {$tree_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "clock_tree_cells %d %.9e" [dict size $tree] $tree_power]
puts "sram_cells [llength [get_cells -quiet -filter "ref_name==fakeram_256x128" *]]"
