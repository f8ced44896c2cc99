source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/../flow/sram_branches.tcl

# ONE CORNER
set corner [required_env LPS_CORNER]
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_design [required_env LPS_DESIGN]
set ::clock_tree_built 1
source [required_env LPS_SDC]
set spef [required_env LPS_SPEF]
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# LATENCY
# Midway between the early and late arrival, so the derates cancel.
proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# REGISTER CLOCK PINS
set insertion_limit 350.0
set skew_limit 80.0
set latest ""
set earliest ""
set count 0
set sum 0.0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![is_flop $inst]} {
    continue
  }
  set value [latency $pin]
  if {$latest eq "" || $value > [lindex $latest 0]} {
    set latest [list $value [get_full_name $pin]]
  }
  if {$earliest eq "" || $value < [lindex $earliest 0]} {
    set earliest [list $value [get_full_name $pin]]
  }
  set sum [expr {$sum + $value}]
  incr count
}
if {$count == 0} {
  error "no register clock pins"
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock_tree: %s: %d register clock pins, insertion %.1f ps at %s (limit %.0f)" \
  $corner $count $insertion [lindex $latest 1] $insertion_limit]
puts [format "clock_tree: %s: skew %.1f ps, earliest %.1f ps at %s (limit %.0f)" \
  $corner $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
puts [format "clock_tree: %s: mean %.1f ps over the register clock pins" $corner [expr {$sum / $count}]]
set failed 0
if {$insertion > $insertion_limit} {
  puts "clock_tree: $corner: insertion delay over the limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "clock_tree: $corner: skew over the limit"
  set failed 1
}

# SRAM CLOCK ADVANCE
# Each SRAM's clock pin against the mean of the registers that drive its
# inputs. This offset is deliberate and is not counted as skew. Its band at
# this corner runs from the advance at which the SRAM's input hold, with no
# logic behind the launching register, is just met, to the one at which its
# input setup or the read data's hold at the mouth registers, again with no
# logic, is just met.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set drivers [sram_drivers $inst]
  if {![llength $drivers]} {
    puts "clock_tree: $corner: no registers drive [$inst getName]"
    set failed 1
    continue
  }
  set sum 0.0
  foreach flop $drivers {
    set sum [expr {$sum + [latency [sta::find_pin [$flop getName]/CLK]]}]
  }
  set advance [expr {$sum / [llength $drivers] - [latency [sta::find_pin [$inst getName]/clk]]}]
  lassign [sram_margins [$inst getName]] hold setup read
  set low [expr {$advance - $hold}]
  set high [expr {$advance + min($setup, $read)}]
  puts [format "clock_tree: %s: %s clocked %.1f ps ahead of its %d input registers, band %.1f to %.1f (input hold %.1f, input setup %.1f, read hold %.1f)" \
    $corner [$inst getName] $advance [llength $drivers] $low $high $hold $setup $read]
  if {$advance < $low || $advance > $high} {
    puts "clock_tree: $corner: [$inst getName] advance outside its band"
    set failed 1
  }
}
set expected [required_env LPS_SRAM_COUNT]
if {$srams != $expected} {
  puts "clock_tree: $corner: $srams SRAMs found, $expected expected"
  set failed 1
}

if {$failed} {
  puts "clock_tree: $corner: FAIL"
  exit 1
}
puts "clock_tree: $corner: PASS"
