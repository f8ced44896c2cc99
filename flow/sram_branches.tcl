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

# SRAM CLOCK BRANCHES
# Each SRAM is clocked from a tap on the ungated register tree through its
# own branch: a tap buffer beside the tap net's driver, so that the trunk
# carries one short stub for it, a chain of delay buffers beside the SRAM,
# the SRAM's clock gate and the buffer that drives its clock pin. The tap
# sets the advance in steps of a tree level and the chain's length in steps
# of a delay buffer.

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

proc sram_stem {inst} {
  regsub -all {[./]} [$inst getName] _ stem
  return $stem
}

# The branch buffers in front of the SRAM's gate, the tap buffer last.
proc sram_chain {inst} {
  set chain {}
  set stem [sram_stem $inst]
  set net [[[sram_gate $inst] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [string first ${stem}_clock_ [[$driver getInst] getName]] != 0} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The tap net and the number of delay buffers of the SRAM's branch.
proc sram_setting {inst} {
  set chain [sram_chain $inst]
  if {![llength $chain]} {
    return [list "" 0]
  }
  return [list [[[lindex $chain end] findITerm A] getNet] [expr {[llength $chain] - 1}]]
}

# Rebuilds the branch from the given tap net with the given number of delay
# buffers. New cells stand at their places for the detailed placement to
# legalize. A net never takes its driver's name, since Verilog keeps nets and
# instances in one name space.
proc set_sram_branch {inst tap stages} {
  set block [ord::get_db_block]
  foreach buffer [sram_chain $inst] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] <= 1} {
      odb::dbNet_destroy $net
    }
  }
  set gate_pin [[sram_gate $inst] findITerm CLK]
  if {[$gate_pin getNet] ne "NULL"} {
    $gate_pin disconnect
  }
  set stem [sram_stem $inst]
  set driver [net_driver $tap]
  if {$driver eq ""} {
    set box [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBBox]
    set tap_x [$box xMin]
    set tap_y [$box yMin]
  } else {
    lassign [$driver getAvgXY] found tap_x tap_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LPS_SRAM_TAP_BUFFER)] ${stem}_clock_tap]
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set input [odb::dbNet_create $block ${stem}_clock_tap_net]
  $input setSigType CLOCK
  [$buffer findITerm Y] connect $input
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set master [[ord::get_db] findMaster $::env(LPS_SRAM_DELAY_BUFFER)]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${stem}_clock_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${stem}_clock_delay_${stage}_net]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
  }
  $gate_pin connect $input
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return $srams
}

# The number of buffers between the clock pin and a net.
proc net_depth {net} {
  set depth 0
  while {[set driver [net_driver $net]] ne ""} {
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}

# Each SRAM and the ungated clock nets above its input registers, down to
# the tap depth: the gate and buffer in the branch need a tap near the
# trunk, and the chain covers the steps between levels.
proc sram_clock_inputs {} {
  set srams {}
  foreach inst [sram_instances] {
    set taps {}
    foreach net [tree_taps [sram_drivers $inst]] {
      if {[net_depth $net] <= $::env(LPS_SRAM_TAP_DEPTH)} {
        lappend taps $net
      }
    }
    set current [lindex [sram_setting $inst] 0]
    if {$current ne "" && [lsearch -exact $taps $current] < 0} {
      lappend taps $current
    }
    lappend srams [dict create inst $inst name [$inst getName] taps $taps]
  }
  return $srams
}

# Every SRAM tries each setting (tap net and chain length) in turn, all
# SRAMs in the same round, on placement parasitics. The result holds the
# margins of each setting tried, keyed by the tap's name and the length.
proc sram_branch_trials {srams lengths scenes} {
  set rounds 0
  foreach sram $srams {
    set rounds [expr {max($rounds, [llength [dict get $sram taps]])}]
  }
  set trials [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach stages $lengths {
      foreach sram $srams {
        set taps [dict get $sram taps]
        set_sram_branch [dict get $sram inst] [lindex $taps [expr {min($round, [llength $taps] - 1)}]] $stages
      }
      estimate_parasitics -placement
      foreach sram $srams {
        lassign [sram_setting [dict get $sram inst]] tap length
        dict set trials [dict get $sram name] [list [$tap getName] $length] \
          [scene_margins [dict get $sram name] $scenes]
      }
    }
  }
  return $trials
}

# The setting whose least margin is largest, from a dict of setting to
# margins.
proc best_setting {margins} {
  set best ""
  dict for {setting values} $margins {
    if {$best eq "" || [least $values] > [least [lindex $best 1]]} {
      set best [list $setting $values]
    }
  }
  return $best
}

proc format_margins {values} {
  return [join [lmap value $values {format %.1f $value}] " "]
}
