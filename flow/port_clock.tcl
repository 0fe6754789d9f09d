# Port registers on the routed clock tree

# Sign-off holds every port register within 5% of the period of its clock's
# mean arrival. The placement estimate puts them all near the mean, but in the
# west arm, where the capture's registers sit under the stream pins, the routed
# tree comes out up to 50 ps late: its upper nets span a hundred um and more,
# and their drivers' slow edges pass down the branch. Every leaf near those
# registers is as late, and one level up is 50 ps early, so the buffers of the
# three levels above late port registers that drive long nets are sized up, a
# step a round, and the nets that change are routed again. The levels further
# up feed most of the block, and sizing them would move every register alike.
set port_limit 20.0
set long_net 40.0
set rounds 4
set levels 3
set buffer_sizes {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc register_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $late]
  }
  return {}
}

# arrivals on extracted wires
puts "port clocks: extraction"
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}

# Return the mean register arrival of each clock.
proc clock_means {pins} {
  set totals [dict create]
  set counts [dict create]
  foreach pin $pins {
    set result [register_arrival $pin]
    if {$result eq ""} continue
    lassign $result clock time
    dict incr counts $clock
    dict set totals $clock [expr {[dict_value $totals $clock 0.0] + $time}]
  }
  set means [dict create]
  dict for {clock count} $counts {
    dict set means $clock [expr {[dict get $totals $clock] / $count}]
  }
  return $means
}

# port registers
set test_ports {scan_in* scan_enable test_mode rst_n axil_rst_n}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set test 0
  foreach pattern $test_ports {
    if {[string match $pattern [get_name $port]]} {
      set test 1
    }
  }
  if {!$test} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} {
    lappend port_registers [get_full_name $inst]
  }
}
set port_registers [lsort -unique $port_registers]

# rounds of sizing
# The incremental session starts ahead of the first edit, so that the router
# sees every net whose pins change.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set sized [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set means [clock_means $clock_pins]
  set late {}
  set worst 0.0
  foreach name $port_registers {
    set result [register_arrival [get_pins $name/CLK]]
    if {$result eq ""} continue
    lassign $result clock time
    set offset [expr {$time - [dict get $means $clock]}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > $port_limit} {
      lappend late $name
    }
  }
  puts [format "port clocks: round %d, mean %.1f ps, %d of %d port registers over %.0f ps, worst %.1f ps" $round \
    [dict get $means clk] [llength $late] [llength $port_registers] $port_limit $worst]
  if {![llength $late]} break

  # buffers above the late registers
  set serves [dict create]
  foreach name $late {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {$input eq "NULL" || [$buffer isDoNotTouch]} break
      set box [$net getTermBBox]
      if {([$box getDX] + [$box getDY]) / double([$block getDefUnits]) > $long_net} {
        dict incr serves [$buffer getName]
      }
      set net [$input getNet]
      if {$net eq "NULL"} break
    }
  }
  set changed 0
  dict for {name count} $serves {
    set buffer [$block findInst $name]
    set master [[$buffer getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size suffix]} continue
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index + 1 >= [llength $buffer_sizes]} continue
    set bigger [lindex $buffer_sizes [expr {$index + 1}]]_$suffix
    replace_cell $name $bigger
    dict set sized $name $bigger
    incr changed
    puts "port clocks: $name from $master to $bigger, above $count late port registers"
  }
  if {!$changed} break
}

# legal places and routes of the changed nets
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sized $name] || ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation])} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "port clocks: [dict size $sized] buffers sized up, [llength $touched] nets routed again"
global_route -end_incremental
if {[dict size $sized]} {
  detailed_route -output_drc $reports/port_clock_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
