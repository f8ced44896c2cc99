source [file join [file dirname [info script]] sram_branches.tcl]

# DELAY BUFFERS
# The tree builder pads the shallow branches of the ungated tree with delay
# buffers of the root buffer's size, which switch in every cycle whether the
# block works or not. Most drive one to three clock-gate pins or the next
# delay buffer, and BUFx4f there draws less and loads its driver less. Those
# that drive other clock buffers carry the trunk and keep their size: swapped
# as well, they made the latest arrival at global route 433 ps in place of
# 401 (runs/cts_power.rst).
proc clock_loads {inst} {
  set loads {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}

# A delay buffer is on the trunk if it drives a clock buffer of the tree or a
# delay buffer on the trunk.
set trunk [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $delay_buffers {
    if {[dict exists $trunk [$inst getName]]} {
      continue
    }
    foreach load [clock_loads $inst] {
      set name [$load getName]
      if {[is_clock_buffer $load] && (![string match delaybuf_* $name] || [dict exists $trunk $name])} {
        dict set trunk [$inst getName] 1
        set changed 1
        break
      }
    }
  }
}

set delay_buffer_master [[ord::get_db] findMaster $::env(LPS_CLOCK_DELAY_BUFFER)]
set swapped 0
foreach inst $delay_buffers {
  if {![dict exists $trunk [$inst getName]]} {
    replace_cell [$inst getName] [$delay_buffer_master getName]
    incr swapped
  }
}
puts "lps: $swapped delay buffers of the tree swapped for [$delay_buffer_master getName], [dict size $trunk] on the trunk kept"

# GATED SUBTREES
# The builder takes its root buffer (BUFx24) for every level above the leaf
# clusters, below the clock gates as well. Those subtrees switch whenever
# their gate is open, and in release 1.1 their 1,351 BUFx24 drew 5.06 mW of
# the 17.03 mW at full load. BUFx12f in their place read 2.02 mW less on the
# routed layout of a61bafa, with the latest gated flop 9 ps earlier and
# 43.5 ps of slew at the register clock pins at TT (runs/full_load_clock.rst).
# They are swapped before the SRAM branches are chosen and before timing
# repair, which then see the new arrivals.
set root_buffer $::env(LPS_CLOCK_ROOT_BUFFER)
set gated_buffer $::env(LPS_GATED_CLOCK_BUFFER)
set pending {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
}
set downsized 0
while {[llength $pending]} {
  set pending [lassign $pending inst]
  foreach load [clock_loads $inst] {
    if {![is_clock_buffer $load]} {
      continue
    }
    if {[[$load getMaster] getName] eq $root_buffer} {
      replace_cell [$load getName] $gated_buffer
      incr downsized
    }
    lappend pending $load
  }
}
puts "lps: $downsized buffers below the clock gates swapped from $root_buffer for $gated_buffer"

# PROPAGATED CLOCK
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Each SRAM's gate and a buffer are placed beside its clock pin, because a
# clock gate cannot drive the pin within the SRAM's slew range. Gate and
# buffer put 50 to 60 ps into the branch, so the taps sit near the tree's
# trunk, and the tree's levels lie too far apart to place each SRAM inside
# its band. The branch therefore starts at a tap buffer beside the tap net's
# driver and runs through a chain of delay buffers in front of the gate
# (sram_branches.tcl). The tap and the chain's length are those that leave
# the largest least margin of the three that bound the advance, at both
# corners on placement parasitics. The ECO chooses again on the routed
# layout.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(LPS_SRAM_CLOCK_BUFFER)]
foreach entry $::lps_sram_clocks {
  lassign $entry name gated_name gate_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  regsub -all {[./]} $name _ stem
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gate [$block findInst $gate_name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $gated_name]
  set output [odb::dbNet_create $block ${stem}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
}

set lengths {}
for {set stages 0} {$stages <= $::env(LPS_SRAM_DELAY_MAX)} {incr stages} {
  lappend lengths $stages
}
set srams [sram_clock_inputs]
set trials [sram_branch_trials $srams $lengths $::env(CORNERS)]
foreach sram $srams {
  lassign [best_setting [dict get $trials [dict get $sram name]]] setting margins
  lassign $setting tap stages
  set_sram_branch [dict get $sram inst] [$block findNet $tap] $stages
  puts "lps: [dict get $sram name] clocked from $tap through $stages delay buffers, margins [format_margins $margins] ps"
}
detailed_placement

# TIMING AFTER THE TREE
# The port budgets refer to the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LPS_FUNC_SDC)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_register_clock cts

# UPPER TREE LEVELS
# Nets that drive only buffers and clock gates get double spacing on M4 to
# M7. They keep the minimum width, because M2 to M6 allow rectangles only
# (a wide wire leaves notches at its vias that the router cannot clear) and
# M7 takes only the widths of its width table, where double width broke
# M7.W.3 (runs/eco.rst). The rule is assigned after repair, which stops with
# ODB-0445 on a tree that already carries it.
create_ndr -name clock_2s -spacing {M4:M7 *2}
set count 0
foreach net [upper_clock_nets] {
  assign_ndr -ndr clock_2s -net [$net getName]
  incr count
}
puts "lps: $count upper clock nets on clock_2s"
