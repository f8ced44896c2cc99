source [file join [file dirname [info script]] clock_tools.tcl]

# SRAM CLOCK MARGINS
# The SRAM clock pin is hung ahead of its input registers. Three checks bound
# that advance: the SRAM's input hold and the read data's hold at the mouth
# registers, both counted with no logic on the path so that they rest on the
# clock alone, and the input setup with the logic as built, at the SRAM's
# pins and at the enable of the clock gate in front of it, whose clock pin
# is earlier still.
# Slack less the data delay after the launching pin.
proc bare_slack {paths} {
  set worst ""
  foreach path $paths {
    set points [get_property $path points]
    set logic [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set slack [expr {[get_property $path slack] - $logic}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no paths for the SRAM clock margins"
  }
  return $worst
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no paths for the SRAM clock margins"
  }
  return $worst
}

# Input hold, input setup and read hold of one SRAM, in ps, at one scene or
# at the only one.
proc sram_margins {name {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set clock [get_pins $name/clk]
  set hold [bare_slack [find_timing_paths -to $inputs -path_delay min {*}$scenes \
    -group_path_count 4000 -endpoint_path_count 2]]
  set gate [sram_gate [[ord::get_db_block] findInst $name]]
  set enable [get_pins [$gate getName]/ENA]
  set setup [worst_slack [find_timing_paths -to [concat $inputs $enable] -path_delay max {*}$scenes \
    -group_path_count 1000 -endpoint_path_count 1]]
  set read [bare_slack [find_timing_paths -from $clock -path_delay min {*}$scenes \
    -group_path_count 4000 -endpoint_path_count 1]]
  return [list $hold $setup $read]
}

proc scene_margins {name scenes} {
  set margins {}
  foreach scene $scenes {
    lappend margins {*}[sram_margins $name $scene]
  }
  return $margins
}

proc least {values} {
  return [tcl::mathfunc::min {*}$values]
}

# SRAM CLOCK TAPS
# The clock gate in front of an SRAM, behind its clock buffer.
proc sram_gate {inst} {
  set driver [net_driver [[$inst findITerm clk] getNet]]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    error "[$inst getName] has no clock buffer of its own"
  }
  set gate [net_driver [[[$driver getInst] findITerm A] getNet]]
  if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "[$inst getName] has no clock gate behind its clock buffer"
  }
  return [$gate getInst]
}

# Each SRAM gate's clock pin, its current tap and the ungated clock nets
# above the SRAM's input registers.
proc sram_clock_inputs {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set input [[sram_gate $inst] findITerm CLK]
    set taps [tree_taps [sram_drivers $inst]]
    set current [$input getNet]
    if {$current ne "NULL" && [lsearch -exact $taps $current] < 0} {
      lappend taps $current
    }
    lappend srams [dict create name [$inst getName] input $input current $current taps $taps]
  }
  return $srams
}

proc connect_tap {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# Every SRAM tries its taps in turn, all SRAMs in the same round, on placement
# parasitics. The result holds the margins of each tap tried.
proc sram_tap_trials {srams scenes} {
  set rounds 0
  foreach sram $srams {
    set rounds [expr {max($rounds, [llength [dict get $sram taps]])}]
  }
  set trials [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach sram $srams {
      set taps [dict get $sram taps]
      connect_tap [dict get $sram input] [lindex $taps [expr {min($round, [llength $taps] - 1)}]]
    }
    estimate_parasitics -placement
    foreach sram $srams {
      set net [[dict get $sram input] getNet]
      dict set trials [dict get $sram name] [$net getName] [scene_margins [dict get $sram name] $scenes]
    }
  }
  return $trials
}

# The tap whose least margin is largest, from a dict of net name to margins.
proc best_tap {margins} {
  set best ""
  dict for {net values} $margins {
    if {$best eq "" || [least $values] > [least [lindex $best 1]]} {
      set best [list $net $values]
    }
  }
  return $best
}

proc format_margins {values} {
  return [join [lmap value $values {format %.1f $value}] " "]
}
