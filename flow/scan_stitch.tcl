# Scan chain stitching

# Chains are cut from a serpentine walk over the placed scan flops, in columns
# of this width, so that neighbours in a chain are neighbours on the die.
# Chains 0 to 14 hold the core domain and chain 15 the bus domain, so no chain
# crosses clocks and none needs a lockup latch.
set block [ord::get_db_block]
set column_width 12.0
set core_chains 15
set bus_chain 15
set chain_report $::env(REPORTS)/scan_chains.txt

# clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Remove an instance that drives nothing any more, and its drivers in turn.
proc drop_if_unused {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        drop_if_unused [$term getInst]
      }
    }
  }
}

# scan flops by domain
set flops(clk) {}
set flops(axil_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists flops($root)]} {
    error "scan flop [$inst getName] has no clock from a clock port ($root)"
  }
  lassign [$inst getLocation] x y
  set column [expr {int($x / 1000.0 / $column_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops($root) [list $column $key $inst]
}

proc serpentine {entries} {
  set ordered [lsort -integer -index 1 $entries]
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

# chain plan: {chain flops}
set plan {}
set core [serpentine $flops(clk)]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend plan $chain [lrange $core $first $last]
}
lappend plan $bus_chain [serpentine $flops(axil_clk)]

# stitching
# SDFH has only QN, so each link inverts; the shift test expects that.
# The tied scan outputs are cut loose and driven by a buffer on the last flop.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $chain_report w]
foreach {chain members} $plan {
  if {![llength $members]} {
    error "scan chain $chain has no flop"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [$scan_out getNet]
  foreach term [$out_net getITerms] {
    set driver [$term getInst]
    $term disconnect
    drop_if_unused $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain clock [expr {$chain == $bus_chain ? "axil_clk" : "clk"}] length [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  puts "scan chain $chain: [llength $members] flops"
}
close $report
global_connect
