# Metal-only respin

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS)
set out_dir $::env(OUT_DIR)
file mkdir $reports
set block [ord::get_db_block]

# clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_query.tcl

# record the base cells
array set base_cells {}
foreach inst [$block getInsts] {
  set base_cells([$inst getName]) [cell_record $inst]
}
set base_count [array size base_cells]
puts "eco: $base_count cells in the base"

# spare groups
# Each group is named spare_gNNN and its cells by role, with their inputs on
# the group's tie-low net.
array set spare {}
set groups {}
set used {}
set touched_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group role]} continue
  set spare($group,$role) $inst
  if {$group ni $groups} {
    lappend groups $group
  }
}
puts "eco: [llength $groups] spare groups"

# sticky saturation bit: base hooks
# The status tie drives one AND term of the read mux for bit 8, whose other
# input is the STATUS decode. The kept register holds the OR of the lane flags
# and gives its complement on QN.
set kept [find_insts u_csr.cancel_saturation_seen* 1]
set status_tie [find_insts u_csr.u_status_tie.u_cell 1]
set status_net [[$status_tie findITerm L] getNet]
set status_loads [signal_loads $status_net]
if {[llength $status_loads] != 1} {
  error "eco: the status tie drives [llength $status_loads] pins, one expected"
}
set read_term [lindex $status_loads 0]
set read_gate [$read_term getInst]
set read_pin [[$read_term getMTerm] getName]
if {![string match AO* [[$read_gate getMaster] getName]] || ![regexp {^([A-Z])[0-9]$} $read_pin -> term_letter]} {
  error "eco: the status tie drives [$read_gate getName]/$read_pin, not an AND-OR input"
}
set decode_nets {}
foreach term [$read_gate getITerms] {
  set pin [[$term getMTerm] getName]
  if {$pin ne $read_pin && [string match $term_letter? $pin]} {
    lappend decode_nets [$term getNet]
  }
}
if {[llength $decode_nets] != 1} {
  error "eco: the read term of STATUS bit 8 has [llength $decode_nets] other inputs, one expected"
}
set status_decode [lindex $decode_nets 0]
set seen_n [[$kept findITerm QN] getNet]

# core reset: the input of the kept register's gate that comes through
# buffers and inverters from the reset block (the routed repair splits long
# nets with inverter pairs, and a unit may share an inverted copy)
set reset_net NULL
foreach term [[[driver_of [[$kept findITerm D] getNet]] getInst] getITerms] {
  if {[$term isOutputSignal] || [$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  set root [driver_of $net]
  while {$root ne "NULL" && [regexp {^(BUF|INV)} [[[$root getInst] getMaster] getName]]} {
    set root [driver_of [[[$root getInst] findITerm A] getNet]]
  }
  if {$root ne "NULL" && [string match u_crg.* [[$root getInst] getName]]} {
    set reset_net $net
  }
}
if {$reset_net eq "NULL"} {
  error "eco: no core reset found at [$kept getName]"
}

# register write in the execute state
# It is the AND3 of access_write and hit_register, each taken through an
# inverter from its flop's QN.
set write_nets [true_outputs u_csr.access_write*]
set hit_nets [true_outputs u_csr.hit_register*]
set write_gates {}
foreach net $write_nets {
  foreach term [signal_loads $net] {
    set gate [$term getInst]
    if {![string match AND3* [[$gate getMaster] getName]]} continue
    foreach other [$gate getITerms] {
      if {[$other getNet] in $hit_nets && $gate ni $write_gates} {
        lappend write_gates $gate
      }
    }
  }
}
if {[llength $write_gates] != 1} {
  error "eco: [llength $write_gates] register write gates found, one expected"
}
set register_write [[[lindex $write_gates 0] findITerm Y] getNet]
puts "eco: STATUS decode [$status_decode getName], register write [$register_write getName],\
  core reset [$reset_net getName], kept register QN [$seen_n getName]"

# sticky group
# The group nearest to the read mux and the decode gates takes the bit. The
# kept register can lie far from it.
set ends [list $read_gate [[driver_of $status_decode] getInst] [[driver_of $register_write] getInst]]
set sticky_group [nearest_group [mean_point [lmap inst $ends {centre $inst}]] {flop0 aoi21 ao22 inv mux_inv}]
set flop $spare($sticky_group,flop0)
set flop_point [centre $flop]
foreach inst [concat $ends $kept] {
  puts [format "eco: sticky bit in %s, %.1f um from %s" $sticky_group \
    [expr {[distance [centre $inst] $flop_point] / double([$block getDefUnits])}] [$inst getName]]
}

# core reset tap
# The nearest net of the core reset's buffer tree feeds the bit.
set root $reset_net
while {[string match BUF* [[[[driver_of $root] getInst] getMaster] getName]]} {
  set root [[[[driver_of $root] getInst] findITerm A] getNet]
}
set reset_tree [list $root]
set reset_distance 1e30
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
  set net [lindex $reset_tree $index]
  set gap [distance $flop_point [centre [[driver_of $net] getInst]]]
  if {$gap < $reset_distance} {
    set reset_net $net
    set reset_distance $gap
  }
  foreach term [signal_loads $net] {
    set load [$term getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend reset_tree [[$load findITerm Y] getNet]
    }
  }
}
puts [format "eco: core reset from %s of %d, driver %.1f um away" [$reset_net getName] [llength $reset_tree] \
  [expr {$reset_distance / double([$block getDefUnits])}]]

# sticky bit gates
# The flop has only QN, so it holds the bit in its own polarity and QN gives
# its complement:
#   hold  = AOI21(write, decode, QN)       the bit while no write of STATUS
#   seen  = INV(kept QN)                   the OR of the lane flags
#   D     = AO22(reset, seen, reset, hold)
#   bit 8 = INV(QN)
# The incremental session starts ahead of the first edit, so that the router
# sees every net whose pins change.
global_route -start_incremental

set sticky_n [new_net eco_cancel_saturation_sticky_n]
set hold [new_net eco_cancel_saturation_hold]
set seen [new_net eco_cancel_saturation_seen]
set next [new_net eco_cancel_saturation_next]

move_pin $spare($sticky_group,aoi21) A1 $register_write
move_pin $spare($sticky_group,aoi21) A2 $status_decode
move_pin $spare($sticky_group,aoi21) B $sticky_n
move_pin $spare($sticky_group,aoi21) Y $hold

# repeaters on the kept register's wire
# The kept register's QN is a weak driver, and over 160 um its slew reached
# 0.53 ns at the slow corner against the 0.32 ns limit. Spare inverters near
# the line between the two, in pairs to keep the polarity, cut the wire into
# segments of at most 60 um.
set segment_limit [expr {60.0 * [$block getDefUnits]}]
set seen_start [centre $kept]
set seen_end [centre $spare($sticky_group,mux_inv)]
set seen_length [distance $seen_start $seen_end]
set repeaters [expr {2 * int(ceil(($seen_length / $segment_limit - 1.0) / 2.0))}]
set seen_far $seen_n
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set point [list [expr {[lindex $seen_start 0] + $fraction * ([lindex $seen_end 0] - [lindex $seen_start 0])}] \
    [expr {[lindex $seen_start 1] + $fraction * ([lindex $seen_end 1] - [lindex $seen_start 1])}]]
  set repeater [nearest_inverter $point]
  set repeater_net [new_net eco_cancel_saturation_seen_$index]
  move_pin $repeater A $seen_far
  move_pin $repeater Y $repeater_net
  set seen_far $repeater_net
  puts [format "eco: repeater %d of %d is %s, %.1f um off the line" $index $repeaters [$repeater getName] \
    [expr {[distance $point [centre $repeater]] / double([$block getDefUnits])}]]
}
puts [format "eco: kept register %.1f um from the sticky group, %d repeaters" \
  [expr {$seen_length / double([$block getDefUnits])}] $repeaters]

move_pin $spare($sticky_group,mux_inv) A $seen_far
move_pin $spare($sticky_group,mux_inv) Y $seen

move_pin $spare($sticky_group,ao22) A1 $reset_net
move_pin $spare($sticky_group,ao22) A2 $seen
move_pin $spare($sticky_group,ao22) B1 $reset_net
move_pin $spare($sticky_group,ao22) B2 $hold
move_pin $spare($sticky_group,ao22) Y $next

move_pin $flop D $next
move_pin $flop QN $sticky_n

# The status tie keeps its place and loses its load.
move_pin $status_tie L NULL
move_pin $spare($sticky_group,inv) A $sticky_n
move_pin $spare($sticky_group,inv) Y $status_net

# clock of the spare flop
# It joins the nearest leaf of the ungated core clock.
set leaf NULL
set leaf_distance 1e30
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set gap [distance $flop_point [centre [$driver getInst]]]
  if {$gap >= $leaf_distance} continue
  if {[clock_source $net] ne {clk 0}} continue
  set leaf $net
  set leaf_distance $gap
}
if {$leaf eq "NULL"} {
  error "eco: no ungated clk leaf found"
}
move_pin $flop CLK $leaf
puts [format "eco: clock from %s, buffer %.1f um away" [$leaf getName] \
  [expr {$leaf_distance / double([$block getDefUnits])}]]

# scan insertion
# The spare flop follows the nearest core clock scan flop in its chain: it takes
# that flop's QN on SI and its scan enable, and drives the scan load that the
# flop drove before, the next SI or the chain's output buffer.
set previous NULL
set previous_distance 1e30
foreach inst [$block getInsts] {
  if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_g* [$inst getName]]} continue
  set gap [distance $flop_point [centre $inst]]
  if {$gap >= $previous_distance} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [lindex [clock_source $clock_net] 0] ne "clk"} continue
  set scan_loads {}
  foreach term [signal_loads [[$inst findITerm QN] getNet]] {
    set pin [[$term getMTerm] getName]
    set load [$term getInst]
    if {($pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]) \
        || ($pin eq "A" && [string match scan_out_buffer_* [$load getName]])} {
      lappend scan_loads $term
    }
  }
  if {[llength $scan_loads] != 1} continue
  set previous $inst
  set previous_distance $gap
  set scan_next [lindex $scan_loads 0]
}
if {$previous eq "NULL"} {
  error "eco: no core clock scan flop found near $sticky_group"
}
set next_inst [$scan_next getInst]
set next_pin [[$scan_next getMTerm] getName]
move_pin $flop SI [[$previous findITerm QN] getNet]
move_pin $flop SE [[$previous findITerm SE] getNet]
move_pin $next_inst $next_pin $sticky_n
puts "eco: scan chain [$previous getName] -> $sticky_group -> [$next_inst getName]/$next_pin"

# rounding enable loads
# Placement repair gives each further load of a tie cell a tie cell of its own,
# so a lane's enable can reach only one of the pins that it drove in the
# synthesized netlist. Those pins are moved back from their own tie cells,
# which then stay in place with no load.
set lanes [find_insts u_cncl.*u_lane_?.u_round_tie.u_cell 8]
set lane_names [lmap tie $lanes {string map {\\ {}} [$tie getName]}]
set synthesis [synthesis_loads $::env(SYNTH_NETLIST) $lane_names L]
set split_ties {}
foreach tie $lanes name $lane_names {
  set net [[$tie findITerm L] getNet]
  set pins [dict get $synthesis $name]
  if {![llength $pins]} {
    error "eco: [$tie getName] drives nothing in the synthesized netlist"
  }
  foreach pair $pins {
    lassign $pair load_name pin
    set load [$block findInst $load_name]
    if {$load eq "NULL" || [$load findITerm $pin] eq "NULL"} {
      error "eco: $load_name/$pin, a load of [$tie getName] in the synthesized netlist, is not in the base"
    }
    set load_net [[$load findITerm $pin] getNet]
    if {$load_net eq $net} continue
    set driver [driver_of $load_net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
        || [llength [signal_loads $load_net]] != 1} {
      error "eco: $load_name/$pin, a load of [$tie getName] in the synthesized netlist, is not on a tie cell of its own"
    }
    move_pin $load $pin $net
    lappend split_ties [[$driver getInst] getName]
  }
  puts "eco: [$tie getName] drives [llength $pins] pins as in the synthesized netlist"
}

# rounding enable
# Each lane's tie cell gives way to the nearest free spare inverter, whose
# input stays on its group's tie-low net, so the enable is high.
foreach tie $lanes {
  set net [[$tie findITerm L] getNet]
  set points {}
  foreach term [signal_loads $net] {
    lappend points [centre [$term getInst]]
  }
  if {![llength $points]} {
    error "eco: [$tie getName] drives nothing"
  }
  set point [mean_point $points]
  set inverter [nearest_inverter $point]
  move_pin $tie L NULL
  move_pin $inverter Y $net
  puts [format "eco: rounding enable of %s from %s, %.1f um away" [$tie getName] [$inverter getName] \
    [expr {[distance $point [centre $inverter]] / double([$block getDefUnits])}]]
}

check_cells "after the edits"

# chain list of the respin
# The spare flop joins the base's list after the flop that it follows, and the
# whole list is traced through the edited connections before it is written.
set chains [read_chains $::env(BASE_CHAINS)]
set spare_chain NULL
dict for {chain entry} $chains {
  lassign $entry clock members
  set index [lsearch -exact $members [$previous getName]]
  if {$index < 0} continue
  set spare_chain $chain
  set members [linsert $members [expr {$index + 1}] [$flop getName]]
  dict set chains $chain [list $clock $members]
  break
}
if {$spare_chain eq "NULL"} {
  error "eco: [$previous getName] is on no chain of $::env(BASE_CHAINS)"
}
check_chains $chains
write_chains $out_dir/scan_chains.txt $chains
puts "eco: [$flop getName] is flop [expr {$index + 2}] of [llength $members] in scan chain $spare_chain"

# wires of the touched nets
set touched [lsort -unique $touched_nets]
set report [open $reports/eco.txt w]
puts $report "sticky group $sticky_group"
puts $report "spare cells used [llength $used]"
foreach key [lsort $used] {
  puts $report "  [string map {, _} $key]"
}
puts $report "tie cells left without a load [llength $split_ties]"
foreach name [lsort $split_ties] {
  puts $report "  $name"
}
puts $report "nets touched [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "  [$net getName]"
}
close $report
puts "eco: [llength $used] spare cells used, [llength $touched] nets touched"

# route
global_route -end_incremental
set_thread_count $::env(FLOW_THREADS)
puts "detailed route on $::env(FLOW_THREADS) threads"
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# fillers as in the base
# The base is filled already, so this must find no gap.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports/placement.txt
check_cells "after routing and fill"

# antennas
check_antennas -report_file $reports/antenna.txt

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $reports/unrouted.txt w]
puts $report "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
  puts $report $name
}
close $report
puts "unrouted nets: [llength $unrouted]"

# layout and netlists
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# parasitics
# As in the base, the SPEF is read back for each corner by name.
puts "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

# timing at both corners
puts "respin timing"
write_timing_reports $reports
report_checks -path_delay max -corner slow -through [get_pins [$spare($sticky_group,ao22) getName]/Y] \
  -format full_clock_expanded > $reports/sticky_setup.txt
report_checks -path_delay min -corner fast -through [get_pins [$spare($sticky_group,ao22) getName]/Y] \
  -format full_clock_expanded > $reports/sticky_hold.txt
