source [file dirname [info script]]/load_design.tcl
read_design [required_env LPS_DESIGN]

# CLOCK SOURCE OF A NET
# Walks up through buffers and inverters. The answer is "gated" at an ICG
# output, "free" at a port, and "other" at any other driver.
proc clock_source {net} {
  global source_of
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]]} {
      set result free
    } else {
      set result other
    }
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set result gated
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set input [$inst findITerm A]
      set upstream [$input getNet]
      if {$upstream eq "NULL"} {
        set result other
      } else {
        set result [clock_source $upstream]
      }
    } else {
      set result other
    }
  }
  set source_of($name) $result
  return $result
}

# FLOPS
set count(gated) 0
set count(free) 0
set count(other) 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "flop [$inst getName] has no clock net"
  }
  set kind [clock_source $net]
  incr count($kind)
  if {$kind eq "other"} {
    puts "gated_flops: [$inst getName] is clocked from neither a gate nor the clock port"
  }
}
set total [expr {$count(gated) + $count(free) + $count(other)}]
if {$total == 0} {
  error "no flops in the design"
}

# LIMIT
set limit 90.0
set share [expr {100.0 * $count(gated) / $total}]
puts [format "gated_flops: %d flops, %d behind clock gates (%.1f%%, at least %.0f%%), %d free, %d other" \
  $total $count(gated) $share $limit $count(free) $count(other)]
if {$share < $limit} {
  puts "gated_flops: FAIL"
  exit 1
}
puts "gated_flops: PASS"
