source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] sram_branches.tcl]

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(LPS_ECO_BASE)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
source $::env(LPS_FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The repair reads sign-off's own extraction, one file a corner. The
# extract target notes the design and a digest of the database that it
# extracted, and the files serve only that database. Nothing is extracted
# here, because extraction drops the router's patches and leaves the nets
# open for the detailed router.
set parasitics $::env(LPS_SIGNOFF_PARASITICS)
set source_file $parasitics/source.txt
if {![file exists $source_file]} {
  error "ECO: no $source_file, so the parasitics in $parasitics cannot be matched to a database"
}
set source [open $source_file]
set noted [dict create {*}[read $source]]
close $source
set digest [lindex [exec sha256sum $::env(LPS_ECO_BASE)] 0]
if {[dict get $noted design] ne [[ord::get_db_block] getName] || [dict get $noted database] ne $digest} {
  error "ECO: the parasitics in $parasitics were extracted from [dict get $noted design] [dict get $noted database], not from [[ord::get_db_block] getName] $digest ($::env(LPS_ECO_BASE))"
}
set corner_files [dict create slow $parasitics/SS.spef fast $parasitics/FF.spef]
dict for {corner file} $corner_files {
  if {![file exists $file]} {
    error "ECO: no parasitics for the $corner corner at $file"
  }
  set spef [open $file]
  set header [read $spef 200]
  close $spef
  if {![regexp {\*DESIGN "([^"]+)"} $header -> design] || $design ne [[ord::get_db_block] getName]} {
    error "ECO: $file is not an extraction of [[ord::get_db_block] getName]"
  }
}
proc read_parasitics {corner_files} {
  dict for {corner file} $corner_files {
    log_cmd read_spef -corner $corner $file
  }
}
read_parasitics $corner_files

# ANNOTATION
# The SPEF reader takes the inner nodes of a net named like an instance
# (net:12) for pins of that instance and drops them with a warning only
# (STA-1652). In the first round of make_signoff_10 this took the wires off
# the 13 SRAM branch nets and clocked bank t1 about 20 ps early. A driver
# with loads that lacks any part of its extraction therefore stops the ECO.
# OpenSTA reports on the first corner only. On ASAP7 sign-off writes the
# same extraction for both corners, so a name that breaks one breaks both.
set annotation $::env(REPORTS_DIR)/6_0_eco_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set missing {}
foreach line [split [read $report] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend missing $name
      break
    }
  }
  $pins finish
}
close $report
if {[llength $missing]} {
  error "ECO: [llength $missing] drivers with loads lack parasitics from $parasitics, among them [lrange $missing 0 2] ($annotation)"
}

puts "ECO: before"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NAMES WITHOUT BRACKETS
# Older scan stitching named its port buffers and chain nets with brackets,
# which the SPEF escapes, so power analysis could not match them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer\[([0-9]+)\]$} [$inst getName] -> kind chain]} {
    $inst rename scan_${kind}_buffer_$chain
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_chain_(in|out)\[([0-9]+)\]$} [$net getName] -> kind chain]} {
    $net rename scan_chain_${kind}_$chain
  }
}

# NAMES ENDING IN AN INDEX
# An instance named like a bus bit (scan_out_buffer[15]) is not found again
# when sign-off reads the parasitics of the netlist that it writes, so the
# index is made part of the name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)\[(\d+)\]$} [$inst getName] -> stem index]} {
    $inst rename ${stem}_$index
  }
}

# NETS NAMED LIKE INSTANCES
# A net with the name of an instance makes the written netlist illegal
# Verilog, which Yosys, Icarus and Verilator refuse. The SRAM branches of
# make_signoff_10 named their nets after their buffers, so such a net takes
# the suffix that the branches now give at the clock tree.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: $renamed nets named like instances renamed"

# REPAIR
# Every cell's master and place is noted first, so that the nets of new,
# resized and moved cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair_design reads no SPEF, so slews and loads are estimated from the
# placement for it. That estimate put the scan enable's slews about 100 ps
# under the extracted ones, so the limits get a margin. Timing repair then
# works on the extracted values again.
remove_fillers
global_route -start_incremental

# CLOCK LEAF SLEW
# Sign-off holds clock pins to 60 ps of slew at TT, a corner that this
# session does not time. On the leaves of make_signoff_6 the SS slew ran 1.15
# to 1.2 times the TT one, and four BUFx8 leaves of 30 flops ended at 58 to
# 64 ps at TT, so a clock buffer of the tree builder's list whose pins see
# more than 60 ps at SS takes the next size of the list, and the largest of
# the list takes the root buffer's size. The second round keeps the tree and
# the SRAM branches as the first left them.
set leaf_limit 60.0
set leaf_sizes [concat $::env(LPS_CLOCK_BUFFERS) $::env(LPS_CLOCK_ROOT_BUFFER)]
set upsized 0
if {$::env(LPS_ECO_BRANCHES)} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $leaf_sizes $master]
    if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set slew [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $leaf_limit} {
      set bigger [lindex $leaf_sizes [expr {$size + 1}]]
      puts [format "ECO: %s from %s to %s, %.1f ps at its clock pins" [$inst getName] $master $bigger $worst]
      replace_cell [$inst getName] $bigger
      incr upsized
    }
  }
}
puts "ECO: $upsized clock leaves upsized"

# SRAM CLOCK BRANCHES
# The branches chosen at the clock tree move in routing. An SRAM whose least
# routed margin is under 10 ps chooses its tap and chain again here: a
# setting's margins are the routed ones of the current setting, moved by the
# difference that the setting makes on placement parasitics. That estimate
# missed the routed result by up to 33 ps for a moved tap, while the margins
# of a kept branch moved by at most 8 ps through the ECO's routing, so a
# branch with enough margin is kept.
set branch_guard 10.0
set routed [dict create]
set weak {}
foreach sram [sram_clock_inputs] {
  set name [dict get $sram name]
  lassign [sram_setting [dict get $sram inst]] tap stages
  dict set sram current [list [$tap getName] $stages]
  dict set routed $name [scene_margins $name $::env(CORNERS)]
  puts "ECO: $name clocked from [$tap getName] through $stages delay buffers, margins [format_margins [dict get $routed $name]] ps routed"
  if {$::env(LPS_ECO_BRANCHES) && [least [dict get $routed $name]] < $branch_guard} {
    lappend weak $sram
  }
}
set lengths {}
for {set stages 0} {$stages <= $::env(LPS_SRAM_DELAY_MAX)} {incr stages} {
  lappend lengths $stages
}
set rebuilt {}
if {[llength $weak]} {
  set trials [sram_branch_trials $weak $lengths $::env(CORNERS)]
}
foreach sram $weak {
  set name [dict get $sram name]
  set current [dict get $sram current]
  set base [dict get $trials $name $current]
  set predicted [dict create]
  dict for {setting margins} [dict get $trials $name] {
    dict set predicted $setting [lmap now [dict get $routed $name] trial $margins was $base {expr {$now + $trial - $was}}]
  }
  lassign [best_setting $predicted] setting margins
  lassign $setting tap stages
  set_sram_branch [dict get $sram inst] [$block findNet $tap] $stages
  lappend rebuilt [dict get $sram inst]
  puts "ECO: $name clocked from $tap through $stages delay buffers (was [join $current { through }]), margins [format_margins $margins] ps expected"
}
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

# With sign-off's extraction read back, repair_design sees the scan enable's
# real slews, which the placement estimate put about 100 ps low. At a 10%
# margin 40 SE pins were still over the limit after routing, at 30% none
# were in make_signoff_5 and 10 were, by up to 7 ps, in make_signoff_6
# (runs/make_signoff.rst).
read_parasitics $corner_files
repair_design -slew_margin 40 -cap_margin 10
repair_timing_helper

# Cells that repair left alone are locked while the new, resized and moved
# ones are legalized, so that the clock tree and the other routed nets stay
# put. A rebuilt SRAM branch keeps its tap buffer's name and master at a new,
# unlegalized place, so a cell is left alone only if its place is unchanged
# too. Locked by name and master, two such taps failed the site check in
# make_signoff_11 (DPL-0033).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO REROUTE
# The nets of new, resized and moved cells get new global routes.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A rebuilt branch leaves its tap net with a new load.
foreach inst $rebuilt {
  set tap [lindex [sram_setting $inst] 0]
  dict set touched [$tap getName] $tap
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    ::odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Every other net keeps its global route and loses its detailed wires too.
# With old wires in place, the router's later iterations tore up untouched
# nets near the changes and stopped on their pins, which had no access
# point (DRT-1231), twice, also with the neighbours' nets torn up
# (runs/make_signoff.rst).
proc wire_digest {wire} {
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [zlib crc32 [join $data ,]]
}

set cleared 0
set routes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || ![llength [$net getGuides]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set routes [$net getName] [wire_digest $wire]
    ::odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets with new global routes, $cleared nets routed again in detail"

# DETAILED ROUTE AND FILL
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
# Every net is routed again, so a round is a new detailed routing. The
# nets whose wires came out different are counted against the old ones.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $routes $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_digest $wire] ne [dict get $routes $name]} {
    incr changed
  }
}
puts "ECO: $changed of [dict size $routes] nets routed again came out with other wires"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
