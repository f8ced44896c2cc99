# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_pattern(slow) SS
set liberty_pattern(fast) FF
set liberty_pattern(typical) TT

proc liberty_files {corner} {
  global platform liberty_pattern
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$liberty_pattern($corner)_nldm_*.lib*]
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# DESIGN
# An .odb is read as it is. A DEF or a Verilog netlist (the small cases under
# tests/) is read with the platform's LEF.
proc read_design {path} {
  if {![file exists $path]} {
    error "no design at $path"
  }
  switch [file extension $path] {
    .odb {
      read_db $path
    }
    .def {
      read_physical_libraries
      read_def $path
    }
    default {
      read_physical_libraries
      read_verilog $path
      link_design [expr {[info exists ::env(LPS_TOP)] ? $::env(LPS_TOP) : "lps"}]
    }
  }
}

# One corner's libraries, the design and a parasitics file, for a session
# that times one corner.
proc read_corner_design {corner design spef} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_design $design
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
}

# A second design in a database of its own, for the physical data only.
proc open_block {path} {
  global platform
  if {![file exists $path]} {
    error "no design at $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".odb"} {
    odb::read_db $db $path
  } else {
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $platform/lef/fakeram_256x128.lef
    odb::read_def [$db getTech] $path
  }
  return [[$db getChip] getBlock]
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# PHYSICAL-ONLY CELLS
proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# PARASITICS
# A layout before detailed routing has no extraction. Its database is read
# with the flow's layer values and its wires are estimated from the global
# route or the placement (LPS_ESTIMATE), which runs below the routed figures.
set scripts_dir [file dirname [info script]]

proc read_layout_parasitics {} {
  global platform scripts_dir
  if {[info exists ::env(LPS_ESTIMATE)] && $::env(LPS_ESTIMATE) ne ""} {
    set ::env(PLATFORM_DIR) $platform
    uplevel #0 [list source $scripts_dir/../flow/parasitics.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -$::env(LPS_ESTIMATE)
  } else {
    set spef [required_env LPS_SPEF]
    if {![file exists $spef]} {
      error "no parasitics at $spef"
    }
    read_spef $spef
  }
}
