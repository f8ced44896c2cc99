proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# The registers whose outputs reach the SRAM's inputs through logic.
proc sram_drivers {sram} {
  set queue {}
  foreach pin [$sram getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "clk" && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
  set seen [dict create]
  set flops [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      dict set flops [$inst getName] $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
  return [dict values $flops]
}

# Clock nets above the given flops with no clock gate between them and the
# clock port.
proc tree_taps {flops} {
  set taps [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set ungated [expr {![flop_gated $flop]}]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        dict set taps [$net getName] $net
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set ungated 1
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      if {![is_clock_buffer $inst]} {
        break
      }
      if {$ungated} {
        dict set taps [$net getName] $net
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict values $taps]
}

proc flop_gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![is_clock_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock nets that drive only buffers and clock gates.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set upper 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr sinks
      set inst [$pin getInst]
      if {![is_clock_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        set upper 0
      }
    }
    if {$sinks && $upper} {
      lappend nets $net
    }
  }
  return $nets
}

# Latest and earliest clock arrival over the flops, and the SRAM pins apart.
proc report_register_clock {stage} {
  set latest ""
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      set arrival [pin_arrival [$inst getName]/CLK]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    } elseif {[[$inst getMaster] isBlock]} {
      puts [format "lps: %s: %s clock at %.1f ps" $stage [$inst getName] [pin_arrival [$inst getName]/clk]]
    }
  }
  puts [format "lps: %s: flop clock arrivals %.1f to %.1f ps, spread %.1f ps (late, slow corner)" \
    $stage $earliest $latest [expr {$latest - $earliest}]]
}
