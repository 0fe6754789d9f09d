# Respin queries and edits

# Return what must not change of a cell.
proc cell_record {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# Return the instances whose names match the pattern, and fail unless there
# are exactly as many as expected.
proc find_insts {pattern expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $expected} {
    error "eco: [llength $found] instances match $pattern, $expected expected"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc signal_loads {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

# Move a pin onto a net, or off its net with NULL, and note both nets as
# touched. Spare gates are dont_touch, which also bars their pins from a new
# net, so the flag is lifted for the edit and set again.
proc move_pin {inst pin net} {
  global touched_nets
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend touched_nets $old
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
    lappend touched_nets $net
  }
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the design"
  }
  odb::dbNet_create $block $name
}

# Return the clock port that a clock net comes from through buffers,
# inverters and clock gates, and whether a clock gate lies on the way.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return {none 0}
}

# Return the nearest group that still has every role asked for.
proc nearest_group {point roles} {
  global spare groups used
  set best {}
  set best_distance 1e30
  foreach group $groups {
    set free 1
    foreach role $roles {
      if {![info exists spare($group,$role)] || "$group,$role" in $used} {
        set free 0
      }
    }
    if {!$free} continue
    set gap [distance $point [centre $spare($group,tie)]]
    if {$gap < $best_distance} {
      set best $group
      set best_distance $gap
    }
  }
  if {$best eq {}} {
    error "eco: no spare group has $roles free"
  }
  foreach role $roles {
    lappend used $best,$role
  }
  return $best
}

# Return the free spare inverter nearest to a point and mark it used.
proc nearest_inverter {point} {
  global spare groups used
  set best NULL
  set best_distance 1e30
  foreach group $groups {
    foreach role {inv mux_inv} {
      if {![info exists spare($group,$role)] || "$group,$role" in $used} continue
      set gap [distance $point [centre $spare($group,$role)]]
      if {$gap < $best_distance} {
        set best $spare($group,$role)
        set best_key $group,$role
        set best_distance $gap
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare inverter left"
  }
  if {[[$best findITerm Y] getNet] ne "NULL"} {
    error "eco: [$best getName] already drives a net"
  }
  lappend used $best_key
  return $best
}

# Return the nets that carry a flop's own value. Repair can put buffers and
# inverter pairs after its QN, so the walk goes through both and keeps every
# net an odd number of inversions away.
proc true_outputs {pattern} {
  set flop [find_insts $pattern 1]
  set nets {}
  set queue [list [list [[$flop findITerm QN] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach term [signal_loads $net] {
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set parity $inverted
      } elseif {[string match INV* $master]} {
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      set next [[[$term getInst] findITerm Y] getNet]
      if {$next eq "NULL" || $next in $nets} continue
      if {!$parity} {
        lappend nets $next
      }
      lappend queue [list $next $parity]
    }
  }
  return $nets
}

# Fail where a cell of the base is missing, added, moved, turned, resized or
# has another placement status.
proc check_cells {step} {
  global base_cells base_count
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    set name [$inst getName]
    if {![info exists base_cells($name)]} {
      lappend faults "$name added"
    } elseif {[cell_record $inst] ne $base_cells($name)} {
      lappend faults "$name changed from {$base_cells($name)} to {[cell_record $inst]}"
    }
  }
  if {$count != $base_count} {
    lappend faults "$count cells against $base_count in the base"
  }
  if {[llength $faults]} {
    error "eco: cells changed $step: [join [lrange $faults 0 19] {; }]"
  }
  puts "eco: $count cells as in the base $step"
}

# Return the load pins that the named instances' output pin drives in the
# synthesized netlist, as {instance pin} pairs with the database's names.
proc synthesis_loads {netlist drivers pin} {
  set nets {}
  set result {}
  foreach pass {drivers loads} {
    set handle [open $netlist]
    set inst ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set inst $name
        continue
      }
      if {![regexp {^\s*\.(\w+)\((.*)\),?$} $line -> term net]} continue
      set net [string trim $net]
      if {$pass eq "drivers"} {
        if {$term eq $pin && $inst in $drivers} {
          dict set nets $net $inst
          dict set result $inst {}
        }
      } elseif {[dict exists $nets $net] && !($term eq $pin && $inst eq [dict get $nets $net])} {
        dict lappend result [dict get $nets $net] [list [string map {[ \\[ ] \\]} $inst] $term]
      }
    }
    close $handle
  }
  foreach driver $drivers {
    if {![dict exists $result $driver]} {
      error "eco: $driver is not in $netlist"
    }
  }
  return $result
}

# Return a chain list as a dict of chain number to {clock flops}.
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line -> chain clock length]} {
      dict set chains $chain [list $clock {}]
      dict set lengths $chain $length
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists chain]} {
      dict update chains $chain entry {
        lset entry 1 [concat [lindex $entry 1] [list $name]]
      }
    } elseif {[string trim $line] ne ""} {
      error "eco: $path: line not understood: $line"
    }
  }
  close $handle
  dict for {chain entry} $chains {
    if {[llength [lindex $entry 1]] != [dict get $lengths $chain]} {
      error "eco: $path: chain $chain lists [llength [lindex $entry 1]] flops, length [dict get $lengths $chain]"
    }
  }
  return $chains
}

proc write_chains {path chains} {
  set handle [open $path w]
  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    puts $handle "chain $chain clock $clock length [llength $flops]"
    foreach name $flops {
      puts $handle "  $name"
    }
  }
  close $handle
}

# Return the scan flop or input port that drives a net through buffers and
# inverters, and the number of inversions on the way.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list [$inst getName] $inversions]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} break
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# Fail unless every chain runs from its scan input through its flops in the
# listed order to its scan output, each link through buffers or pairs of
# inverters, and every flop is clocked by the chain's clock.
proc check_chains {chains} {
  set block [ord::get_db_block]
  set links 0
  dict for {chain entry} $chains {
    lassign $entry clock flops
    set source "scan_in\[$chain\]"
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: chain $chain lists $name, which is not in the design"
      }
      lassign [scan_source [[$inst findITerm SI] getNet]] found inversions
      if {$found ne $source || $inversions % 2} {
        error "eco: chain $chain: the SI of $name comes from $found through $inversions inverters, not from $source"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        error "eco: chain $chain: $name has no clock"
      }
      if {![info exists clock_of($clock_net)]} {
        set clock_of($clock_net) [lindex [clock_source $clock_net] 0]
      }
      if {$clock_of($clock_net) ne $clock} {
        error "eco: chain $chain of $clock: $name is clocked by $clock_of($clock_net)"
      }
      set source $name
      incr links
    }
    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] found inversions
    if {$found ne $source || $inversions % 2} {
      error "eco: chain $chain: scan_out\[$chain\] comes from $found through $inversions inverters, not from $source"
    }
  }
  puts "eco: [dict size $chains] chains with $links flops match the connections"
}
