source [file dirname [info script]]/load_design.tcl

# The report of a command as a string. An error is raised again once the
# output is restored.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set report [sta::redirect_string_end]
  if {$failed} {
    error $error
  }
  return $report
}

# NETLIST AND PARASITICS
set corner [required_env LPS_CORNER]
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog [required_env LPS_NETLIST]
link_design [required_env LPS_TOP]
puts "read_views: netlist: [llength [get_cells *]] instances"
read_spef [required_env LPS_SPEF]

# A driver without parasitics matters only when its net has a load. The
# clock tree's dummy loads and unused input ports have none.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "read_views: no pin $name"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set net_name [get_full_name $net]
  if {![regexp {Number of loads: (\d+)} [capture {report_net $net_name}] -> loads]} {
    error "read_views: no load count for $net_name"
  }
  return $loads
}

set section ""
set missing ""
set partial ""
set loaded 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> missing]} {
    set section missing
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name] && [load_count $name]} {
    incr loaded
    puts "read_views: parasitics: no parasitics on $name, which has loads"
  }
}
if {$missing eq "" || $partial eq ""} {
  error "read_views: no annotation report"
}
puts "read_views: parasitics: $missing drivers without parasitics, $loaded of them with loads, $partial partly annotated"

# CONSTRAINTS
# Every warning while the SDC is read counts, not only those of names that
# match nothing.
set sdc [required_env LPS_SDC]
if {[catch {capture {read_sdc $sdc}} messages]} {
  puts "read_views: sdc: error: $messages"
  exit 1
}
set warnings 0
foreach line [split $messages "\n"] {
  if {[string match Warning* $line] || [string match Error* $line]} {
    puts "read_views: sdc: $line"
    incr warnings
  }
}
puts "read_views: sdc: $warnings warnings"

# CHECKS
set unconstrained 0
set setup_warnings 0
foreach line [split [capture {check_setup -verbose}] "\n"] {
  if {[string match Warning* $line]} {
    puts "read_views: check_setup: $line"
    incr setup_warnings
  }
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> unconstrained
}
puts "read_views: check_setup: $unconstrained unconstrained endpoints, $setup_warnings warnings"
