# SCAN CHAINS
# The chains run through the flops one clock-gate domain at a time. Flops of
# one domain hang on one branch of the clock tree, so a shift path between
# them needs no hold buffers. Chains stitched by position alone crossed
# between domains at nearly every step, and took 8,700 hold buffers
# (runs/scan_domains.rst).

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A buffer beside a port, placed at the pin and left for legalization. It is
# the cell that buffer_ports uses for the other ports.
proc port_buffer {bterm name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$chains == 0 || [llength $flops] < 2 * $chains} {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

# ORDER
# Domains follow each other along a serpentine over the core, and the flops
# of a domain along a finer one. The list is then cut into equal chains.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

set dbu [$block getDbUnitsPerMicron]
set domains [dict create]
foreach entry $flops {
  set clock [[[lindex $entry 2] findITerm CLK] getNet]
  dict lappend domains [expr {$clock eq "NULL" ? "" : [$clock getName]}] $entry
}
set centres {}
dict for {clock members} $domains {
  set x 0
  set y 0
  foreach entry $members {
    set x [expr {$x + [lindex $entry 0]}]
    set y [expr {$y + [lindex $entry 1]}]
  }
  set count [llength $members]
  lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $clock]
}
set core_height [[$block getCoreArea] dy]
set sequence {}
foreach centre [serpentine $centres [expr {$core_height / 8}]] {
  set members [dict get $domains [lindex $centre 2]]
  lappend sequence {*}[lmap entry [serpentine $members [expr {5 * $dbu}]] {lindex $entry 2}]
}

set base [expr {[llength $sequence] / $chains}]
set extra [expr {[llength $sequence] % $chains}]
set first 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend order [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}

# SYNCHRONISERS
# A chain must not end on a synchroniser's first stage. None is expected in
# this block, but a flop named as one is moved off the end of its chain.
set synchronisers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  foreach inst $members {
    if {[string match -nocase *sync* [$inst getName]]} {
      incr synchronisers
    }
  }
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match -nocase *sync* [[lindex $members $i] getName]]} break
  }
  if {$i < 0} {
    error "scan_stitch: chain $chain holds only synchroniser stages"
  }
  if {$i != $last} {
    set keep [lindex $members $i]
    set members [lreplace $members $i $i]
    lappend members $keep
    lset order $chain $members
  }
}

# SCAN ENABLE
# The scan flops and the clock gates' test enables share one port buffer.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set sinks [$enable_net getITerms]
set port_buffer_found 0
if {[llength $sinks] == 1} {
  set sink [[lindex $sinks 0] getInst]
  set port_buffer_found [string match BUF* [[$sink getMaster] getName]]
}
if {$port_buffer_found} {
  set enable_net [[$sink findITerm Y] getNet]
} else {
  set buffered [odb::dbNet_create $block scan_en_buffered]
  foreach sink $sinks {
    $sink connect $buffered
  }
  port_buffer $enable_port scan_en_buffer $enable_net $buffered
  set enable_net $buffered
}

# STITCHING
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain scan_in scan_out length inversions; then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]

  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  if {[llength [$input_net getITerms]]} {
    error "scan_stitch: scan_in\[$chain\] already drives logic"
  }
  # New names carry no brackets. A bracket in an instance name is escaped in
  # the SPEF, and the power analysis then could not match the two.
  set previous [odb::dbNet_create $block "scan_chain_in_$chain"]
  port_buffer $input_port "scan_in_buffer_$chain" $input_net $previous

  foreach inst $members {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_QN"]
  }

  # The RTL ties scan_out low. Its tie, and a port buffer behind it, go.
  set tied [$output_port getNet]
  $output_port disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set upstream [expr {[$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
  $output_port connect $output_net
  port_buffer $output_port "scan_out_buffer_$chain" $previous $output_net

  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] [expr {[llength $members] % 2}]"
  foreach inst $members {
    puts $listing [$inst getName]
  }
}
close $listing
puts "scan_stitch: [llength $flops] flops of [dict size $domains] clock domains in $chains chains of $base to [expr {$base + ($extra ? 1 : 0)}], $synchronisers synchroniser stages"
