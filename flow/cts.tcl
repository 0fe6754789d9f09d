# Clock tree

source $::env(FLOW_DIR)/setup.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops, which costs thousands of hold buffers. Their clock pins
# are taken off before the build and hung on the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      lappend memory_clocks $term [[$term getNet] getName]
      $term disconnect
    }
  }
}

# flops by the clock net they had before the tree
# A memory may only join a leaf that carries its own clock, and never one
# behind a clock gate, or its writes would stop while that gate is shut.
set flops_by_clock [dict create]
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  if {[string match spare* [$flop getName]]} continue
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend flops_by_clock [$net getName] $flop
}

# core clock trunk
# The core clock climbs from its pin on the south edge to the centroid of the L
# through a chain of large buffers, and the tree is built below the last one.
# The chain keeps the root of the tree at the centre of its registers, so that
# no branch starts from a corner of the die.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set trunk_x [expr {5.0 * $die_width / 12}]
set centroid_y [expr {5.0 * $die_height / 12}]
set trunk_steps 3
set trunk_net clk
set trunk_cells {}
for {set step 1} {$step <= $trunk_steps} {incr step} {
  set y [expr {$centroid_y * $step / $trunk_steps}]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $trunk_net -location [list $trunk_x $y] \
    -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_cells [$buffer getName]
  set trunk_net [[$buffer findITerm Y] getNet]
  set trunk_net [$trunk_net getName]
}
set_dont_touch $trunk_cells
puts "clock trunk: [llength $trunk_cells] buffers from x [format %.1f $trunk_x] um up to y [format %.1f $centroid_y] um"

# tree
# The tree is built from low-threshold buffers, which take a fifth off the
# insertion delay of a deep tree at the slow corner.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# memories onto the register tree of their clock
# Each memory gets a buffer of its own beside its clock pin, fed from two
# levels above the register leaf nearest to it. Hung straight on that leaf, a
# memory far from any flop took 86 ps of wire and needed long hold chains; fed
# this way it is clocked about one buffer ahead of its flops, which its 50 ps
# input hold asks for, and its outputs have the time to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc upper_clock_net {leaf levels} {
  set net $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memory_count 0
foreach {term root_net} $memory_clocks {
  set inst [$term getInst]
  if {![dict exists $flops_by_clock $root_net]} {
    error "memory [$inst getName] is clocked by $root_net, which clocks no flop"
  }
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach flop [dict get $flops_by_clock $root_net] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best [[$flop findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  set feed [upper_clock_net $best 2]

  # place the buffer just outside the pin edge
  incr memory_count
  set buffer [odb::dbInst_create $block $memory_buffer memory_clock_$memory_count]
  set net [odb::dbNet_create $block memory_clock_net_$memory_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $term connect $net
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set bx [expr {[$box xMax] + $dbu}]
  } else {
    set bx [expr {[$box xMin] - 2 * $dbu}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts "memory clock: [$inst getName] from [$feed getName], two levels above [$best getName]"
}
global_connect
detailed_placement

# bus clock balance
# The bus tree has a hundred registers and comes out far earlier than the core
# tree, but both are timed together across the register file's handshake, and
# every register of the bus would need hold buffers. A chain of buffers at the
# bus clock's pin delays its tree to the core tree's mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]
set bus_pin [[$block findBTerm axil_clk] getBBox]
set bus_x [expr {double([$bus_pin xCenter]) / $dbu}]
set bus_y 3.0
set bus_net axil_clk
set bus_steps 0
set bus_cells {}
while {$bus_steps < 40} {
  set bus_mean [mean_clock_arrival axil_clk slow]
  if {$core_mean - $bus_mean < 15.0} break
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $bus_net -location [list $bus_x $bus_y] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay]
  lappend bus_cells [$buffer getName]
  set bus_net [[[$buffer findITerm Y] getNet] getName]
  set bus_y [expr {$bus_y + 1.5}]
  incr bus_steps
  estimate_parasitics -placement
}
if {[llength $bus_cells]} {
  set_dont_touch $bus_cells
}
puts [format "bus clock balance: %d buffers, mean arrival %.1f ps against the core's %.1f ps" \
  $bus_steps [mean_clock_arrival axil_clk slow] $core_mean]

# port registers near the mean arrival
# Port budgets count from the mean arrival, and sign-off holds every register
# on a port path within 5% of the period of it. A port register that the tree
# clocks further off is moved to the leaf of the nearest register of the same
# clock net before the tree (so never across a clock gate) whose arrival lies
# close to the mean.
proc clock_arrival_at {name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name/CLK]]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  error "no clock arrival at $name/CLK"
}

set test_ports {scan_in* scan_enable test_mode rst_n axil_rst_n}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set test 0
  foreach pattern $test_ports {
    if {[string match $pattern [get_name $port]]} { set test 1 }
  }
  if {!$test} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} { lappend data_outputs $port }
}
set port_flops {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} { lappend port_flops [get_full_name $inst] }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} { lappend port_flops [get_full_name $inst] }
}
set port_flops [lsort -unique $port_flops]

set group_of [dict create]
dict for {net flops} $flops_by_clock {
  foreach flop $flops { dict set group_of [$flop getName] $net }
}
set means [dict create clk [mean_clock_arrival clk slow] axil_clk [mean_clock_arrival axil_clk slow]]
set moved 0
foreach name $port_flops {
  if {![dict exists $group_of $name]} continue
  lassign [clock_arrival_at $name] clock arrival
  if {![dict exists $means $clock]} continue
  set mean [dict get $means $clock]
  if {abs($arrival - $mean) <= 20.0} continue

  # nearest leaf of the same net near the mean
  set flop [$block findInst $name]
  set clock_net [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set ranked {}
  foreach other [dict get $flops_by_clock [dict get $group_of $name]] {
    if {[[$other findITerm CLK] getNet] eq $clock_net} continue
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] [$other getName]]
  }
  set best ""
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 199] {
    lassign $entry distance other
    if {abs([lindex [clock_arrival_at $other] 1] - $mean) <= 8.0} {
      set best [[[$block findInst $other] findITerm CLK] getNet]
      break
    }
  }
  if {$best eq ""} {
    puts [format "port register %s at %.1f ps, mean %.1f ps: no leaf near the mean" $name $arrival $mean]
    continue
  }
  set term [$flop findITerm CLK]
  $term disconnect
  $term connect $best
  incr moved
  estimate_parasitics -placement
  puts [format "port register %s: %.1f ps against the mean %.1f ps, moved to %s (%.1f um away)" $name $arrival \
    $mean [$best getName] [expr {double($distance) / $dbu}]]
}
puts "port registers: [llength $port_flops], $moved moved to another leaf"

# timing after the tree
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -max_passes 3
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.txt
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns -min >> $reports/timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/timing_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/hold_paths.txt
